==============================================
Release 1.8: cut bypass by a metal-only ECO
==============================================

Release 1.8 is release 1.7's routed layout with one new function, CONTROL bit 1 ``cut_bypass``,
made from its spare cells. Every cell of release 1.7 keeps its master and its place, fill
included, and the die, the pins, the clock and the port timing are release 1.7's. Only wires and
vias change.

Build
=====

``make metal-eco-final`` makes a copy in ``build/metal_eco/tree`` with release 1.7's three
patches and the fix's three (``metal_eco/cut_bypass.patch`` for the RTL, ``model.patch`` and
``bench.patch``). The copy synthesizes the patched RTL at 623 ps for the equivalence check
(57,911 cells) and then runs the ECO stage, ``flow/metal_eco.tcl``, on release 1.7's final
database in place of the flow. The stage applies ``metal_eco/connections.csv`` (163 rows), checks
that no cell changed and that no scan input is driven through a used spare, destroys the wires of
the changed nets, and runs an incremental global route and a detailed route on M2 to M7 at four
threads. It took under a minute. ``scripts/metal_eco_changes.py`` then compares the two final
DEFs net by net:

::

    cells 278176, all with the start's master, place and orientation
    nets changed 101: 46 new, 55 with new pins, 0 rerouted with their pins unchanged, 0 removed
    special nets changed 0
    layers changed M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    layers unchanged V0 V7 M8 V8 M9 V9 Pad

The router moved no neighbour and left 0 violations. Of the 101 nets, 63 reach M4, 38 M6 and 14
M7, and every one lands on M1 pins through V1 vias, so the fix is 13 masks: M1 to M7 and V1 to V6.
46 spares are used, 8 flops and 38 gates, in five islands (specification, section Release 1.8),
and 1,018 are left. The scan chains keep release 1.7's 11,605 flops, order, inverters and
parities (``scripts/scan_chains.py`` gives the same table for both netlists).

.. image:: metal_eco_changes.png
   :width: 640
   :alt: Release 1.8: the changed nets (signal nets green, clock nets yellow) and the used spares over release 1.7's macros

The changed nets run from the APB logic and island e0 at the east end of the north edge, along
the channel under the macros to islands c3 and c2 (the crossing's core copy and the event
contexts), and down to islands b32 and b31 on both sides of the threshold register, where the
fifteen forcing gates sit.

Attempts that failed
====================

Trials of the stage in a scratch folder sized the plan before its review; the release's own
layout was made once the plan and its review stood.

- The first trial stopped at once (ODB-0372): the spares' tie nets are ``dont_touch``. The stage
  now frees the spares that it uses and the nets that it touches, and makes the tie nets
  ``dont_touch`` again before it writes the database.
- New nets named with brackets (``eco_write_value_n[13]``) were created twice, since the database
  looks names up with escaped brackets; the second creation returned nothing. New nets now take
  lower case, digits and underscores only, and the stage refuses any other name.
- A trial that kept the wires of the nets that only gain a pin, and routed on M2 to M5 to keep M6
  and M7, was stopped after 12 minutes with 157 opens left. A net that gains a pin is rebuilt
  whole, on the flow's M2 to M7.
- The threshold copy's QN first drove both sides' inverters, 31 um apart, with a 128 ps
  clock-to-output, and the file's entries fell from +137.8 to +37.2 ps of setup in the flow's
  timing. Each side now has its inverter beside the flop: +59.6 ps.
- The CONTROL register's D and the threshold copy's D had +4.6 and +6.4 ps of hold at FF. Each
  takes a spare buffer: +17.2 and +19.3 ps.
- The frozen check with M1 among the unchanged layers failed on 93 nets: a V1 via on a pin is a
  change on M1, for the design's cells as well as the spares. M1 is now among the changed layers.
- The review found five links of scan chain 2 through the forcing gates (design review, row P1).
  The first fix put a NAND2 with joined inputs on the scan path of bits 4 and 7, which the chain
  trace does not follow, and it stopped at bit 4; those two now take true inverters. The stage's
  own check was seen to refuse a table without the ``keep`` row of bit 6.
- The copy's first ECO run lacked ``metal_eco/connections.csv``, which was not yet tracked, and its
  second the shift SDC's variable.
- Our own equivalence run on the copy ended with no answer after 532 s, since no relation was found
  between the spare flops and the RTL's registers. The copy under check now takes the RTL's names
  from ``metal_eco/spare_flops.csv``, and it proves the layout equal in 29 s. With the two context
  copies' names swapped it ended with no answer again, which fails.

The plan against the layout
===========================

