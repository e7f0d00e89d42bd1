===========
Run records
===========

Every run that decided something has a record beside this table. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV in the functional mode unless a column says otherwise. Hold is the
worse of SS and FF. Placement figures use ideal clocks and placement parasitics, later ones
propagated clocks.

=====  =============================  ===========  =======  =========  ========  ===========  ==========  ==========  ==================================
run    stage reached                  setup WNS    TNS      hold WNS   overflow  router DRC   cell area   RTL         record
=====  =============================  ===========  =======  =========  ========  ===========  ==========  ==========  ==================================
1      placement                      +32.6 ps     0        +35.2 ps   0         n/a          9,388 um²   first       `First synthesis and placement`_
5      routed, failed at fill         n/a          n/a      n/a        0         0            n/a         first       `Clock tree and routing`_
5      routed and filled, GDS         +15.7 ps     0        +4.2 ps    0         0            10,107 um²  first       `Clock tree and routing`_
6      routed and filled, GDS         +13.4 ps     0        +6.9 ps    0         0            10,005 um²  second      `Clock tree and routing`_
7      whole sign-off, SIGNOFF PASS   +25.2 ps     0        +8.5 ps    0         0            10,055 um²  third       `First whole sign-off`_
8      whole sign-off, SIGNOFF PASS   +11.1 ps     0        +7.4 ps    0         0            9,925 um²   frozen      `Datapath clock gate`_
9      make signoff, SIGNOFF PASS     +11.1 ps     0        +7.4 ps    0         0            9,925 um²   frozen      `Sign-off from a clean checkout`_
10     make signoff, SIGNOFF PASS     +11.1 ps     0        +7.4 ps    0         0            9,925 um²   frozen      `Release 1.1 views`_
11     make signoff, SIGNOFF PASS     +11.1 ps     0        +7.4 ps    0         0            9,925 um²   frozen      `Release 1.1 views`_
12     make signoff, both releases    +11.1 ps     0        +7.4 ps    0         0            9,925 um²   frozen      `Release 1.2 functional ECO`_
12     ECO of release 1.2             +11.1 ps     0        +6.8 ps    n/a       0            9,937 um²   patched     `Release 1.2 functional ECO`_
13     derivative, whole sign-off     +15.9 ps     0        +8.6 ps    0         0            6,423 um²   L = 8       `Release 1.3 eight-lane derivative`_
14     make signoff, three releases   +15.9 ps     0        +8.6 ps    0         0            6,423 um²   L = 8       `Release 1.3 eight-lane derivative`_
15     SRAM paths of release 1.2      +208.7 ps    0        +8.6 ps    n/a       n/a          9,937 um²   patched     `Release 1.4`_
16     release 1.4, whole sign-off    +11.1 ps     0        +6.8 ps    n/a       0            9,937 um²   patched     `Release 1.4`_
17     make signoff, four releases    +11.1 ps     0        +6.8 ps    n/a       0            9,937 um²   patched     `Release 1.4`_
18     release 1.4.1, whole sign-off  +11.1 ps     0        +6.8 ps    n/a       0            9,937 um²   patched     `Release 1.4`_
19     release 1.4.1, release run     +11.1 ps     0        +6.8 ps    n/a       0            9,937 um²   patched     `Release 1.4`_
20     release 1.5, third attempt     n/a          n/a      -1.2 ps    n/a       0            n/a         patched     `Release 1.5`_
21     release 1.5, whole sign-off    +2.5 ps      0        +1.7 ps    n/a       0            9,900 um²   patched     `Release 1.5`_
22     release 1.5, release run       +2.5 ps      0        +1.7 ps    n/a       0            9,900 um²   patched     `Release 1.5`_
23     make signoff, five releases    +11.1 ps     0        +7.4 ps    0         0            9,925 um²   frozen      `Release 1.5.1`_
24     release 1.6, whole sign-off    +22.9 ps     0        +8.8 ps    0         0            10,094 um²  256x128     `Release 1.6`_
25     release 1.6, release run       +22.9 ps     0        +8.8 ps    0         0            10,094 um²  256x128     `Release 1.6`_
26     release 1.7, whole sign-off    +4.4 ps      0        +4.9 ps    0         0            10,144 um²  623 ps      `Release 1.7`_
27     release 1.7, release run       +4.4 ps      0        +4.9 ps    0         0            10,144 um²  623 ps      `Release 1.7`_
28     release 1.8, whole sign-off    +2.7 ps      0        +4.9 ps    n/a       0            10,144 um²  cut bypass  `Release 1.8`_
29     release 1.8, release run       +2.7 ps      0        +4.9 ps    n/a       0            10,144 um²  cut bypass  `Release 1.8`_
30     release 1.8.1, whole sign-off  +2.7 ps      0        +4.9 ps    n/a       0            10,144 um²  core reset  `Configuration after a core reset`_
31     release 1.6.1, whole sign-off  +20.0 ps     0        +8.8 ps    0         0            9,948 um²   core reset  `Configuration after a core reset`_
32     release 1.3.2, whole sign-off  +19.3 ps     0        +9.4 ps    0         0            6,371 um²   core reset  `Configuration after a core reset`_
33     release 1.8.1, release run     +2.7 ps      0        +4.9 ps    n/a       0            10,144 um²  core reset  `Configuration after a core reset`_
34     release 1.6.1, release run     +20.0 ps     0        +8.8 ps    0         0            9,948 um²   core reset  `Configuration after a core reset`_
35     release 1.3.2, release run     +19.3 ps     0        +9.4 ps    0         0            6,371 um²   core reset  `Configuration after a core reset`_
=====  =============================  ===========  =======  =========  ========  ===========  ==========  ==========  ==================================

