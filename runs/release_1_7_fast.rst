=================================================
Release 1.7: the faster speed grade at 623 ps
=================================================

Release 1.7 is release 1.2's sixteen-lane block laid out again from its RTL with ``clk_core`` at
623 ps, 40 times the bunch clock, in release 1.2's die and with every pin where release 1.2 has it
(specification, section Release 1.7). Its layout holds 28 islands of spare cells for later
metal-only fixes. The RTL, the function and the result stream are release 1.2's.

Build
=====

``make fast-tree`` copies the tree to ``build/fast/tree`` and applies release 1.2's patch,
release 1.4's SRAM derate and ``derivative/fast_flow.patch``. The patch sets the period and the
crossing and reset bounds to 623 ps, lets setup repair take SLVT cells (slew, load and hold repair
may not), bars SLVT flops and clock gates but frees the LVT ICGx1, adds the spare-cell stage
between scan insertion and chain stitching, and places every pin from the committed table of
release 1.2's pins. The plan was reviewed before any flow run (design review, rows N1 to N6).

Synthesis at 623 ps, still with RVT and LVT only, gave 58,810 cells (58,802 in the sign-off
command's size check), 5% more than release 1.2's 55,907 at 674 ps, half of them LVT against 43%.

Floorplan, spares and placement
===============================

The floorplan report gives 63.2% utilization of the core outside the keep-out (62.0% for release
1.2). The spare stage put 28 islands of 38 cells, 1,064 in all, on a grid of six columns and four
heights in the lane band, less the point in the keep-out, and one in each pair's channel and in the
east strip. Its farthest row site is 25.0 um from an island along the wires, at the keep-out's
west corner.

.. image:: fast_spares.png
   :width: 480
   :alt: Spare-cell islands of release 1.7

Placement met setup at SS by +20.2 ps with ideal clocks and placement parasitics, with 5.3% of the
cells SLVT (3,254 of 61,434). Every stage then kept setup and hold:

=============================================  ==============  ==============  =========
stage (flow's own timing, SS setup, FF hold)   setup           hold            SLVT
=============================================  ==============  ==============  =========
placement, ideal clocks                        +20.2 ps        +29.9 ps        5.3%
clock tree, placement parasitics               +17.0 ps        +9.9 ps
global route                                   +8.0 ps         +10.1 ps
detailed route, extracted                      +3.8 ps         +7.7 ps
post-route repair (nothing to repair)          +2.9 ps         +7.4 ps         10.5%
=============================================  ==============  ==============  =========

Setup repair took 426 of the 571 clock gates to LVT on its own, so the step that moves a late
gate to LVT (row N1) found none left to move. The router left no violation, and the post-route
repair found nothing under its margins, so the final layout is the routed one. On four threads
placement took about a minute, the clock tree and routing two more, and the GDS and views 19.

One attempt failed before this run. The first placement stopped at once, because the calling
make's exported ``VT_FLAVORS`` (RVT and LVT) overrode the copy's: the floorplan took release 1.2's
pin regions instead of the table, and ``flow/slvt.tcl`` stopped the placement when it found no
SLVT cell to allow. The copy's Makefile now overrides the flavors, and the flow ran again from the
floorplan. After that every stage converged on its first run. The final DEF (sha256 4ec8a584…)
came out the same in the clean clone of a CI trial at commit 448368e.

.. image:: fast_vt.png
   :width: 480
   :alt: Cells of release 1.7 by threshold flavor: RVT blue, LVT cyan, SLVT yellow

.. image:: fast_layout.png
   :width: 480
   :alt: Routed layout of release 1.7

Sign-off
========

Run 26 is ``make fast-signoff`` at commit 1a7fa40:

::

    SIGNOFF PASS noise_cut_met_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 3202 s
            note: survivor 12 (all): ... region_statistics.sv:270: '~sum_last' stuck at 1 ...
            note: survivor 15 (all): ... noise_cut_met.sv:129: drain_count[2] stuck at 1 ...
            note: survivor 18 (all): ... event_sequencer.sv:174: u_sequencer.in_flight stuck at 0
            note: survivor 93 (control): ... tower_input.sv:127: u_input.channel_write[2] stuck at 1
    figures: synth_cells=58802 cell_area_um2=10144 wire_length_um=2.8568e+05 power_mw=83.3
             period_ns=0.623 setup_slack_ns=0.004382 hold_slack_ns=0.004876

Run 27 is the release run on the same files:

::

    signoff run signoff/noise_cut_met_fast.toml --release --out build/signoff/fast_release -j 4
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS noise_cut_met_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 59 minutes beside the hand-off and a CI trial.

================================  ==========================  ==========================
figure                            release 1.4 (674 ps)        release 1.7 (623 ps)
================================  ==========================  ==========================
synthesized cells                 55,907                      58,802
placed cells                      63,588                      65,851
SLVT share                        0%                          10.5% (6,930 cells)
cell area                         9,936.9 um²                 10,143.7 um²
utilization at the floorplan      62.0%                       63.2%
setup at SS (shift)               +11.1 ps (+449.8)           +4.4 ps (+423.3)
hold at FF (TT, SS)               +6.8 ps (+11.7, +17.0)      +4.9 ps (+15.2, +22.1)
full load at TT, our method       20.06 mW                    21.80 mW
partial load, share of full       9.30 mW, 46.35%             10.16 mW, 46.63%
idle, share of full               0.33 mW, 1.63%              0.40 mW, 1.85%
leakage at TT, our method         0.042 mW (0.2%)             0.105 mW (0.5%)
power check, all (SRAMs)          77.01 mW (57.11)            83.30 mW (61.68)
static IR drop, VDD and VSS       2.25%, 1.67%                2.50%, 1.74%
wire length                       284,670 um                  285,683 um
router violations                 0                           0
clock latency, skew at SS         362.3 ps, 22.5 ps           304.7 ps, 24.3 ps
================================  ==========================  ==========================

Release 1.4's figures are from run 23 and its measurement (run record Release 1.5). The full load
rises by 8.7%, a little more than the clock's 8.2%, and the leakage by 0.063 mW, of which the
SLVT cells draw 0.067 mW of the 0.105. The plan expected 22 to 23 mW, 46% and 2% to 3%. The worst
IR point is again the leaf clock buffer in the second pair's channel at (63.1, 127.2) um, with the
SRAMs' 3.25 mW a macro and the faster clock, against the plan's 2.45%. Setup repair took 426 of
the clock gates to LVT, so the tree's insertion fell by 58 ps.

Measurements
============

``make fast-power-cells`` splits the 21.795 mW of full load as 5.859 mW of clock network, 8.399
mW of registers, 7.431 mW of logic and 0.105 mW of leakage (release 1.4: 5.574, 7.869, 6.573 and
0.042), the lanes taking 13.76 mW. By flavor, the 6,930 SLVT cells draw 1.32 mW, mostly
switching, and 0.067 mW of leakage, and 3,046 hold buffers 0.152 mW. The spares draw 0.0001 mW of
leakage and nothing else.

``make fast-sram-paths`` with run 26's parasitics (``runs/sram_paths_release_1_7.csv``) gives every
SRAM path a positive slack in both modes and from ``scan_en`` at SS, TT and FF. The read setup at SS
is +153.0 ps (release 1.4: +208.7), the 51 ps that the period takes away, and the worst input hold
+4.9 ps, on write data at FF (release 1.4: +8.6).

``make fast-path-groups`` (``runs/path_groups_release_1_7.txt``) lists 213 endpoints under 30 ps of
setup slack at SS, against 4,813 under 150 ps of the 674 ps layout's: the lanes (181, worst +12.3
ps), the result unit (14, +22.2), the threshold unit (4, +14.4) and a few more. The worst endpoint
of all, +3.3 ps, is a scan input in the functional mode (half a period from ``scan_in[4]`` to the
first flop of chain 4); the tower input gate of row N1 is no longer among them, as its gate is LVT.

Own checks
==========

Every own check of run 26 passed:

- the bench with its probes, twelve runs (at the bench's 674 ps, as the crossing run needs);
- the scan shift through all eight chains, 11,605 scan flops and none of the spares;
- the reset X check at L = 16, four-state and five random starts;
- the power ratios above, with 11,571 of 11,661 flops behind gates (99.2%; the 56 spare flops
  count as ungated);
- the clock report, with the eight SRAM clock pins within 13.2 ps of the registers' mean arrival;
- the view check on every port bit of both modes at SS and FF (largest pessimism 16.6 ps, APB hold
  at SS);
- the flow result, the SLVT share (10.5%) and the floorplan check (323 of 323 pins as in the
  table, 11,605 of 11,605 registers in the chains);
- the spare check: 28 islands, 1,064 spares (1.62% of 65,851 standard cells), every cell within
  23.7 um of an island along the wires, tie cells at most 16 pins;
- the pins of the final DEF and of the abstract against the table (323 pins);
- the boundary against release 1.2: the abstract's size and 323 pins in 355 shapes, the die area
  and the keep-out's five blockages are equal;
- the result stream: eleven bench runs give release 1.2's result words in the same cycles.

The spare check refused nine damaged layouts (``tests/spare_faults.sh``), and the stream
comparison six damaged copies of release 1.7's own sustained log. The SLVT share, pin, boundary and
floorplan checks are those of earlier releases, each seen to fail before.

Hand-off
========

``make fast-check-views RUN=run26`` at commit a50dd3b, on a clean tree, wrote the GDS, the
abstract, the four timing views with their margins, the netlist, the parasitics, both SDCs, the
power dumps and ``noise_cut_met_spares.csv``, with a manifest that names the copy's three patches.
Its view check passed. It took 25 minutes beside the release run.

Open
====

- Mutants 12, 15, 18 and 93 survive the mutant check. Mutant 18 holds ``in_flight`` of the
  sequencer at 0, which no release's draw had picked before; the others survive in release 1.2
  too. The bench is locked, so they stay listed.
- The crossing run, and with it the write-1-to-clear replay, runs at 674 ps: the locked bench
  refuses any other period for it. Our own bench and stream runs keep 674 ps as well.
- Setup closes with 4.4 ps at SS and hold with 4.9 ps at FF, thinner than release 1.4's, since the
  flow's margins were kept and the first run met every target.
- The SRAM figures rest on the macro's typical-only view and the limits' 3.25 mW a macro, so they
  are estimates.
- ``make signoff`` now builds seven releases, and release 1.7's half ran on its own (run 26), not
  within one ``make signoff`` of all seven.
