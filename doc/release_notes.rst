=================================
Noise-cut MET unit: release notes
=================================

Release 1.1
===========

Release 1.1 changes the hand-off of ``noise_cut_met`` and nothing of the block itself. The RTL,
the constraints' budgets and the layout are those of release 1.0, and run 11 rebuilt the layout
byte for byte from a clean checkout.

What changed
------------

- **Timing views that never read a port better than the layout.** Release 1.0's Liberty views
  read the tower inputs 31.5 ps better at SS than flat timing of the routed layout, and the tower
  hold 16.2 ps better at FF. An integrator closing the west-edge deserializer against them could
  spend margin that the block does not have. The cause was not a missing derate, as the release
  1.0 notes said, since the model writer applies the session's derates. It is the reference
  register of the port budgets: flat timing, as the sign-off command does it, launches an input
  from that register's late arrival for setup and its early arrival for hold, with 5% OCV on its
  clock path, 29.3 ps on either side of the mean at SS, while a view timed at the top sees the
  mean. Each view now takes margins port bit by port bit, from flat timing of the routed layout,
  wherever it read a bit better (integration notes, section Timing views and their check).
- **Views of both modes at both corners.** The functional and the scan shift mode each have an SS
  and an FF view. The shift views leave ``scan_en`` free, so it has setup and hold arcs against
  both clocks, and time the scan ports and both clocks at the shift period. The manifest lists
  each view with its corner and mode, and the margins report of each view is handed off with it.
- **A one-sided view check.** ``make check-views`` times every view in its own mode against flat
  timing, port bit by port bit, and fails where a view reads a bit better by more than 2 ps of
  noise, or a group worse than its stated pessimism. The check's 55 ps tolerance either way is
  gone. It was seen to fail on the views without margins, as release 1.0 wrote them, on one view
  with one margin taken out, and on one view made 40 ps too pessimistic on one bit.
- **The outline as committed figures.** Release 1.0 computed its outline from the synthesized area
  each time the floorplan ran. The released outline of this configuration (die and core, rows,
  macro places and orientations, pin regions and keep-out) now stands in
  ``flow/outlines/noise_cut_met_lanes16_R_L.tcl``, and the floorplan check holds the layout to it.
  Only a configuration without such a file derives its outline from 62% utilization at 1.5:1.

View against flat timing
------------------------

From the view check of run 11, in ps. Slack is the worst of each port group, and optimism and
pessimism are the largest amounts by which any bit of the group reads better or worse in the
view than in flat timing. Hold checks read the same in both modes.

=======  ======  =====  ======  =======  =======  =========  ==========
group    check   mode   corner  flat     view     optimism   pessimism
=======  ======  =====  ======  =======  =======  =========  ==========
tower    setup   func   SS      32.1     32.4     +0.4       0.0
tower    hold    func   SS      55.8     56.1     +0.4       0.0
tower    setup   func   FF      195.7    195.5    0.0        0.1
tower    hold    func   FF      22.6     22.5     0.0        0.1
tower    setup   shift  SS      7628.1   7628.4   +0.4       0.0
tower    setup   shift  FF      7791.7   7791.5   0.0        0.1
result   setup   func   SS      121.1    119.6    -1.5       2.8
result   hold    func   SS      126.6    120.9    -4.1       5.7
result   setup   func   FF      218.1    217.7    -0.4       1.5
result   hold    func   FF      58.7     56.7     -1.1       2.0
result   setup   shift  SS      7787.1   7785.6   -1.5       2.8
result   setup   shift  FF      7884.1   7883.7   -0.4       1.5
APB      setup   func   SS      459.8    459.7    0.0        0.1
APB      hold    func   SS      29.2     29.1     0.0        16.6
APB      setup   func   FF      730.8    730.7    0.0        0.1
APB      hold    func   FF      11.6     11.5     0.0        6.5
APB      setup   shift  SS      5459.8   5459.7   0.0        0.1
APB      setup   shift  FF      5730.8   5730.7   0.0        0.1
scan     setup   func   SS      58.6     59.0     +0.4       3.9
scan     hold    func   SS      52.0     51.9     +0.4       6.0
scan     setup   func   FF      192.8    192.7    0.0        1.8
scan     hold    func   FF      14.9     14.8     0.0        2.5
scan     setup   shift  SS      7721.6   7722.0   +0.4       3.9
scan     setup   shift  FF      7855.8   7855.7   0.0        1.8
scan_en  setup   shift  SS      7402.2   7402.5   +0.3       0.0
scan_en  hold    shift  SS      28.7     28.6     -0.1       0.1
scan_en  setup   shift  FF      7670.6   7670.5   0.0        0.0
scan_en  hold    shift  FF      14.3     14.2     0.0        0.0
=======  ======  =====  ======  =======  =======  =========  ==========

