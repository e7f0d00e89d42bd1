=====================================================
Release 1.4: the SRAM at its corner ratios
=====================================================

The SRAM has a typical timing view only. Releases 1.1 and 1.2 derated its delays by 10%, which
design review row D3 found too small: the kit's cells are up to 1.46 times slower at SS than at
TT, and 0.72 times as fast at FF. With the ratio and the 5% OCV, the macro's 218 ps from clock
to read data is 218 x 1.46 x 1.05 = 334 ps late at SS, not 240 ps, and 218 x 0.72 x 0.95 = 149 ps
early at FF, not 196 ps. The derivative of release 1.3 was signed off with these factors. This
record times release 1.2's routed layout with them as well, and holds the figures from before any
fix was planned.

Measurement (run 15)
====================

Run 15 is ``make sram-paths`` on run 14's build of release 1.2 (``final.def`` sha256 8cc93339…,
the layout of runs 12 and 14). It reads the sign-off command's parasitics of each corner from run
14's sign-off of release 1.2, and times the layout in both modes at SS, TT and FF, once under
release 1.2's constraints (10%) and once under the corrected ones (``timing_eco/sram_derate.patch``:
1.533 late, 0.684 early). For each of the eight macros ``flow/sram_paths.tcl`` finds every path
through its read data to the channel read registers, and every path to its address, write data,
write enable and chip enable pins, and keeps the worst setup and hold slack of each pin group
with the number of paths and of misses. Each mode holds ``scan_en`` constant, so a third pass
times the paths from ``scan_en`` to the chip enables (``ce_in`` is the channel's enable gated by
``scan_en``) under the functional constraints with ``scan_en`` free, as the flow times them. The
rows of both timings are committed as ``sram_paths_release_1_2_ten_percent.csv`` and
``sram_paths_release_1_2_corner_ratios.csv``, each with the line that names its inputs. Every one
of the 528 rows of each file meets its check, and every pin group has its expected number of paths
(52 read registers, 8 address bits, 64 write data bits and one path to each enable).

Worst slack over the eight macros in the functional mode, 10% derate / corner ratios (ps):

=========  =====  ===============  ===============  ===============
pins       check  SS               TT               FF
=========  =====  ===============  ===============  ===============
rd_out     setup  303.1 / 208.7    336.5 / 242.1    351.0 / 256.6
rd_out     hold   166.7 / 119.6    172.8 / 125.7    178.3 / 131.2
addr_in    setup  276.6 / 276.6    394.3 / 394.3    458.2 / 458.2
addr_in    hold   94.7 / 94.7      44.1 / 44.1      14.5 / 14.5
wd_in      setup  260.9 / 260.9    376.1 / 376.1    439.5 / 439.5
wd_in      hold   84.8 / 84.8      36.6 / 36.6      8.6 / 8.6
we_in      setup  288.4 / 288.4    401.9 / 401.9    463.4 / 463.4
we_in      hold   97.5 / 97.5      45.9 / 45.9      16.2 / 16.2
ce_in      setup  288.3 / 288.3    399.1 / 399.1    460.4 / 460.4
ce_in      hold   105.7 / 105.7    50.8 / 50.8      19.1 / 19.1
=========  =====  ===============  ===============  ===============

In shift mode the hold figures are the same, setup has the 10 ns shift period (at least 9,534.7 ps
of slack), and the chip enables are held low by ``scan_en``, so they have no path. From
``scan_en`` to the chip enables the worst setup slack is 133.9 ps at SS and the worst hold slack
23.5 ps at FF, the same under both derates. The tightest read path is macro A of channel 3 at SS,
``rd_out[44]`` to ``read_data[38]``. The tightest hold is macro B of channel 2 at FF,
``write_word[41]`` to ``wd_in[41]``.

The corrected derate moves only the read data, by 94.4 ps at SS for setup (the 334 - 240 ps of the
clock-to-output) and by 47.1 ps at FF for hold. It acts on the macro's delay arcs, so the paths into
the macro are unchanged to the tenth of a picosecond.

