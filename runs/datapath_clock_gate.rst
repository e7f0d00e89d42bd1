===================
Datapath clock gate
===================

Run 8 adds a master clock gate for the datapath, because the project's power measurement on run 7
missed the idle target. This is the change made after the first whole sign-off, and the RTL is
frozen with it.

Cause
=====

On run 7 the idle standard-cell power was 4.03 mW, 19.1% of the 21.10 mW full load (limit 15%).
98% of the flops were already behind clock gates, but the tree ahead of the 568 gates ran on every
edge: 3.91 mW sat in 464 tree buffers ahead of the gates, 0.26 mW in the gates' clock pins and
0.43 mW in flops. A rebuild of the same RTL gave 21.2% idle and 50.1% partial, so partial load was
also at its limit.

Fix
===

A ``clock_gate`` in the top makes ``datapath_clock`` for every unit past the tower port registers.
Its enable flop is set by a beat at the ports or by busy and held for 64 cycles after both end, so
that a dropped event's statistics run out and every one-cycle pulse into the APB registers and to
``result_valid`` falls again before the clock stops. The threshold file got one write gate in front
of its 64 entry gates, on ``clk_core`` so that no clock path passes through three gates (a trial
with it below the master gate raised the clock latency to 476 ps and lost 26 ps of setup after the
tree). A trial with a gate for each lane group failed at global route by 81 ps, because the
``scan_en`` bound into pclk shrinks as the latency grows, and was dropped.

The RTL with the master gate ran in lockstep beside the RTL of run 7 on every bench run, at 16 and
at 8 lanes, with no difference at the ports, in the APB reads or at the core side of the APB
registers. Without the 64-cycle hold-over the same harness found 1,269 differences
(``stray_beat`` stayed high), and the bench failed its resets and APB runs.

Before and after
================

Typical corner, extracted parasitics, standard cells only (``make power-ratios``):

===========================  ==========  ==========  ==========
figure                       run 7       run 8       limit
===========================  ==========  ==========  ==========
full load                    21.10 mW    20.05 mW
partial load                 10.25 mW    9.29 mW
idle                         4.03 mW     0.32 mW
partial / full               48.6%       46.3%       50%
idle / full                  19.1%       1.6%        15%
flops behind a clock gate    98.0%       99.7%       92%
clk_core mean latency, SS    329 ps      413 ps
setup slack, SS (flow)       +20.7 ps    +7.4 ps     0
hold slack, FF (flow)        +8.8 ps     +6.8 ps     0
latency                      296         296         304
===========================  ==========  ==========  ==========

The SRAMs' own idle power, which the ratios leave out, fell from 33.0 to 1.0 mW because their
clock stops too. The extra gate level costs about 84 ps of clock latency and 13 ps of setup slack.
The mutant run catches 27 of 30 and 19 of 20 in control logic. One new survivor, a bit of the
hold-over counter stuck at 1, only keeps the datapath clock running longer, and no port shows it.

Sign-off of the frozen RTL
==========================

The whole sign-off command ran on run 8 with ``--record`` (40 minutes on four jobs)::

    SIGNOFF PASS noise_cut_met: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=56106 die_area_um2=24068 core_area_um2=23391 cell_area_um2=9924.6
             power_mw=76.999 period_ns=0.674 setup_slack_ns=0.011107 hold_slack_ns=0.007439

=============================  ==========  ==========  ===========================
figure                         run 7       run 8       limit
=============================  ==========  ==========  ===========================
setup slack, SS, func          +25.2 ps    +11.1 ps    0
hold slack, FF                 +8.5 ps     +7.4 ps     0
clock latency, SS              286 ps      362 ps
clock skew                     14.4 ps     22.4 ps
port register offset           7.8 ps      10.0 ps     30 ps (5% of the period)
clock-pin slew at TT           27.7 ps     28.1 ps     60 ps
static IR drop                 2.51%       2.25%       3%
total power (SRAMs included)   78.9 mW     77.0 mW
synthesized cells              56,375      56,106      166,000
=============================  ==========  ==========  ===========================

The rtl check proved all but 1,338 of 35,515 compare points, which rest on 20,000 random cycles
(the lanes' second multiply stage again). The DRC deck ran on a sample of windows, and its 23,712
markers fell in rules that stock blocks break too.

RTL freeze
==========

The RTL is frozen at this run (commit "Stop the datapath clock while no event is under way"). At
62% utilization of its 56,106 synthesized cells and the macros, plus the keep-out, the die is
187.3 x 128.5 um and the core 185.1 x 126.4 um. The project's own checks were run one by one on
this layout and pass: scan shift (8 chains), four-state reset simulation, power ratios, clock
report (worst port register 17.4 ps from the mean at SS, limit 33.7 ps), SLVT share (0%), the
floorplan and scan targets, the flow's slack and router counts, and equivalence of the routed
netlist with the RTL. ``make signoff`` as one command from a clean checkout was not run.