Runs 2 to 4 were clock-tree trials on run 1's placement. They are compared in the record of the
clock tree. The figures of runs 7 to 11 are the sign-off command's, the earlier ones the
flow's own. The RTL column counts RTL versions: run 6 followed edits of the APB registers, run 7 the
reset of the LAST_RESULT holding register, and run 8 the datapath clock gate, with which the RTL
is frozen. Run 9 is ``make signoff`` as one command from a clean checkout, and rebuilt run 8's
layout byte for byte. It is the run of release 1.0. Runs 10 and 11 have the committed outline and the new views, and
rebuilt the same layout byte for byte again. Run 10's views carried negative transitions, and run
11 is the run of release 1.1. Run 12 rebuilt release 1.1 once more and made release 1.2 from it by
a functional ECO on the routed database (the patched RTL, with no new placement), and signed off
both. Its second row gives the ECO's layout. Its incremental global route reports no overflow
figure. Run 13 is the first layout of the eight-lane derivative of release 1.3, from release 1.2's
RTL with the derivative's patch, in its own outline. Its sign-off verdict left the die area goal
open and found no recorded figures yet, and every other check and every own check passed. Run 14
is ``make signoff`` from a clean checkout, which rebuilt release 1.1 byte for byte once more, made
release 1.2 by the ECO exactly as run 12 did, and rebuilt run 13's layout of the derivative byte for
byte, and signed off all three. Its row gives the derivative, and its figures of releases 1.1 and
1.2 are those of run 12. Run 15 timed every path into and out of the SRAMs of release 1.2's layout
with the SRAM derated by the kit's corner ratios, at SS, TT and FF in both modes; its row gives the
worst read setup and the worst hold at a macro pin. Run 16 is release 1.4's first sign-off run, on
release 1.2's layout under the corrected constraints, and run 17 is ``make signoff`` from a clean
checkout, which built and signed off the four releases. Their row gives release 1.4, whose ECO
stage changed nothing. Runs 18 and 19 are release 1.4.1's sign-off run and release run on run 14's
build, with the frozen check against release 1.1's layout. Run 20 is the sign-off run of release
1.5's third attempt, stopped when its hold at FF failed at an SRAM's write data; its row gives that
hold. Runs 21 and 22 are release 1.5's sign-off run and release run, on the power recovery stage's
layout of release 1.4. Run 23 is ``make signoff`` from a clean clone, which built and signed off
the five releases 1.1 to 1.5; its row gives release 1.1. Runs 24 and 25 are release 1.6's sign-off
run and release run, on the layout with four 256x128 SRAMs, and the placement figures of that
layout are in its record. Runs 26 and 27 are release 1.7's sign-off run and release run, on the
speed grade's layout, timed at 623 ps; their RTL column names the period, since the RTL is release
1.2's. Runs 28 and 29 are release 1.8's sign-off run and release run, on the metal-only ECO of
release 1.7's layout with the patched RTL; the ECO's incremental global route reports no overflow
figure. Runs 30 to 32 are the sign-off runs of releases 1.8.1, 1.6.1 and 1.3.2,
whose RTL holds the configuration sender idle through a core reset: release 1.8.1 on the metal-only
ECO of release 1.7's layout, releases 1.6.1 and 1.3.2 on new runs of their flows. Runs 33 to 35 are
their release runs on the same files.

.. _First synthesis and placement: first_synthesis_and_placement.rst
.. _Clock tree and routing: clock_tree_and_routing.rst
.. _First whole sign-off: first_whole_signoff.rst
.. _Datapath clock gate: datapath_clock_gate.rst
.. _Sign-off from a clean checkout: clean_checkout_signoff.rst
.. _Release 1.1 views: release_1_1_views.rst
.. _Release 1.2 functional ECO: release_1_2_eco.rst
.. _Release 1.3 eight-lane derivative: release_1_3_derivative.rst
.. _Release 1.4: release_1_4_retiming.rst
.. _Release 1.5: release_1_5_power.rst
.. _Release 1.5.1: release_1_5_1_signoff.rst
.. _Release 1.6: release_1_6_sram128.rst
.. _Release 1.7: release_1_7_fast.rst
.. _Release 1.8: release_1_8_metal_eco.rst
.. _Configuration after a core reset: configuration_after_core_reset.rst