Clock pins against the registers of each macro's worst paths, functional mode, late arrivals
with the derates (ps):

======  ====================  ==========================  ==========================
corner  macro clock arrival   read register minus macro   input register minus macro
======  ====================  ==========================  ==========================
SS      390.2 to 402.0        -11.1 to +5.3               -12.6 to +6.2
TT      283.7 to 293.3        -9.0 to +1.1                -11.3 to +3.5
FF      224.6 to 231.6        -9.5 to -0.4                -10.8 to +2.0
======  ====================  ==========================  ==========================

The macros are balanced with the flops that talk to them, within 13 ps, so the read budget of
320 ps is not spent on skew. The registers that drive the macro inputs are clocked up to 12.6 ps
before the macro, which costs hold margin. The 8.6 ps of hold at FF comes from their
clock-to-output and the wire, against the check's 50 ps.

The macro's own setup and hold checks are not derated. ``set_timing_derate -cell_delay`` scales
the view's delay arcs, not its check arcs, which keep the typical 50 ps. At FF, where the inputs'
hold margin is smallest (8.6 ps), the ratio would shrink the check to 36 ps, so the typical figure
is the safer one. At SS the ratio would raise both checks to 77 ps, 27 ps more, against at least
260.9 ps of setup and 84.8 ps of hold slack on the macro inputs.

The derate scales the read delay but not the macro's output transition, which stays at the
view's typical 9 to 227 ps table. The read data's loads are short channel wires, and the effect on
the capturing registers was not measured.

Every path into and out of the SRAMs meets its check in both modes at every corner, with at least
208.7 ps of setup and 8.6 ps of hold. No fix is needed on these paths, so release 1.4 is release
1.2's layout under the corrected constraints, and its ECO stage has nothing to repair.

Release 1.4 (runs 16 and 17)
============================

Release 1.4 is built in ``build/timing_eco/tree``, a copy of the tree with release 1.2's patch and
the derate patch. Its netlist and its routed files are release 1.2's final ones, and the post-route
repair of the frozen flow (``flow/eco.tcl``) then times them under the corrected constraints with
the flow's margins (0 ps of setup, 5 ps of hold) in both modes at SS and FF:

::

    func  slow  setup WNS      7.4 ps  TNS        0.0 ps   hold WNS     19.1 ps  TNS        0.0 ps
    func  fast  setup WNS    192.3 ps  TNS        0.0 ps   hold WNS      6.8 ps  TNS        0.0 ps
    shift slow  setup WNS    441.7 ps  TNS        0.0 ps   hold WNS     19.1 ps  TNS        0.0 ps
    shift fast  setup WNS    559.3 ps  TNS        0.0 ps   hold WNS      6.8 ps  TNS        0.0 ps
    Nothing to repair: every scene meets both margins, no limit is exceeded and no change was
    given. No cell was changed and nothing was routed again, so the final layout is the routed one.
    cells resized 0, cells inserted 0, cells removed 0, cells moved 0, nets rerouted 0

The worst paths of the block do not touch an SRAM, so the flow's figures are release 1.2's. The
final DEF is release 1.2's byte for byte (sha256 8cc93339…).

Run 16 is ``make timing-eco-signoff`` on run 14's build at commit 00800d7. The sign-off command's
slack check gives the figures of release 1.2 at every corner and in both modes: setup +11.1 ps at
SS (shift +449.8 ps), hold +6.8 ps at FF, +11.7 ps at TT and +17.0 ps at SS. Every check passed but
two: the frozen check, which stops with

::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

because the final DEF is its start byte for byte, and the goals ``cells_moved`` and
``cells_added``, which take their figures from it. Both stand in ``signoff/pending`` as tool rows,
and the verdict was ``SIGNOFF OPEN noise_cut_met_timing_eco (not signed off): 27 passed; open:
frozen, goals``. ``make timing-eco-frozen`` compared the two DEFs in its place:

