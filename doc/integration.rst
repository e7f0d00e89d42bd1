=====================================
Noise-cut MET unit: integration notes
=====================================

The block is one flat level, ``noise_cut_met``, hardened in ASAP7 with its eight
``fakeram_256x64`` macros inside it. The chip places six copies. There is no hierarchy inside
the block, so flat timing across levels has nothing to join at this level: the block's own
sign-off times every register and macro pin in one netlist. These notes give what the chip
needs to place, supply, clock and time a copy. Ports and registers are specified in the
interface document, and the function in the specification.

Views
=====

``make views`` builds the hand-off views from the routed database, and ``make final`` the GDS:

=========================================  ====================================================
view                                       file under ``build/noise_cut_met/``
=========================================  ====================================================
layout                                     ``final.gds`` (SRAMs as black boxes, by name)
abstract                                   ``views/noise_cut_met.lef``
timing, slow and fast                      ``views/noise_cut_met_ss.lib``, ``views/noise_cut_met_ff.lib``
netlist                                    ``final.v``
parasitics                                 ``views/noise_cut_met_ss.spef``, ``views/noise_cut_met_ff.spef``
constraints                                ``views/noise_cut_met.sdc``
=========================================  ====================================================

Each timing view is written in a session with only its own corner loaded, so that the fast view
carries fast clock-to-output times (``clk_core`` to ``result_valid``: 456 ps slow and 246 ps fast,
late). The views are written from constraints without driving cells, as a precaution against the
port driver being counted into the arcs. The block's clock insertion is inside the views, so
input hold requirements at the ports are large (``tower_data`` about 218 ps slow and 136 ps fast
after the clock edge at the port), and the chip's clock tree must allow for them.

The hand-off SDC gives the port budgets against register pins inside the block. A chip that only
has the Liberty view reads them as plain figures.

Outline and pins
================

The die is 187.4 x 128.5 um (run record First synthesis and placement). Pins are on M4 and M5
along three edges: the towers, ``clk_core`` and ``core_reset_n`` on the west edge, the result on
the east edge, and APB, ``pclk``, ``presetn`` and scan on the north edge. The south edge has no
pins.

The 30 x 30 um square at the south-east corner holds no cells and no wires on M1 to M4, and is
reserved for the chip's process and thermal monitor. The chip may route over it on M5 and above.

Supply
======

The block's supply pins are its M7 straps, 0.544 um wide, VDD and VSS alternating at a pitch of
10.88 um for each rail. Nothing of the block is on M8 or M9. The chip's M8 straps should cross the
M7 straps with a pitch of 30 um for each rail (VDD and VSS rows 15 um apart). The block's IR drop
is judged with the supply fed exactly at those crossings (``signoff/feed_points.toml``, written by
``make feed-points``), with 3 mW added for each SRAM. The drop of the chip's own grid comes on
top of the block's.

Clocks and resets
=================

``clk_core`` runs at 674 ps and ``pclk`` at 10 ns, asynchronous to each other. The block's clock
tree adds about 335 ps of insertion delay on ``clk_core`` and about 274 ps on ``pclk`` at the
slow corner (run 6). Port budgets count from the mean clock arrival at the port registers, so the
chip balances its own registers against that arrival:

==================  ========  ===============  ==========================
ports               clock     budget outside   edge
==================  ========  ===============  ==========================
``tower_*``         clk_core  270 ps input     west
``result_*``        clk_core  340 ps output    east
``apb_*``           pclk      4.5 ns each way  north
``scan_*``          both      2.0 ns (shift)   north
==================  ========  ===============  ==========================

Each reset pin is asynchronous and must stay low for at least 40 ns (four ``pclk`` periods).

Scan
====

The block has eight scan chains, shifted at 100 MHz with ``scan_en`` high. Chains 0 to 6 hold the
``clk_core`` flops (1,619 or 1,620 each) and chain 7 the ``pclk`` flops (248). A chain runs from
``scan_in[k]`` to ``scan_out[k]``. The kit's scan flop has an inverting output, so a chain may
return its input inverted. The scan shift simulation of the final netlist gives each chain's
length and polarity. The SRAM chip enables are held low while ``scan_en`` is high.
