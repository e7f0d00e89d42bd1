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

Timing views and their check
============================

``make handoff`` collects the views of the final layout in ``build/noise_cut_met/handoff/``, and
``make check-views`` reads them there as the chip will. Nothing of the folder is committed.

============================  ======  =====  ==================================================
file                          corner  mode   contents
============================  ======  =====  ==================================================
``noise_cut_met.gds``         all     all    layout, SRAMs as black boxes
``noise_cut_met.lef``         all     all    abstract with pins, M7 supply straps, obstructions
``noise_cut_met_ss.lib``      SS      func   timing model
``noise_cut_met_ff.lib``      FF      func   timing model
``noise_cut_met.v``           all     all    routed netlist
``noise_cut_met_ss.spef``     SS      all    parasitics
``noise_cut_met_ff.spef``     FF      all    parasitics (the kit has one RC model)
``noise_cut_met_func.sdc``    all     func   constraints with the port budgets resolved
``noise_cut_met_shift.sdc``   all     shift  constraints with the port budgets resolved
``manifest.toml``                            each file's corner, mode, source and SHA-256
============================  ======  =====  ==================================================

The manifest also gives the commit, whether the tree held uncommitted changes, the hash of the
routed database and the run label (``make handoff RUN=...``). Files that other targets put under
``power/`` join the manifest with no corner or mode of their own. Both SDC files name reference
registers that were chosen with the slow corner loaded.

What the check reads
--------------------

The check loads the abstract with the kit's technology LEF, both Liberty views, the routed netlist
and the RTL top as the front end elaborates it. It then requires:

- the same ports with the same directions and widths in the RTL, the netlist, the abstract and
  both Liberty views,
- the supply pins ``VDD`` and ``VSS`` on M7 alone in the abstract, and as the supply pins of both
  views,
- the keep-out blocked whole on M1 to M4 in the abstract, and not whole on M5 to M7,
- in each view, a setup or recovery check (inputs) or a clock-to-output arc (outputs) against
  every clock that times the port bit in flat timing, and tree arcs for both clocks.

Bits that flat timing leaves untimed need no arc. These are ``scan_en``, held low in the functional
mode, and ``apb_wdata[31:11]``, which no register reads.

The port timing is then taken twice at each corner. Flat timing reads the routed netlist with its
SPEF and ``constraints/func.sdc``, with the trees propagated. The view timing places
``noise_cut_met`` from the Liberty view in a wrapper with the same ports, and gives it the clocks,
drivers and loads of the functional constraints. The wrapper has no clock tree, so its outside
registers are placed at the block's mean clock arrival from flat timing at the same corner, and
each budget is shifted by that arrival. These arrivals are also what the chip must balance its own
port registers against:

======  ===============  ============
corner  ``clk_core``     ``pclk``
======  ===============  ============
SS      361.1 ps         223.6 ps
FF      204.7 ps         120.6 ps
======  ===============  ============

Tolerance
---------

A model and flat timing differ for these reasons:

- OCV derates. Flat timing applies the specification's 5% to every cell and net, early and late.
  The views carry no derate. Their arcs match flat timing with every derate set to 1, so the
  views read the ports better than flat timing does. The error is about 5% of the reference
  register's and the capturing register's insertion plus the path between them, less what
  clock reconvergence returns on the shared trunk. For the shortest paths at SS that is
  0.05 x (2 x 361 + 100) = 41 ps. Setting the derates to 1 in flat timing moved the port group
  slacks by 9 to 42 ps at SS.
- The reference register. Flat timing counts each budget from one register's late or early
  arrival, the wrapper from the mean arrival.
- The clock port driver. The views were written without drivers, and the wrapper adds the
  ``BUFx2`` driver in front of the model, so the views interpolate its slew from their tables.
- Interpolation. Each arc is an 8 x 8 table, against the flat delay of each cell.

The last three together came to at most 13 ps at SS, in a separate flat session with the derates
set to 1.
The tolerance is the sum, 41 + 13 = 54 ps, rounded to 55 ps. A view of the wrong corner would
lie well outside it, since the tower setup slack differs by 164 ps between SS and FF, and a view
with a wrong time unit did in the fault test.

Results
-------

The figures below are from the current routed layout. Slack is the worst of each port group in ps,
setup and hold, in the functional mode.

======  ======  ======  =====  =====  ==========
group   check   corner  flat   view   difference
======  ======  ======  =====  =====  ==========
tower   setup   SS      32.1   63.6   +31.5
tower   hold    SS      55.8   87.2   +31.4
result  setup   SS      121.1  119.6  -1.5
result  hold    SS      126.6  120.9  -5.7
APB     setup   SS      459.8  478.1  +18.3
APB     hold    SS      29.2   52.8   +23.7
scan    setup   SS      58.6   90.2   +31.5
scan    hold    SS      52.0   75.7   +23.7
tower   setup   FF      195.7  212.0  +16.4
tower   hold    FF      22.6   38.8   +16.2
result  setup   FF      218.1  217.7  -0.4
result  hold    FF      58.7   56.7   -2.0
APB     setup   FF      730.8  739.7  +8.9
APB     hold    FF      11.6   21.5   +9.9
scan    setup   FF      192.8  209.2  +16.4
scan    hold    FF      14.9   24.8   +9.9
======  ======  ======  =====  =====  ==========

Note that the views read the inputs up to 32 ps better than flat timing at SS, and 16 ps at FF,
because they carry no derate. The chip should not spend that margin. A port that closes at the
top with less slack than the difference above should be judged by flat timing across the
boundary.

``make check-views-fault`` damages copies of the views and requires the check to refuse each with
its own message: the SS view without the ``apb_ready`` pin, the abstract with ``VDD`` on M6, the
abstract without its M3 obstructions over the keep-out, and the SS view in units of 10 ps.

The check covers the functional mode only. The shift SDC is collected but not timed against the
views, and the GDS and the SPEF files are collected but not read.
