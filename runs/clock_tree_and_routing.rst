======================
Clock tree and routing
======================

Runs 2 to 6 built the clock tree, routed the block and merged the GDS. The decision worth
recording is where the SRAM clock pins hang.

SRAM clock pins
===============

An SRAM clock pin loads about as much as 50 flops (25 fF). The first attempts took the macros off
the tree before it was built and joined them to a leaf afterwards. A leaf that carries a macro
then slows down together with every register on it:

=====  ====================================  ==============  =============  =================  ============  ==============
run    SRAM clock                            SRAM latency    register skew  port register off  hold buffers  setup, repaired
=====  ====================================  ==============  =============  =================  ============  ==============
2      joined to the nearest leaf            341 to 605 ps   263 ps         182 ps             3,706         -3.6 ps
3      own BUFx2 or BUFx3 on a leaf          298 to 428 ps   129 ps         31 ps              3,347         +17.3 ps
4      own BUFx6f on a leaf                  298 to 387 ps   44 ps          36.6 ps            2,846         +17.4 ps
5      left on clk_core for the tree         339 to 345 ps   17.5 ps        6.9 ps             2,667         +22.5 ps
=====  ====================================  ==============  =============  =================  ============  ==============

Run 4 put a port register 36.6 ps from the mean arrival, over the limit of 5% of the period. The
tree builder gives each macro its own leaf when the pins stay on the clock net, and the macros then
arrive within 6 ps of the registers, so that is what the flow does now.

Routing
=======

Run 5 routed with no overflow and no router violations, and then stopped at fill with DPL-0050
("No fillers found for LVTN"), because LVT rows need LVT fillers. The fill step now places fillers
for each threshold flavour. Run 6 was a full rebuild from synthesis after comment-only and APB
changes to the RTL::

    flow constraints (scan_en free), extracted parasitics, propagated clocks
    slow  setup WNS     13.4 ps  TNS        0.0 ps   hold WNS     17.9 ps  TNS        0.0 ps
    fast  setup WNS    207.3 ps  TNS        0.0 ps   hold WNS      6.9 ps  TNS        0.0 ps
    router DRC violations 0

Hold repair at global route added about 1,100 buffers, mostly to ends that met hold narrowly. The
whole flow from synthesis to GDS took 2 minutes 4 seconds on 8 threads, and no stage used more
than 1.8 GB.

The sign-off command's timing checks on run 6 (``--only slack,electrical,clocks``)::

    PASS  electrical   13 of 13 items passed, 245 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  clocks       16 of 16 items passed, 802 s
    figures: period_ns=0.674 setup_slack_ns=0.020899 hold_slack_ns=0.006818

The worst setup path runs from a lane's first multiply stage into the second (+20.9 ps). Clock-pin
slew at the typical corner is 26.1 ps against a limit of 60, and the registers on port paths lie
within 7.5 ps of the mean arrival at every corner. The flow's own figures came within about 7 ps of
the sign-off command's.

Not checked in these runs: DRC and LVS of the GDS, IR drop and power (see the record of the first
whole sign-off run).