No bit reads better in a view than in flat timing by more than 0.4 ps, which is the difference
between the reference registers that the two timers pick. The largest pessimism of any bit is
16.6 ps (APB hold at SS, on read data bits with 145 ps of slack or more), inside the 34 ps aimed
at. The margins reach 32.2 ps (tower hold at SS); the integration notes list them by group.

Runs and verdicts
-----------------

Every run below was made from a fresh clone of the landed main with an empty build folder, at
pinned thread counts. ``make handoff``, ``make check-views`` and the release run of the sign-off
command ran on run 11's build after the clone was brought to commit dd6be57, which adds only the
run's records, so its tree was clean.

=====================================================  ===========  ===========================================
run                                                    commit       verdict
=====================================================  ===========  ===========================================
``make signoff`` (run 11), the whole sign-off command  fb1e9d7      SIGNOFF PASS, 28 checks passed, and every
and every own check                                                 own check passed (83.8 minutes)
``make handoff``                                       dd6be57      the four views with their margin reports,
                                                                    the other views, the power activity and
                                                                    reports, and the manifest (25 files)
``make check-views``                                   dd6be57      pass, no bit better than flat timing by
                                                                    more than 0.4 ps (12.2 minutes)
``signoff run signoff/noise_cut_met.toml --release``   dd6be57      SIGNOFF PASS, 29 checks passed, with every
                                                                    figure as recorded (52.7 minutes)
=====================================================  ===========  ===========================================

Run 11 rebuilt the layout of runs 8 to 10 byte for byte (``final.def``), with the outline read
from the committed figures, and the sign-off command wrote the same figures to
``runs/signoff.csv``. The block's targets and figures are therefore those of release 1.0 below.
Run 10, at commit 16eeacb, had also passed, but its views carried negative output transitions
and were not released (run record Release 1.1 views).

Still open
----------

- Three mutants survive in the sign-off command's mutant check, because only a clock edge or a
  macro write shows them. Our own probe runs catch all three (``make bench-probes-fault``).
- The margins hold at the drivers, loads and slews of the block's own budgets. A chip that drives
  a port with a much slower edge reads the view's tables elsewhere, where the margin is the same
  amount but the flat path was not timed.
- The view check does not time the reset pins, and does not read the SDC files.
- At L = 8 the outline rule gives a core too narrow for the macro row, so that configuration has
  no floorplan.
- Every figure that passes through the SRAM is an estimate. The DRC deck ran on a sample of
  windows, and the kit has no LVS deck.
- The rtl check rests 1,338 of 35,515 compare points on 20,000 random cycles.
- The sign-off bench runs at L = 16. L = 8 is covered by ``make bench-lanes8`` on RTL only.

Release 1.0
===========

Release 1.0 of ``noise_cut_met`` is the block that chip integration places six times in the
Level-1 global calorimeter trigger ASIC. It computes the missing transverse energy of one event
every 666 cycles of ``clk_core`` (674 ps), with 16 projection lanes and eight 256x64 SRAMs, as one
flat ASAP7 level of 187.272 x 128.520 um. Its function, ports and registers are in the
specification and the interface document, and placing, supplying, clocking and testing a copy in
the integration notes.

Runs and verdicts
-----------------

Every figure below comes from run 9, ``make signoff`` from a clean checkout of commit c1d7816
with an empty build folder. ``make handoff`` and the release run of the sign-off command then ran
on the same build, after the checkout was brought to commit 5cda01a, which adds only the run's
records, so its tree was clean. Later commits change documents and add three doctored inputs to
the power measurement's fault run.