The plan's islands, gates and clocks held. What the layout changed in it:

- **Layers.** The plan hoped to keep M1 and the top signal layers. Every connection lands on an
  M1 pin through a V1 via, and the nets that gain a pin are rebuilt whole on M2 to M7, so the fix
  is M1 to M7 and V1 to V6. V0 and the chip's V7 to M9 stay.
- **Scan.** The plan's rule that the scan inputs stay on the register's net was not enough: two
  scan inputs hang on hold buffers and three on the file's inverters. Three spare inverters and
  two ``keep`` rows leave the chains as release 1.7's.
- **Timing.** The write data kept +59.6 ps at SS in the flow's timing, not the 72 ps of the first
  trial, and the tightest new hold paths are the context copies (+12.1 and +13.6 ps at FF in the
  flow's timing), as the review found.

Sign-off
========

Run 28 is ``make metal-eco-signoff`` at commit 977300f, 77 minutes with our own checks:

::

    PASS  frozen       10 of 10 items passed, 275 s
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
            pass layer/V0 ... layer/Pad: 0 changes (V0, V7, M8, V8, M9, V9, Pad)
    PASS  crossings    7 of 7 items passed, 460 s
            qualified/u_registers.u_config_crossing.hold_k_factor: 10 crossings
    PASS  equiv        6 of 6 items passed, 1990 s
            registers: 11614 of 11614 registers' next states proved equal to the synthesised netlist
    PASS  mutants      2 of 2 items passed, 2971 s
    PASS  goals        10 of 10 items passed
            cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
    figures: synth_cells=57903 cell_area_um2=10144 wire_length_um=2.8675e+05 power_mw=83.302
             period_ns=0.623 setup_slack_ns=0.002708 hold_slack_ns=0.004855 nets_rerouted=101
    SIGNOFF PASS noise_cut_met_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS is release 1.7's, ``scan_in[4]`` to the scan input of
``g_channel[2].u_channel.address_a[7]`` in the functional mode, with half a period of budget:
+2.7 ps against +4.4 ps. The worst hold at FF is release 1.7's SRAM write data, +4.9 ps. The
mutant check's survivors are release 1.7's four (11, 15, 18 and 93 in this draw, whose numbers
moved by one for the new logic's mutants, which the bench catches).

================================  ==========================  ==========================
figure                            release 1.7 (run 26)        release 1.8 (run 28)
================================  ==========================  ==========================
setup at SS (shift)               +4.4 ps (+423.3)            +2.7 ps (+423.3)
hold at FF (TT, SS)               +4.9 ps (+15.2, +22.1)      +4.9 ps (+15.2, +22.1)
full load at TT, our method       21.795 mW                   21.797 mW
partial load, share of full       10.16 mW, 46.63%            10.165 mW, 46.63%
idle, share of full               0.40 mW, 1.85%              0.40 mW, 1.85%
flops behind clock gates          99.2% (11,571 of 11,661)    99.3% (11,578 of 11,661)
power check, all (SRAMs)          83.30 mW (61.68)            83.30 mW (61.68)
static IR drop, VDD and VSS       2.50%, 1.74%                2.50%, 1.74%
wire length                       285,683 um                  286,747 um
nets rerouted                                                 101 (46 new, 55 with new pins)
layers changed                                                M1 to M7, V1 to V6 (13)
spares used                       0 of 1,064                  46 (8 flops, 38 gates)
cells added, removed, moved                                   0, 0, 0, 0 resized
clock latency, skew at SS         304.7 ps, 24.3 ps           304.7 ps, 24.3 ps
port skew at SS                   12.2 ps                     12.3 ps
router violations                 0                           0
mutants, line and branch          27/30, 19/20, 99.1%, 98.2%  27/30, 19/20, 99.1%, 98.2%
================================  ==========================  ==========================

The bit is 0 in the power runs, so power does not change; the seven gated spare flops add to the
gated count. The forcing gates see the threshold register's data at every threshold write.

Run 29 is the release run on the same files:

::

    signoff run signoff/noise_cut_met_metal_eco.toml --release --out build/signoff/metal_eco_release -j 4
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS noise_cut_met_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 51 minutes, beside a CI trial for its first half.

Measurements
============

``make metal-eco-clock-leaves`` times both layouts with the flow's extraction, at each corner:

::

    corner net                          spare              sinks  spread before  spread after  max before  max after   spare
    SS     clknet_leaf_2__012239_       spare_b32_dff_1        2         0.0 ps        0.2 ps    328.2 ps   332.8 ps   333.0
    SS     clknet_0__012257_            spare_b32_dff_2       21         1.1 ps        1.0 ps    324.3 ps   325.0 ps   323.6
    SS     clknet_0__012327_            spare_c2_dff_1         5         1.9 ps        2.0 ps    341.8 ps   343.5 ps   342.2
    SS     clknet_leaf_5__012238_       spare_c2_dff_2         5         0.0 ps        0.1 ps    329.7 ps   331.6 ps   331.7
    SS     clknet_0__012320_            spare_c3_dff_1         4         0.0 ps        0.3 ps    317.7 ps   324.4 ps   324.8
    SS     clknet_0__012324_            spare_c3_dff_2         5         3.0 ps        3.0 ps    339.9 ps   341.2 ps   338.6
    SS     clknet_leaf_4_pclk           spare_e0_dff_1         5         0.2 ps        0.2 ps    207.9 ps   209.1 ps   209.7
    SS     clknet_0__012260_            spare_e0_dff_2         5         0.8 ps        1.4 ps    206.0 ps   208.0 ps   208.4

The other sinks of each net arrive 0.4 to 6.7 ps later at SS (0.4 to 3.2 ps at FF), the most on
``core_k_factor``'s gate, a BUFx2 net that took 17 um of wire to island c3, and no net's spread
grows beyond 3.0 ps. The clock report (``make clock-report`` in the copy) gives the registers of
``clk_core`` a spread of 31.7 ps at SS (release 1.7: 31.8), the SRAM pins within 13.2 ps of the
mean, and ``pclk`` a spread of 10.2 ps (10.0), its farthest port register now the CONTROL
register's spare flop. ``make metal-eco-power-ratios`` gives the table's power figures.

Own checks
==========

All pass in run 28:

- bench with probes, twelve runs at L = 16; scan shift through the eight chains; reset X check
  from four-state and five random starts;
- power ratios (full 21.797 mW, partial 46.63%, idle 1.85%, gated 99.29%);
- clock report; view check (every port bit of the views against flat timing); SLVT share (10.5%);
- spares against the ECO's table: 46 used, each on exactly the table's nets, and the 1,018 free
  still tied and open (``tests/spares_used_faults.sh`` refuses six damaged tables and two damaged
  layouts);
- pins against the table (323 pins) and boundary against release 1.7's abstract and DEF (size,
  323 pins in 355 shapes, die area, 5 blockages);
- result stream with the bit at 0 against release 1.7's in the eight runs that keep it at 0
  (sustained, partial, both random runs, malformed, resets, gate, overrun), word for word and
  cycle for cycle; the review, apb and crossing runs set the bit in events and are checked
  against the model;
- equivalence of the layout with the patched RTL in the copy (``make equiv``), proved in 29 s;
- the change list (``tests/metal_eco_changes_faults.sh``: the intact DEFs, a DEF with itself, a
  moved filler, a wire on M8 and an unknown via).

Hand-off and CI
===============

``make metal-eco-check-views RUN=run28`` at commit 2a7a0fc, on a clean tree, wrote the hand-off
in ``build/metal_eco/tree/build/noise_cut_met/handoff/``: release 1.7's files (GDS, abstract, the
timing views of both modes at SS and FF with their margins, netlist, parasitics, constraints and
the power dumps), the change list (``noise_cut_met_metal_eco_nets.csv``,
``noise_cut_met_metal_eco_layers.txt``), the spare table with each spare marked used or free, the
table of spares used and the list of unscanned flops. The manifest gives the hashes of the copy's
six patches, of release 1.7's final database and of the connection table. Its view check passed,
the largest pessimism of any port bit 16.7 ps (APB hold at SS; release 1.7: 16.6).

A trial of ``.ci/run`` from a clean clone of commit 977300f passed in 37.8 minutes (2,266 s).
Release 1.8's functional checks ended after 11 minutes, release 1.7's part after 21 and release
1.8's ECO stage and its checks after 29. The clone rebuilt release 1.8's final DEF (sha256
bc286229…) and release 1.7's (4ec8a584…) byte for byte. The later commits change documents, run
records and the hand-off manifest only.

Open
====

- The eight new flops are not in scan, and a capture cycle does not control the threshold copy,
  so about half the stuck-at faults of the write data and their trees are lost to a test program
  (design review, row P6). Not measured.
- The bench shows that the bit arrives within the same bounds as ``enable``, not that it rides the
  same round; the equivalence check holds the hardware to the RTL, where it does.
- The crossing sweep of the bit runs at 674 ps only, as the crossing run does.
- Mutants 11, 15, 18 and 93 of this draw survive, as release 1.7's four.
- The setup margin is +2.7 ps and the hold margin +4.9 ps.
