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

Worst paths
===========

Both paths are from the sign-off command's timing reports of run 8 in the functional mode.

The worst setup path at SS (+11.1 ps) is the one-cycle add of the four lane totals of group 0.
Shortened from the report, with the clock tree ahead of each flop cut down to its gates::

    Startpoint: g_group[0].g_lane[3].u_lane.total_scalar[7]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: g_group[0].u_group.partial_scalar[20]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk_core)
         1    1.2337    0.0238    0.0398    0.3164 ^ g_group[0].g_lane[3].u_lane.u_total_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                        0.0209    0.0017    0.3934 ^ g_group[0].g_lane[3].u_lane.total_scalar[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    2.1337    0.0483    0.0968    0.4902 v g_group[0].g_lane[3].u_lane.total_scalar[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1    0.7400    0.0533    0.0344    0.5246 ^ _063090_/CON (FAx1_ASAP7_75t_L)
         2    1.5231    0.0781    0.0917    0.6577 v _073596_/SN (FAx1_ASAP7_75t_R)
         3    2.4833    0.0284    0.0193    0.9102 v _102862_/Y (AOI21x1_ASAP7_75t_L)
                        0.0146    0.0000    0.9647 ^ g_group[0].u_group.partial_scalar[20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
         1    0.5357    0.0130    0.0217    0.9784 ^ clockgate$_199/GCLK (ICGx1_ASAP7_75t_R)
                        0.0213    0.0002    1.0027 ^ g_group[0].u_group.partial_scalar[20]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0200    0.9827   clock uncertainty
                                  0.0271    1.0098   clock reconvergence pessimism
                                 -0.0340    0.9758   library setup time
                                            0.0111   slack (MET)

The data path takes 571 ps, of which 97 ps are the flop's clock-to-output and the rest 13 gates of
full adders and a carry chain. What limits the path is clock skew. The launch flop sits behind two
gates (the master gate and the lane's own ``u_total_gate``) and a three-level tree, and its clock
arrives 393.4 ps after the edge. The capture flop hangs on an inferred gate with one buffer below
it, and its clock arrives at 328.7 ps. The capture clock is 64.7 ps early, counted as the 5% OCV
derate does (late launch against early capture), and the pessimism credit for the common part of
the tree gives back 27.1 ps. With both clocks balanced the path would have about 50 ps of slack.

The worst hold path at FF (+7.4 ps) is a scan link between two lanes of group 3::

    Startpoint: g_group[3].g_lane[1].u_lane.sum_scalar[15]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: g_group[3].g_lane[3].u_lane.cosine_product_p7[26]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
         1    1.2008    0.0101    0.0188    0.1488 ^ g_group[3].g_lane[1].u_lane.u_sum_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                        0.0122    0.0013    0.1897 ^ g_group[3].g_lane[1].u_lane.sum_scalar[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.2128    0.0159    0.0360    0.2257 v g_group[3].g_lane[1].u_lane.sum_scalar[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0159    0.0001    0.2257 v g_group[3].g_lane[3].u_lane.cosine_product_p7[26]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
         1    0.7879    0.0078    0.0233    0.1736 ^ g_group[3].g_lane[3].u_lane.u_product_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
                        0.0136    0.0013    0.2246 ^ g_group[3].g_lane[3].u_lane.cosine_product_p7[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2326   clock uncertainty
                                 -0.0202    0.2123   clock reconvergence pessimism
                                  0.0060    0.2183   library hold time
                                            0.2183   data required time
                                            0.2257   data arrival time
                                            0.0074   slack (MET)

The path has no logic at all. The output of one flop drives the scan input of the next in the
chain, so it arrives after the 36 ps clock-to-output alone. The two flops hang on the gates of
different lanes, and the capture clock arrives 34.9 ps after the launch clock. Hold repair at
global route aims only 5 ps past zero, so the shortest scan links end up a few ps above it. The
seven worst hold paths at FF are all such links (+7.4 to +10.8 ps). The worst through a D pin at FF
is ``apb_wdata[2]`` into K_FACTOR (+11.4 ps), and no hold path into an SRAM pin is among the ten
worst.

Layout pictures
===============

``make record-pictures`` draws both pictures from run 8's layout.

.. image:: placement_units.png

The placement picture is drawn from the placed DEF. Registers and clock gates are coloured by
their instance names. Synthesis renamed most other gates, so each of those takes the unit of most
of the cells it shares a signal net with (nets of more than 32 pins left out). Cells that belong
to no listed unit, such as the tower input, the sequencer and the reset synchronizers, are left
black.

========================  ================================================
colour                    unit
========================  ================================================
green                     lane group 0 and macro pair 0 (``g_channel[0]``)
yellow                    lane group 1 and macro pair 1
cyan                      lane group 2 and macro pair 2
magenta                   lane group 3 and macro pair 3
red                       region statistics
dark green                threshold unit and threshold file
dark purple               result unit
blue                      APB registers and the crossings
========================  ================================================

The macros are drawn in a darker shade of their group's colour. The towers enter on the west edge
between 71 and 83 um, and the tower input stands below pairs 0 and 1 and in their channels. The
threshold file sits along the west edge, the statistics just south of pairs 0 and 1, and the
threshold unit east of them. Each lane group lies south of its own macro pair, groups 0 to 2 down
to the south edge and group 3 north of the keep-out. The result unit spreads from below pair 2 east
between groups 2 and 3 to the result pins on the east edge (89.7 to 113.3 um), and the APB
registers fill the north-east corner beside the last macro.

.. image:: congestion.png

The route stage's global route lives in a database that the viewer cannot read, so the congestion
map comes from the open router's own global route of the same clock-tree layout, with the route
stage's layers (M2 to M7 for signals) and its 25% layer adjustment. The macros and the keep-out
show as full, because their M1 to M4 are blocked. That global route left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    M2              400573        157353           39.28%             0 /  0 /  0
    M3              601075        197988           32.94%             0 /  0 /  0
    M4              462525         76957           16.64%             0 /  0 /  0
    M5              522168         39642            7.59%             0 /  0 /  0
    M6              390457         29034            7.44%             0 /  0 /  0
    M7              395772          1058            0.27%             0 /  0 /  0
    Total          2772570        502032           18.11%             0 /  0 /  0

The busiest band lies just south of pairs 0 and 1, where the tower input, the statistics and the
read paths of two channels meet, and along the channels between the macros of each pair. The
open router puts far more on M2 and far less on M7 than the route stage, whose own global route
used 16% of M2, 11% of M7 and 18% overall, with no overflow and its fullest spot at 89% over
pair 3. The map therefore shows where the demand gathers, not the route stage's use of each
layer.
