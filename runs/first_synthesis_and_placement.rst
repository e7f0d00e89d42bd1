=============================
First synthesis and placement
=============================

Run 1 took the whole RTL at 16 lanes from synthesis through placement with scan, to decide the
lane count, the outline and whether the pipeline fits 674 ps before any clock tree exists.

Synthesis
=========

Synthesis at the slow corner with RVT and LVT cells gave 56,141 standard cells and 11,587
registers, with 8,338 um² of cell area and 5,618 um² of macros. That is far below the 110,000
synthesized cells that the sign-off command fits on this machine, so L stays at 16, the top of its
range. The plan's estimate of 83,000 cells was too high, and the specification now takes the
synthesized count as the planned size. Nothing was added to reach the old figure.

Outline and placement
=====================

At 62% utilization of cells and macros, plus the 900 um² keep-out, the core is 185.3 x 126.4 um
and the die 187.4 x 128.5 um (1.46:1). The macro row runs from 1.1 to 173.3 um along the north
edge, which leaves 12 um at the north-east for the APB and crossing logic, so the APB pins also
stand above the last macro and reach the logic on M5 and above.

From the placement report::

    mode func, slow corner, placement parasitics, ideal clocks
    setup WNS     32.6 ps  TNS        0.0 ps  failing endpoints 0
    hold  WNS     35.2 ps  TNS        0.0 ps
    standard cells 57958, area 9387.9 um2, macros 5617.9 um2, core 23411.2 um2, utilization 64.1 %
      R     30896 cells   53.3 %
      L     27062 cells   46.7 %
      SL        0 cells    0.0 %
    flops 11587, behind a clock gate 11355 (98.0 %)

The 300 worst paths are all in the lanes' second multiply stage, the four-lane adds of the group
sums, the statistics accumulate and the result unit's squares, between +32 and +44 ps. Placement
repair aims 20 ps past the clock to leave room for the tree. Without that margin the worst slack
was +5.7 ps for 0.3% less area.

Global routing after placement cleared its overflow in five rounds. The fullest spot is 89%, at
the mouth of pair 3's channel. A trial with SLVT cells allowed gave 11.5% SLVT, 8% fewer cells and
6 ps more slack. We kept RVT and LVT only, because the idle power target favours low leakage and
the slack was already positive.

The scan chains came out at 1,619 or 1,620 clk_core flops each (chains 0 to 6) and 248 pclk flops
(chain 7). The scan_en tree has 784 buffers with at most 45 loads on a net.

Before and after
================

=====================  ===============  ==============
figure                 plan             run 1
=====================  ===============  ==============
standard cells         about 83,000     56,141
outline                205 x 137 um     187.4 x 128.5 um
setup slack at place   not known        +32.6 ps
SLVT share             up to 35%        0%
=====================  ===============  ==============

Not checked here: the clock tree, routing, extraction, equivalence and the shift mode's own
timing (with scan_en at 1 the timer passes no clock through the gates, so the shift report at
placement says little).
