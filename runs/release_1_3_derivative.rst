===================================
Release 1.3 eight-lane derivative
===================================

Run 13 is the derivative's first flow: release 1.2's sources with the derivative's patch at
L = 8, synthesized, floorplanned in the committed two-row outline, placed, routed, repaired and
written to GDS and views in ``build/lanes8/tree``, then the whole sign-off run of
``signoff/noise_cut_met_lanes8.toml`` and every own check on its layout. The flow ran at four
threads and took about 6 minutes from the RTL to the final database. It was the only layout of
the derivative: the arrangement passed at placement and global route, so nothing was redesigned
or tuned.

Synthesis and outline
=====================

The patched RTL synthesizes with the frozen settings to 35,173 cells (35,165 without the macros)
and 7,846 registers. The specification's rule on the cells' LEF footprints (5,305.8 um² of cells
and 5,617.9 um² of macros at 62%, plus the keep-out) gives a core of 166.482 x 111.240 um, 412 rows
of 3,083 sites, and a die of 168.642 x 113.400 um (19,124 um²). ``scripts/derive_outline.py`` wrote
the outline from this netlist, and it is committed as
``flow/outlines/noise_cut_met_lanes8_R_L.tcl``. Synthesis itself reports 10,809.6 um² with the
macros, from which the limit's 18,950 um² comes, so the die area goal stands open (release notes,
Release 1.3).

Placement and global route
==========================

.. image:: lanes8_placement_units.png

The picture colours the cells of each unit: group 0 (bright green) fills the band between the
macro rows, group 1 (yellow) the east part of the core and the pocket beside the keep-out, the
statistics and threshold file the west strip, and the APB registers and result unit the north-east.
This is the arrangement of the plan after review row D1.

From the placement report and the global route of run 13::

    mode func, slow corner, placement parasitics, ideal clocks
    setup WNS     30.8 ps  TNS        0.0 ps  failing endpoints 0
    hold  WNS     35.3 ps  TNS        0.0 ps

    [INFO GRT-9038] Overflow of the first routes: 3036 tracks on 1572 gcell edges, 917 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    Total          2092466        366336           17.51%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (43.3, 60.4) (45.6, 62.7) um: 93% of what detailed routing can fill

The tightest spot lies in the band at the mouth of channel 0, where the read words of the north
row meet group 0. No layer is above 26% of its tracks over the whole die.

Clock tree, routing and repair
==============================

The tree put the eight SRAM clock pins between 379.7 and 390.3 ps at SS, within the register
spread (skew 16.7 ps). Detailed routing ended with no violation after three passes, and the
post-route repair found nothing under its margins::

    flow constraints (scan_en free), extracted parasitics, propagated clocks
    slow  setup WNS     14.6 ps  TNS        0.0 ps   hold WNS     27.9 ps  TNS        0.0 ps
    fast  setup WNS    181.0 ps  TNS        0.0 ps   hold WNS      9.2 ps  TNS        0.0 ps
    router DRC violations 0
    standard cells 40467, area 6422.9 um2 without taps and fillers, 164260 fillers

.. image:: lanes8_layout.png

Sign-off
========

The whole sign-off run on run 13's layout passed every check but two. The die area goal is open,
as listed in ``signoff/pending``, and the record check failed because ``runs/signoff.csv`` had no
row for the configuration yet (``make signoff`` runs the command with ``--record``)::

    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 19124 (at most 18950) [open: ...]
    ERROR record       0 of 1 items passed, 0 s
    figures: ... synth_cells=35165 die_area_um2=19124 ... setup_slack_ns=0.015862 hold_slack_ns=0.008621 ...
             latency_over_bound_cycles=-10
    SIGNOFF FAIL noise_cut_met_lanes8 (not signed off): 27 passed; failed: record; open: goals

==========================================  ===============  =====================================
figure (run 13)                             limit            value
==========================================  ===============  =====================================
setup slack at SS, 5% OCV                   at least 0       +15.9 ps
hold slack                                  at least 0       +8.6 ps
IR drop, VDD and VSS                        at most 3%       1.57% and 2.19% (15.3 mV, north edge)
last beat to result                         at most 560      550 cycles
synthesized cells                           at most 70,346   35,165
mutants caught (control logic)              26 (14) of       28 (17)
                                            30 (20)
