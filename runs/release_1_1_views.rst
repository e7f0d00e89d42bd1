===================
Release 1.1 views
===================

Runs 10 and 11 are ``make signoff`` as one command, each from a fresh clone with an empty build
folder, at the pinned thread counts. They are the first runs with the committed outline and with
the new views: a Liberty view for each mode at SS and FF, each brought down to flat timing of the
routed layout by margins. The RTL, the constraints and the flow's layout stages are those of run
9. Run 10 (commit 16eeacb) passed, but its views carried negative transitions, and run 11 (commit
fb1e9d7) is the run of release 1.1.

Cause
=====

Release 1.0's view check (run 9) accepted a difference of 55 ps either way between a port
group's slack in a view and in flat timing, and the views read the inputs better:

::

    tower    setup  SS           32.1       63.6      +31.5
    tower    hold   SS           55.8       87.2      +31.4
    apb      hold   SS           29.2       52.8      +23.7
    scan     setup  SS           58.6       90.2      +31.5
    tower    hold   FF           22.6       38.8      +16.2

The integration notes of release 1.0 put this down to the views carrying no OCV derate. That was
wrong. A model written with every derate at 1 had its tower constraint tables about 22 ps lower
than the one written with the specification's derates, so the model writer applies them. Flat
timing of ``tower_valid`` at SS shows the real cause::

    REF g_group[2].g_lane[2].u_lane.total_scalar[3]$_DFF_P_/CLK MEAN 361.0916002221326
    (clk_core ^) r 331.78:390.41 f ---:---
     270.00  660.41 ^ input external delay
              32.14   slack (MET)

The budget counts from the reference register's late arrival (390.4 ps) for setup and its early
arrival (331.8 ps) for hold, each 29.3 ps from the mean of 361.1 ps, where the wrapper puts the
outside register. The rest, up to 32.2 ps in all, comes from the port driver's slew in the
model's tables.

A first try took the flat slack from the layout tool's own timer. It gave ``result_valid`` 95.8
ps of setup slack where OpenROAD, which the sign-off command runs, gave 128.2 ps, because it
times an output's capture from the reference register's early arrival with reconvergence credit
and picks another reference register. The flat timing behind the margins therefore runs in
OpenROAD on the final DEF.

Fix
===

- ``flow/views.tcl`` writes each mode at each corner in a session of its own, the shift mode with
  ``scan_en`` free (``constraints/views_shift.sdc``), as a model without margins.
- ``flow/view_flat.tcl`` times the routed layout in OpenROAD and gives each port bit's worst setup
  and hold slack, register paths and paths between ports apart.
- ``flow/view_margins.tcl`` times the model in a wrapper in OpenSTA and adds the difference,
  rounded up to 0.1 ps, to every arc of each bit that the model read better, and writes a report
  of every bit's flat slack, model slack and margin.
- ``scripts/check_views.tcl`` compares every bit of the four views with flat timing in OpenSTA,
  one-sided, with 2 ps of noise and a stated pessimism for each group.
- The floorplan reads the released outline from ``flow/outlines/noise_cut_met_lanes16_R_L.tcl``,
  and the floorplan check holds the layout to it (die, core, rows, macro places, pin regions,
  keep-out).

Run 10
======

Run 10 gave SIGNOFF PASS and every own check passed. Reading its slow functional view after the
run showed that the margins had also gone into the transition tables that follow each shifted
delay table. The early arcs of the APB outputs, whose delays take the margin off, thus carried
negative transitions, in 1,045 table rows of that view (line 16,969 of it)::

    rise_transition(template_100) {
     values("-0.72,6.12,16.38,37.71,81.05,168.71,344.42,696.11");

The view check had passed them, because an output's transition does not change its slack in
the wrapper. ``flow/view_margins.tcl`` now shifts only constraint and delay tables, and the view
check refuses a negative transition in any view, seen to fail on a fast view with one value made
negative. The margins and the check's table came out unchanged.

Verdict
=======

Run 11 took 83.8 minutes of wall time (run 9: 54.6), of which the four views and their margins
took about 12 and the view check about 7, and its largest process took 7.5 GB. Its last sign-off
line::

    SIGNOFF PASS noise_cut_met: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, the view check and the floorplan check with their new targets among them::

    tower    setup  func   SS       130       32.1       32.4       +0.4        0.0
    apb      hold   func   SS        93       29.2       29.1       -0.0       16.6
    check_views: pass
    PASS outline-die          die 0.000 0.000 187.272 128.520 um (committed 0.000 0.000 187.272 128.520)
    PASS macro-places         8 of 8 macros at their committed place and orientation
    PASS pins-regions         321 of 321 pins inside their committed regions, 0 in none
    check_floorplan: PASS

The floorplan took its outline from the committed file (``outline committed in
flow/outlines/noise_cut_met_lanes16_R_L.tcl`` in its report), and the rebuild gave run 9's
``synth.v``, ``floorplan.def``, ``place.def``, ``route.def``, ``final.def``, ``final.v`` and
``final.spef`` byte for byte. The ECO stage again found nothing to repair. The sign-off command
wrote the same 19 figures to ``runs/signoff.csv`` as runs 8 to 10, so the file is unchanged, and
the power ratios are those of run 9 (partial 46.33%, idle 1.61%).

On the same build, at commit dd6be57 with a clean tree, ``make handoff`` wrote the 25 files of
the hand-off, ``make check-views`` passed again with the same table, and the release run of the
sign-off command gave SIGNOFF PASS with 29 checks passed, its record check finding every one of 21 figures as recorded.

Before and after
================

=========================================  ============================  ============================
figure                                     release 1.0 (run 9)           release 1.1 (run 11)
=========================================  ============================  ============================
timing views                               func SS and FF                func and shift, SS and FF
arcs on ``scan_en``                        none                          setup and hold, both clocks
worst optimism of a view, any port bit     +31.5 ps (tower setup, SS)    +0.4 ps (tower and scan, SS)
worst pessimism of a view, any port bit    not checked                   16.6 ps (APB hold, SS)
check's bound                              55 ps either way, by group    2 ps better, stated worse
tower setup slack, flat / view, SS         32.1 / 63.6 ps                32.1 / 32.4 ps
tower hold slack, flat / view, FF          22.6 / 38.8 ps                22.6 / 22.5 ps
APB hold slack, flat / view, SS            29.2 / 52.8 ps                29.2 / 29.1 ps
outline                                    derived at each floorplan     committed figures
``final.def``                              run 8's                       run 9's, byte for byte
=========================================  ============================  ============================

The fault run of the view check refused each damaged input with its own message::

    views fault unmargined: pass, refused as expected:
    check_views: FAIL apb_enable setup (register) in func SS: the view reads +23.6 ps better than flat timing, more than the 2 ps of noise
    views fault setup_margin: pass, refused as expected:
    check_views: FAIL tower_valid setup (register) in func SS: the view reads +31.5 ps better than flat timing, more than the 2 ps of noise
    views fault pessimism: pass, refused as expected:
    check_views: FAIL the shift FF view reads a setup bit of the tower ports 40.1 ps worse than flat timing, more than the stated 3 ps

The views without margins failed 1,704 port checks in all. The floorplan check's fault run
refused a die widened by 0.54 um, a macro moved by 1 um and a scan pin moved out of its chain's
region, each on the new targets.

Not checked
===========

The margins were taken and checked at the block's own drivers, loads and slews. The views'
tables elsewhere carry the same margin, but no flat timing was run there. The reset pins take no
margin and are not compared. The view check reads neither the SDC files nor the GDS and SPEF.
