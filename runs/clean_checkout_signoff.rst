==============================
Sign-off from a clean checkout
==============================

Run 9 is ``make signoff`` as one command, from a fresh clone of commit c1d7816 with an empty
build folder, at the pinned thread counts (eight threads for each layout stage, four jobs for the
sign-off command) and with the figures recorded in ``runs/signoff.csv``. It rebuilt synthesis,
floorplan, placement, clock tree, routing, the new ECO stage, the GDS and the views, then ran the
sign-off command and every own check. The RTL is the frozen RTL of run 8.

Verdict
=======

The run took 54.6 minutes of wall time and its largest process took 7.1 GB of memory. Its last sign-off line::

    SIGNOFF PASS noise_cut_met: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: the bench with its probes at 16 and 8 lanes, the scan shift through the
eight chains, the four-state reset check, the power ratios, the clock report at each corner and
mode, the view check, the flow's slack and router counts, the SLVT share, and the floorplan and
scan targets.

The rebuilt ``synth.v`` and ``final.def`` are byte for byte those of run 8, so the layout is run
8's. The ECO stage found nothing to repair (its report)::

    func  slow  setup WNS      7.4 ps  TNS        0.0 ps   hold WNS     22.9 ps  TNS        0.0 ps
    func  fast  setup WNS    192.4 ps  TNS        0.0 ps   hold WNS      6.8 ps  TNS        0.0 ps
    Nothing to repair: every scene meets both margins, no limit is exceeded and no change was
    given. No cell was changed and nothing was routed again, so the final layout is the routed one.

Lines of the own checks in the same run::

    bench L = 16, gate: pass (4 s)
    bench L = 8, overrun: pass (3 s)
    chain 3: length 1622 (expected 1622), inversion 0 (expected 0), 401 bits checked, 0 wrong, 0 unknown
    xcheck random start, seed 5: pass
    partial_ratio_pct 46.33 (limit 50)
    idle_ratio_pct 1.61 (limit 15)
    SS  func   clk_core  registers  11349    368.6    390.3    401.4     32.9   239     17.4     33.7
    check_views: flat FF: tower {setup 195.7 hold 22.6} result {setup 218.1 hold 58.7} apb {setup 730.8 hold 11.6} scan {setup 192.8 hold 14.9}
    check_views: model FF: tower {setup 212.0 hold 38.8} result {setup 217.7 hold 56.7} apb {setup 739.7 hold 21.5} scan {setup 209.2 hold 24.8}
    standard cells 63472 (L 29068, R 34404), SLVT 0.0 % (limit 35.0 %)
    check_floorplan: PASS

The sign-off command wrote the same 19 figures to ``runs/signoff.csv`` as run 8 did, so the file
is unchanged.

What failed on the way
======================

The first ``--only lock,design,bench`` run after the new bench checks went in failed the design
check::

    fail bench/inside: 2 places where the bench reaches inside the design:
        tb/noise_cut_met_probes.sv:117 bind fakeram_256x64, tb/noise_cut_met_probes.sv:118 bind ICGx1_ASAP7_75t_R

The probes count macro writes and clock-gate edges, which is the only way to see three of run 8's
surviving mutants (an accumulate gate held open, a drain counter that never empties, and channel
2's write enable stuck at 1). The sign-off bench must not reach inside the design, so the probes
now compile only with ``BENCH_PROBES``, into our own ``make bench-probes`` and ``make
bench-lanes8`` runs, and ``make bench-probes-fault`` shows that they refuse those three faults.
The sign-off command's mutant check therefore still counts them as survivors. A trial of ``make
signoff`` from a clean clone of the commit before that change (942648c) passed in 53.6 minutes and
found nothing else.

Before and after
================

==============================  ================  ================  ======================
figure                          run 8             run 9             limit
==============================  ================  ================  ======================
setup slack, func SS            +11.1 ps          +11.1 ps          at least 0
hold slack, func FF             +7.4 ps           +7.4 ps           at least 0
setup slack, shift SS           +450.0 ps         +450.0 ps         at least 0
hold slack, shift FF            +7.4 ps           +7.4 ps           at least 0
static IR drop                  2.25%             2.25%             at most 3%
idle power / full load          1.61%             1.61%             at most 15%
partial power / full load       46.33%            46.33%            at most 50%
full-load standard cells        20.05 mW          20.05 mW
mutants caught                  27 of 30          28 of 30          26 of 30
control mutants caught          19 of 20          19 of 20          14 of 20
lines / branches covered        99.1% / 98.2%     99.1% / 98.2%     90% each
bench runs                      9                 12                at most 12
synthesized cells               56,106            56,106            at most 112,282
die area                        24,068 um²        24,068 um²        at most 24,070 um²
==============================  ================  ================  ======================

The mutant draw is run 8's. The configuration acknowledge synchronizer's mutant is now caught by
``+test=crossing``, which times the CONTROL delay at the ports. The accumulate gate, drain counter
and channel 2 write enable mutants still survive in the sign-off command's check, because only
the probes see them. The bench grew by the gate, crossing and overrun runs.

Not checked
===========

The DRC deck ran on a sample of windows, and every SRAM figure rests on its typical-only view.
The sign-off bench runs at 16 lanes only. The view check does not time the shift mode.