::

    frozen compare: ... (byte for byte the same): 66846 cells before, 66846 after, fill left out
    frozen compare: cells moved 0, cells resized 0, cells added 0, cells removed 0
    frozen compare: outline, pins and their order unchanged, and every count within its bound

On release 1.2 against release 1.1 the same comparison gives 147 cells added and 31 removed, the
sign-off command's figures, and ``tests/frozen_compare_faults.sh`` shows it refusing a moved cell, a
taller die and two swapped pins. Release 1.4.1 later moved the frozen start to release 1.1's layout,
with release 1.2's 39 exceptions, and removed the tool rows and this stand-in comparison with its
fault runs.

Every own check passed on release 1.4's layout in run 16: the bench with its probes at 16 and 8
lanes, the scan shift through all eight chains, the four-state reset check, the power ratios with
the gated share (idle 1.63%, partial load 46.35%, 11,571 of 11,605 flops gated, from its own runs
on its netlist), the clock report at each corner and mode, the view check, the SLVT share (0%), the
floorplan and scan targets against the committed outline, and the slack and router counts of the
flow. The view check read every port group of release 1.4's views exactly as release 1.2's (the
largest pessimism of any bit 16.6 ps, APB hold at SS, and no bit better than flat timing by more
than the noise), because no port path passes through an SRAM. The views differ from release 1.2's
only in the minimum period on ``clk_core`` of both FF views (416.3 ps for 375.0 ps) and in the
SRAM derate of both SDC files.

Run 17 is ``make signoff RUN=run17`` from a clean checkout of commit bd7cdcc. It took 158 minutes,
part of it beside a CI trial and the derivative's release run, and exited 0:

::

    release 1.1: build/noise_cut_met/final.def rebuilt byte for byte
    SIGNOFF PASS noise_cut_met: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS noise_cut_met_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS noise_cut_met_lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN noise_cut_met_timing_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on all four layouts. The final DEFs came out as before: release 1.1's
1e437ee7…, release 1.2's and release 1.4's 8cc93339…, and the derivative's b3b91eee…. Its figures
of release 1.4 in ``runs/signoff.csv`` are run 16's to the last digit. The derivative's mutant
check caught 29 of 30 and 17 of 20, with mutant 18 caught by the new busy-tail check and survivors
12, 93, 94 and 111.

On run 17's build at commit 84e011d (records only, clean tree), ``make timing-eco-handoff
RUN=run17`` wrote the 25 hand-off files and ``make timing-eco-check-views`` passed with release
1.2's table. Against release 1.2's hand-off, the LEF, netlist, both SPEF files, the SS views and
every margin report are the same byte for byte, and the GDS differs only in its 184 date records
(library and cell headers). The release run of release 1.4's configuration (46 minutes) gave

::

    SIGNOFF FAIL noise_cut_met_timing_eco (not signed off): 28 passed; failed: frozen, goals

with its record check at 21 of 21 figures, because a release run allows no pending row. The
timing tree was copied afresh from the same commit 25 s into that run, with unchanged content,
when the hand-off target ran beside it.


Release 1.4.1
=============

Release 1.4.1 moved the frozen start to release 1.1's ``final.def``, with release 1.2's 39
exceptions written by ``scripts/frozen_except.py``. Run 18 (``make timing-eco-signoff RUN=run18``)
and run 19 (the release run) ran side by side on run 14's build at commit e455625, 48 and 45
minutes. From run 19's report:

::

    PASS  frozen       7 of 7 items passed, 308 s
            note: placement: frozen.except allows 31 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  slack        36 of 36 items passed, 1226 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS noise_cut_met_timing_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 18 gave ``SIGNOFF PASS noise_cut_met_timing_eco: 29 passed``, and every own check passed on the
layout. The frozen figures are those of release 1.2 against release 1.1 (0 moved, 147 added, 31
removed, 385 nets rerouted), since release 1.4 changed nothing.