=====================================================  ===========================================
run                                                    verdict
=====================================================  ===========================================
``make signoff`` (run 9), the whole sign-off command   SIGNOFF PASS, 28 checks passed, and every
and every own check                                    own check passed (54.6 minutes)
``make handoff``                                       every view, the power activity and reports,
                                                       and the manifest
``signoff run signoff/noise_cut_met.toml --release``   SIGNOFF PASS, 29 checks passed, with every
                                                       figure as recorded (41.3 minutes)
=====================================================  ===========================================

Run 9 rebuilt the layout of run 8 byte for byte (``final.def``), so the records of run 8 describe
the same layout (run records Datapath clock gate and Sign-off from a clean checkout).

Targets
-------

==========================================  ================================  ==============================
target                                      limit                             measured (run 9)
==========================================  ================================  ==============================
setup at SS 0.63 V 100 C, 5% OCV, 674 ps    slack at least 0                  +11.1 ps (func), +450.0 ps (shift)
hold at FF, and at SS and TT                slack at least 0                  +7.4 ps (func and shift)
SLVT cells                                  at most 35%                       0%
static IR drop, each rail                   at most 3%                        2.25% (VDD), 1.67% (VSS)
idle standard-cell power                    at most 15% of full load          1.61% (0.323 of 20.051 mW)
partial-load standard-cell power            at most 50% of full load          46.33% (9.289 of 20.051 mW)
flops behind clock gates                    at least 92%                      99.72% (11,564 of 11,597)
last beat to result                         at most 304 cycles at L = 16      296 cycles
results per 666-cycle slot                  at least 1.0                      1.0
synthesized cells                           at most 112,282                   56,106
die area                                    at most 24,070 um²                24,068 um²
mutants caught                              26 of 30, 14 of 20 in control     28 of 30, 19 of 20
line and branch coverage                    at least 90% each                 99.1%, 98.2%
==========================================  ================================  ==============================

The power figures are at the typical corner on the extracted routed layout, from the testbench's
sustained, partial and idle runs, and the activity behind them is described in the power
measurement document.

Views delivered
---------------

``make handoff`` writes these into ``build/noise_cut_met/handoff/``, with ``manifest.toml``
giving each file's corner, mode, source, hash, the commit and the run:

- ``noise_cut_met.gds`` (SRAMs as black boxes, by name) and the abstract ``noise_cut_met.lef``
- ``noise_cut_met_ss.lib`` and ``noise_cut_met_ff.lib``, each written with only its own corner
  loaded
- the routed netlist ``noise_cut_met.v`` and ``noise_cut_met_ss.spef``, ``noise_cut_met_ff.spef``
- ``noise_cut_met_func.sdc`` and ``noise_cut_met_shift.sdc``
- ``power/``: for the sustained, partial and idle runs, the activity of the steady-state window
  (compressed VCD), the power report and a summary, and the ratios

``make check-views`` reads them as the chip will, and its port slack from the Liberty views
lies within 55 ps of flat timing of the routed layout at both corners (integration notes, section
Timing views and their check).

Open and estimated
------------------

- Every figure that passes through the SRAM is an estimate, because the macro has a typical
  timing view only (used with a 10% derate) and Liberty power only.
- The Liberty views carry no OCV derate, so they show the tower inputs up to 31.5 ps better at SS
  than flat timing does. The chip must not spend that margin.
- Two mutants of the sign-off command's draw and one control mutant survive there (an
  accumulate gate held open, a drain counter bit, channel 2's write enable). Only a clock edge
  or a macro write shows them, which the sign-off bench may not probe, so our own probe runs
  catch them instead (``make bench-probes-fault``).
- The rtl check rests 1,338 of 35,515 compare points on 20,000 random cycles.
- The DRC deck ran on a sample of windows. The kit has no LVS deck, so the GDS's metal was traced
  to the cells' pins.
- The sign-off bench runs at L = 16. L = 8 is covered by ``make bench-lanes8`` on RTL only.
- The view check does not time the shift mode.
