=====================================
Noise-cut MET unit: release notes 1.0
=====================================

Release 1.0 of ``noise_cut_met`` is the block that chip integration places six times in the
Level-1 global calorimeter trigger ASIC. It computes the missing transverse energy of one event
every 666 cycles of ``clk_core`` (674 ps), with 16 projection lanes and eight 256x64 SRAMs, as one
flat ASAP7 level of 187.272 x 128.520 um. Its function, ports and registers are in the
specification and the interface document, and placing, supplying, clocking and testing a copy in
the integration notes.

Runs and verdicts
=================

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
=======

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
===============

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
==================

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
