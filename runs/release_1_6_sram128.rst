====================================================
Release 1.6: the tower buffer in four 256x128 SRAMs
====================================================

Release 1.6 is release 1.2's sixteen-lane block built from the platform's ``fakeram_256x128``. Four
of these macros (16.72 x 84.0 um, 256 words of 128 bits) replace the eight ``fakeram_256x64``, in
release 1.2's die and with every pin where release 1.2 has it (specification, section Release 1.6).
The function, the result stream, the ports and the register map are release 1.2's.

Build
=====

The RTL and bench changes stand in ``derivative/sram128.patch`` and the flow changes in
``derivative/sram128_flow.patch``. ``make sram128-tree`` copies the tree to ``build/sram128/tree``,
applies release 1.2's patch and release 1.4's SRAM derate, names the new macro wherever the copy's
flow, constraints, scripts, tool settings and Makefile name the old one, and applies the two
patches. The plan was reviewed before any RTL (design review, rows M1 to M9).

Each channel now takes whole beats, even beats in channel 0 and odd beats in channel 1, and reads
a word of eight towers a cycle. Its read register feeds the first group of its pair at once and
its skew register the second a cycle later, so every group sees its towers in the same cycle as
in release 1.2. The first synthesis gave 56,339 cells (56,335 in the sign-off command's size
check), against 55,907 for release 1.2 and the 56,200 of the plan.

Floorplan and placement
=======================

The two pairs stand along the north edge at x 22.68 and 96.12 um, each macro's lower edge at 43.44
um, with a channel of 10.08 um. The floorplan places every pin from
``flow/outlines/noise_cut_met_sram128_pins.csv``, which ``scripts/pin_table.py`` wrote from
release 1.2's final DEF. The floorplan report gives 62.1% utilization of the core outside the
keep-out (62.0% for release 1.2).

.. image:: sram128_placement_units.png
   :width: 480
   :alt: Placement of the derivative by unit

The lane band under the pairs could not hold the lanes (design review, row M1), and the placer
spread them as the plan's budget expects: groups 1 and 2 fill the gap between the pairs, group 3
the east part, and the statistics and the threshold file stand up the west strip. The placer put
group 1 west of group 0 and the threshold unit in the gap. Neither cost timing, so no fence was
added. Placement met timing by +28 ps with no global-route overflow, and the same after the clock
tree.

.. image:: sram128_congestion.png
   :width: 480
   :alt: Global-route congestion of the derivative after the clock tree

Routing
=======

The router's first global routes overflowed on 3,347 tracks and cleared them, and detailed
routing left no violation. The fullest spot is over macro B of pair 0 beside its address and upper
write-data pins, at 91% of capacity. The post-route repair changed nothing. Every stage converged
on its first run, and the flow took about 4 minutes to the GDS on four threads, with the views
another 19. The final DEF (sha256 a3673c07…) came out the same in two builds of
the flow and in the clean clone of a CI trial at commit b4af41a.

.. image:: sram128_layout.png
   :width: 480
   :alt: Routed layout of the derivative

Sign-off
========

Run 24 is ``make sram128-signoff`` at commit 5071133 on a clean tree:

::

    SIGNOFF PASS noise_cut_met_sram128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed
            mutants all : 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
            mutants control : 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
    figures: setup_slack_ns=0.022928 hold_slack_ns=0.008807 ir_drop_pct=1.579 power_mw=60.733

Run 25 is the release run on the same files:

::

    signoff run signoff/noise_cut_met_sram128.toml --release -j 4
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS noise_cut_met_sram128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 43 minutes beside release 1.5's half of run 23 and a CI trial.

================================  ======================  ======================
figure                            release 1.2 (run 23)    release 1.6 (run 24)
================================  ======================  ======================
synthesized cells                 55,907                  56,335
placed cells                      63,588                  64,423
cell area                         9,936.9 um²             10,093.5 um²
utilization at the floorplan      62.0%                   62.1%
setup at SS (shift)               +11.1 ps (+449.8)       +22.9 ps (+427.2)
hold at FF (TT, SS)               +6.8 ps (+11.7, +17.0)  +8.8 ps (+16.2, +27.1)
static IR drop, VDD and VSS       2.25%, 1.67%            1.58%, 1.27%
power check, all                  77.01 mW                60.73 mW
power check, SRAMs                57.11 mW                40.57 mW
wire length                       284,670 um              299,745 um
router violations                 0                       0
clock latency, skew at SS         362.3 ps, 22.5 ps       355.7 ps, 18.0 ps
================================  ======================  ======================

Release 1.2's figures are with its 10% SRAM derate, and the derivative's with the corner ratios
of release 1.4, which leave release 1.2's layout at the same setup and hold (release 1.4). The
worst IR drop lies at the north end of channel 0 on both rails (11.1 mV at 40.9, 126.6 um), where
the plan expected it. The SRAMs draw less in the power check because four macros carry the
Liberty power of four, and the limits add the same 24 mW.

Own checks
==========

Every own check of run 24 passed:

- the bench with its probes, twelve runs, each macro written exactly as the beats require;
- the scan shift through all eight chains, with the four macros' chip enables held low;
- the reset X check at L = 16, four-state and five random starts;
- the power ratios: full load 20.33 mW, partial load 46.39%, idle 1.74%, and 11,622 of 11,656
  flops behind gates (99.7%), against 20.06 mW, 46.35%, 1.63% and 99.7% for release 1.2;
- the clock report, with the four SRAM clock pins within 11.8 ps of the registers' mean arrival;
- the view check on every port bit of both modes at SS and FF (largest pessimism 14.2 ps, APB hold at SS);
- the pins of the final DEF and of the abstract against the table (323 pins in 355 shapes);
- the boundary against release 1.2: the abstract's size and pins, the die area and the keep-out's
  five blockages are equal;
- the result stream: eleven bench runs give release 1.2's result words in the same cycles.

``make sram128-sram-paths`` on the timing groups' parasitics gives a read setup slack of +171.0 ps
at SS (release 1.4: +208.7), read hold +134.9 ps and the worst input hold +10.4 ps, on write data
at FF.

Each check that the release adds was seen to fail on a bad input: the result stream on six damaged
logs and on the derivative with its skew register bypassed (ten of ten results differ, and the
bench fails), the boundary check on seven damaged copies of release 1.2's abstract and DEF, the pin
check on twelve damaged inputs, the floorplan check on twenty damaged layouts, the SRAM path table
on seven damaged tables, and the probes on release 1.2's RTL and on two write mutants.

Open
====

- Mutants 12, 16, 93 and 111 survive the mutant check. Mutant 93 (``channel_write[1]`` stuck at 1)
  writes each even beat also into channel 1, where the next odd beat overwrites it, so only the
  probes' write counts see it. Mutant 111 holds ``last_read_buffer`` at 0 in the busy logic, which
  at sixteen lanes never meets a start (specification, section Event sequencing). The bench is
  locked, so they stay listed.
- The SRAM figures rest on the macro's typical-only view and the limits' 6 mW a macro, so they are
  estimates.
- ``make signoff`` now builds six releases, and this record's run 24 ran release 1.6's half on its
  own, not within one ``make signoff`` of all six.