line and branch coverage                    at least 90%     99.1%, 98.3%
==========================================  ===============  =====================================

The slack check times the SRAM with the derivative's corner-ratio derate (design review, row D3).
The worst setup path is a scan-enable path into a ``pclk`` clock gate, and the worst register path
a lane multiplier stage of group 1 (+18.8 ps in the flow's timing).

Own checks
==========

Every own check passed on run 13's layout, from ``make own-checks`` in the derivative's tree: the
bench with its probes at L = 8 (all twelve runs), the scan shift through all eight chains (seven
of 1,085 or 1,086 flops on ``clk_core`` and 250 on ``pclk``), the four-state reset check at both
lane counts and from five random starts, the power ratios, the clock report at each corner and
mode, the view check of the hand-off, the SLVT share (0%), the flow's slack and router counts, and
the floorplan and scan targets against the committed outline.

=========================================  ==================================================
power (typical corner, extracted)          run 13
=========================================  ==================================================
full load                                  19.062 mW (clock 5.070, registers 7.472, logic 6.496)
partial load                               9.095 mW, 47.72% of full load (limit 50%)
idle                                       0.438 mW, 2.30% of full load (limit 15%)
flops behind clock gates                   7,812 of 7,846, 99.57%
=========================================  ==================================================

The partial share is 1.4 points above release 1.2's 46.35%. The lane input and channel read
registers run for 512 cycles of each pass instead of 256, whatever survives, which the review
estimated at about 1% of full load (design review, introduction to rows D1 to D3).

Mutants
=======

The sign-off command's mutant check on run 13's bench left five survivors: 12 and 93, which
release 1.2 leaves too and only our probe runs catch, and three new ones at L = 8. Each got a
test or an argument, in the derivative's patch:

- 18, ``in_flight`` stuck at 0, lets STATUS busy fall two cycles after a pass's last read, 37
  cycles before its result. ``+test=apb`` now requires busy in that tail, and the sign-off
  command's mutant check catches it (run 14).
- 111, a lane's accumulator gate enable stuck open for survivors, only adds clock edges. The
  probes now bound the edges of every lane's operand, multiplier and accumulator gates, which
  catches it in our own runs (7,122 edges in 10 passes against at most 5,120). The sign-off
  command's bench may not probe inside the design, so it stays a survivor there.
- 94, group 1's ``totals_ready`` without its reset, differs for one cycle inside a core reset and
  never outside it, since a core reset lasts at least about 59 edges and every gate is open during
  it. Nothing can observe it, and it stays a survivor.

Run 14
======

Run 14 is ``make signoff RUN=run14`` as one command from a fresh clone of commit 38ae91d, with an
empty build folder and the pinned thread counts, after the bench changes of the section above. The
derivative's half started at once beside the frozen flow, and the halves of releases 1.1 and 1.2
followed once the frozen layout existed. It took 84 minutes and exited 0::

    release 1.1: build/noise_cut_met/final.def rebuilt byte for byte
    SIGNOFF PASS noise_cut_met: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS noise_cut_met_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN noise_cut_met_lanes8 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative's ``final.def`` came out byte for byte as in run 13 (sha256 b3b91eee…), and release
1.2's as in run 12 (sha256 8cc93339…). Every figure of the derivative's sign-off run equals run
13's but the mutants, which the new bench changed: 29 of 30 caught, 17 of 20 in control logic,
with 12, 93, 94 and 111 surviving. Every own check passed on all three layouts, and the record
option wrote the derivative's 19 figures to ``runs/signoff.csv``.

On run 14's build, the release run of the derivative's configuration failed on the die area goal
alone, since a release run allows nothing open, and its record check found every figure as
recorded (32 minutes)::

    FAIL  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 19124 (at most 18950) [open: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL noise_cut_met_lanes8 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

At commit c892b8b, with records only changed and a clean tree, ``make lanes8-handoff RUN=run14``
wrote the derivative's 25 hand-off files and ``make lanes8-check-views`` passed, in 14 minutes
together.

Not checked
===========

The view check does not read the GDS, SPEF or SDC files of the hand-off, nor time the reset pins.
DRC ran on 41 of the die's 204 windows, and there is no LVS deck. 764 of 24,262 compare points of
the sign-off command's rtl check rest on random cycles. The SRAM figures are estimates.
