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
