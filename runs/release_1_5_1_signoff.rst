=======================================================
Release 1.5.1: one make signoff of five releases
=======================================================

Run 23 is ``make signoff`` from a clean clone of commit 3cf15ae, with an empty build folder. It
built releases 1.1, 1.2, 1.3.1, 1.4.1 and 1.5 from the committed files, ran the sign-off command on
each and then our own checks, in one run that took 245 minutes, from 05:33 to 09:38. Nothing was split.

Halves
======

The halves started as the Makefile orders them: the eight-lane derivative at once, releases 1.1
and 1.2 side by side once release 1.1's layout existed, release 1.4 once the derivative's half had
ended, and release 1.5 once releases 1.2 and 1.4 had ended. At most three sign-off runs shared
the memory, and the machine's used memory, with other work beside the run, peaked at 34 GB.

=========  ============================================================  ==========  ==========
release    verdict of the sign-off command                               own checks  ended
=========  ============================================================  ==========  ==========
1.1        SIGNOFF PASS noise_cut_met: 28 passed                         all pass    07:07
1.2        SIGNOFF PASS noise_cut_met_eco: 29 passed                     all pass    07:13
1.3.1      SIGNOFF PASS noise_cut_met_lanes8: 28 passed                  all pass    06:49
1.4.1      SIGNOFF PASS noise_cut_met_timing_eco: 29 passed              all pass    08:10
1.5        SIGNOFF OPEN noise_cut_met_power_eco: 28 passed; open: goals  all pass    09:38
=========  ============================================================  ==========  ==========

Release 1.1's ``final.def`` came out byte for byte as in runs 9 to 17 (sha256 1e437ee7…), and
release 1.5's as in run 21 (20dfd918…). The other layouts followed from them as before.

Figures
=======

The 96 figures that ``runs/signoff.csv`` holds for these five releases equal the run's reports to
the file's six digits, so the sign-off command's ``--record`` left the file as it was. The README's
figures of releases 1.1, 1.3.1 and 1.5 were compared with the run's reports and own check logs:
slack, IR drop on each rail, the power ratios, gated flops, latency, cells, areas, mutants and
coverage. They are equal. Release 1.5's IR drop gave only VDD and now gives both rails (2.25% and
1.66%), and the README's shorter table now gives release 1.1's full-load power as well (20.05 mW).

Release 1.6 came after this commit. Its half ran on its own as run 24 (run record Release 1.6),
so ``make signoff`` with all six halves has not run in one go.

Release 1.5's post-route check
==============================

The stage's check after routing had not been seen to fail. A seventh case of
``tests/power_eco_faults.sh`` gives it a start whose extraction is scaled to 85%, on release 1.4's
final files. The start meets the stage's margins by 9.7 ps of setup at SS and 3.6 ps of hold at FF
in that extraction. The data class keeps 14,533 cells at RVT and the flop class 324 flops at
SDFHx1, both down to 2.0 ps of setup in the false extraction, 1,209 nets are routed again without
a violation, and the stage's own extraction after routing gives -33.3 ps of setup at SS (TNS
-1,006.6 ps):

::

    Error: power_eco.tcl, 568 power eco: after routing, func slow has -33.3 ps of setup and 26.4 ps of hold

The whole fault script, with its six earlier cases, passed in 13 minutes 13 seconds on four
threads. With a scale of 40% or 70% the start missed the stage's margins (in the func slow and
func fast scenes), and the stage stopped before any change. A run of the data class alone stopped at extraction with 27,663 open nets (RCX-0577):
the wires at the swapped cells were not kept, and the stage routes in detail only when a drive
changed. Release 1.5's run changed drives, its router left no violation and the sign-off
command's routing and lvs checks passed, so its layout is not affected, but a stage run of Vt swaps
alone would fail. This is listed as open.
