=================================================================
Releases 1.3.2, 1.6.1 and 1.8.1: configuration after a core reset
=================================================================

In releases 1.1 to 1.8 the configuration crossing's pclk sender kept running through a core reset.
A round that it had started before a write of CONTROL or K_FACTOR made during the reset, or that
it started while the core was still in reset, was waiting when the core came out, and the core took
that older word and became ready with it. The write followed one round later, so a start 20 to
about 80 ns after the reset ran with the old K, or was accepted after CONTROL = 0 had been written.
The interface document asks that such a write reach the core with its first round after the reset.

Releases 1.3.2, 1.6.1 and 1.8.1 hold the sender idle while the pclk side's copy of the core reset is
high (specification, section Configuration after a core reset). This record gives their builds and
sign-off runs, and the floorplan check that now runs on every laid-out release.

Bench
=====

The resets run of each release's bench adds two sweeps after its earlier trials
(``crossing_fix/bench_sram128.patch``, ``bench_lanes8.patch`` and ``bench_metal.patch``). Each
trial writes CONTROL = 1 and K1, lets it settle, pulls ``core_reset_n`` low for 60 ns starting 2 ns
after a pclk edge, completes a K_FACTOR write of K2 18 ns into the reset, and starts a 512-beat
event 20, 30, 40, 50 or 60 ns after the rise. Fourteen trials step the reset by one more pclk
period each, over seven phases of the configuration rounds. The event is event 0 of the kchange
case, whose result differs between K2 = 32 and K1 = 64. The bench reads EVENT_COUNT during the
event to learn whether the core took the start, and a taken start must give K2's result. One more
start, 160 ns after the rise and past the 150 ns ready bound, must be taken. The second sweep writes
CONTROL = 0 in the reset instead, over seven trials, and every start must be ignored.

On the RTL without the fix the run fails in all three copies, for example:

::

    BENCH ERROR at 65983.100 ns (core cycle 97898): start 40 ns after a core reset did not use K = 32, written in the reset
    BENCH ERROR at 86460.720 ns (core cycle 128280): start 20 ns after a core reset taken, CONTROL = 0 written in the reset

With the fix 11 of the 14 K2 starts are taken, each with K2's result, the three at 20 ns are
ignored, and all seven starts after CONTROL = 0 are ignored. Only four or five of the fourteen
phases fell in the failing window on the RTL without the fix, because the bench cannot see the
rounds; the sweep's catch rests on its spread of phases. The resets run now takes about 25 s in
the simulator. Before the bench patch, the fixed RTL gave the same result streams as release 1.2
in the resets, crossing and apb runs (35, 5 and 32 results, word and cycle), and the gate run read
``core_ready`` 75.3 ns after the rise in both.

Builds
======

``crossing_fix/sender_reset.patch`` adds ``sender_idle``, the OR of the pclk reset and the pclk copy
of the core reset, to the sender of ``rtl/config_crossing.sv``, and connects the copy in
``rtl/apb_registers.sv``. It follows the derivative's patches in the copies of releases 1.3.2 and
1.6.1, and ``sender_reset_metal.patch`` makes the same change to release 1.8's RTL.

- **Release 1.6.1** is a new run of the four-SRAM flow (``make sram128-final``), with the pins of
  the committed table. Synthesis gave 55,786 cells (55,782 in the size check), and the flow reached
  +15.2 ps of setup and +8.8 ps of hold with no router violations.
- **Release 1.3.2.** A first run of the eight-lane flow closed timing but moved 291 of the 323 pins,
  because the derivative placed its pins by region and the placer's choice followed the changed
  netlist. Its sign-off run was stopped. Release 1.3.1's final DEF, rebuilt at commit 40a1b20 (sha256
  b3b91eee… as in run 13), gave a pin table (``flow/outlines/noise_cut_met_lanes8_pins.csv``,
  ``make lanes8-pin-table``), and ``derivative/lanes8_pins.patch`` places the derivative's pins from
  it and holds the floorplan check and its damaged layouts to it, as release 1.6's flow does. The
  table check refuses the first layout (291 shapes missing, 291 extra). The second run reached
  +14.7 ps of setup and +9.8 ps of hold in the flow's timing, with every pin as in the table.
- **Release 1.8.1** is release 1.8's metal-only ECO on release 1.7's final database with five more
  rows in ``metal_eco/connections.csv``: ``spare_c3_and2_1`` ANDs ``net3235`` (the inverted pclk
  reset) with the QN of the pclk copy of the core reset and drives the sender's request input
  (``_092365_/B``) and the holding register's clock-gate enable (``_079579_/C``). Release 1.7's
  layout, rebuilt from the committed files, came out byte for byte (sha256 4ec8a584…). The stage
  gives:

::

    cells 278176, all with the start's master, place and orientation
    nets changed 104: 47 new, 57 with new pins, 0 rerouted with their pins unchanged, 0 removed
    layers changed M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    layers unchanged V0 V7 M8 V8 M9 V9 Pad
    router violations 0

47 spares are used and 1,017 left. Our equivalence run proves the layout equal to the patched RTL
in 26 s.

Floorplan check
===============

``scripts/check_floorplan.tcl`` ran on the final layouts of releases 1.1, 1.3, 1.6 and 1.7 and,
within ``make signoff``, of releases 1.2, 1.4 and 1.5, but on release 1.8's in neither CI nor
``make signoff``. The target ``floorplan-final`` runs it on a final database as it stands, and CI
now runs it on releases 1.2, 1.4, 1.5 and 1.8.1 as well, and the sign-off half of release 1.8.1
too. On release 1.8.1's layout it passes every target, with 0 shapes on M1 to M4 in the keep-out of
1,041,056 signal shapes, 323 pins as in the table and the eight chains as in release 1.7.

Sign-off
========

Run 30 is ``make metal-eco-signoff`` at commit 11e1d83 (release 1.8.1), run 31 ``make
sram128-signoff`` at 11e1d83 (release 1.6.1) and run 32 ``make lanes8-signoff`` at 62c6173
(release 1.3.2). Runs 30 and 31 ran side by side, and run 32 overlapped both, so they took 77, 67
and 47 minutes with our own checks. Each ends in SIGNOFF PASS:

::

    run 30  SIGNOFF PASS noise_cut_met_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
            frozen: base_layers, pins, outline, V0, V7, M8, V8, M9, V9, Pad 0 changes; nets_rerouted 104
            goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
    run 31  SIGNOFF PASS noise_cut_met_sram128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    run 32  SIGNOFF PASS noise_cut_met_lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ======================  ======================  ======================
figure                          release 1.3.2 (run 32)  release 1.6.1 (run 31)  release 1.8.1 (run 30)
==============================  ======================  ======================  ======================
setup at SS (shift)             +19.3 ps (+450.9)       +20.0 ps (+382.8)       +2.7 ps (+423.2)
hold at FF (TT, SS)             +9.4 ps (+16.3, +22.7)  +8.8 ps (+13.5, +18.0)  +4.9 ps (+15.2, +22.1)
before the fix (run)            +15.9, +8.6 (23)        +22.9, +8.8 (24)        +2.7, +4.9 (28)
synthesized cells               34,179                  55,782                  58,146
cell area                       6,371 um²               9,948 um²               10,144 um²
wire length                     208,321 um              301,260 um              286,816 um
static IR drop, VDD and VSS     1.68%, 2.33%            1.58%, 1.14%            2.50%, 1.74%
power check, all (SRAMs)        76.36 mW (57.20)        60.63 mW (40.58)        83.30 mW (61.68)
full load at TT, our method     19.342 mW               20.231 mW               21.797 mW
partial, idle (share of full)   47.88%, 2.03%           46.68%, 2.09%           46.63%, 1.85%
flops behind clock gates        99.57%                  99.71%                  99.29%
clock mean at SS, skew, ports   329.1, 16.2, 7.6 ps     346.3, 19.8, 11.8 ps    304.7, 24.3, 12.3 ps
last beat to result             550 (bound 560)         296 (bound 304)         296 (bound 304)
mutants, all and control        29/30, 17/20            28/30, 18/20            27/30, 19/20
mutant survivors                12, 93, 94, 111         12, 16, 93, 111         11, 15, 18, 93
line and branch coverage        99.1%, 98.3%            99.1%, 98.2%            99.1%, 98.2%
==============================  ======================  ======================  ======================

The worst setup path of release 1.3.2 is a lane total into its group's partial sum, of release
1.6.1 a lane's ET register into its multiplier, and of release 1.8.1 release 1.7's scan input in
the functional mode. The survivors are those of releases 1.3.1, 1.6 and 1.8. The sender's new
logic is on pclk and far from any limit.

Own checks, all passing in the three runs: the bench with its probes (twelve runs, the resets run
with the new trials), scan shift through every chain, the reset X check, the power ratios, the
clock report, the view check (largest pessimism 17.5, 18.9 and 16.7 ps, the largest optimism
1.5 ps, on release 1.8.1's scan inputs at SS in the functional mode, inside the check's 2 ps of
noise), the SLVT share and the floorplan check. Release 1.3.2 adds its final DEF and abstract
against release 1.3.1's pin table (323 pins). Release 1.6.1 adds its pins against the table, its
boundary against release 1.2's abstract and DEF (size, 323 pins in 355 shapes, die area, 5
blockages) and its result stream against release 1.2's in ten runs, word for word and cycle for
cycle. Release 1.8.1 adds the spares against the ECO's table (47 used, each on its nets, 1,017 free
still tied), pins and boundary against release 1.7's, and the result stream with ``cut_bypass`` at
0 against release 1.7's in seven runs. ``make metal-eco-clock-leaves`` gives release 1.8's figures
again, since no clock net changed.

Release runs and hand-offs
==========================

Runs 33 to 35 are the release runs on the same files, ``signoff run ... --release -j 4`` for
releases 1.8.1, 1.6.1 and 1.3.2, the first two side by side:

::

    run 33  PASS  record  21 of 21 items passed    SIGNOFF PASS noise_cut_met_metal_eco: 30 passed
    run 34  PASS  record  21 of 21 items passed    SIGNOFF PASS noise_cut_met_sram128: 29 passed
    run 35  PASS  record  21 of 21 items passed    SIGNOFF PASS noise_cut_met_lanes8: 29 passed

They took 47, 47 and 30 minutes. At commit 8a39a7d, on a clean tree, ``make
metal-eco-check-views RUN=run30``, ``make sram128-check-views RUN=run31`` and ``make
lanes8-check-views RUN=run32`` wrote the three hand-offs with their manifests (the copies' patches,
and for release 1.8.1 release 1.7's final database and the connection table), and each view check
passed, with the same largest pessimism as in the sign-off runs.

CI
==

A trial of ``.ci/run`` from a clean clone of commit 62c6173, with an empty HOME, passed in 38.3
minutes, beside the own checks of runs 30 to 32 for its first half. It rebuilt the final DEFs of
releases 1.3.2 (sha256 61348943…), 1.6.1 (494db69e…), 1.7 (4ec8a584…) and 1.8.1 (a62e0416…) byte
for byte, and its floorplan check passed on the final layouts of releases 1.1, 1.2, 1.3.2, 1.4,
1.5, 1.6.1, 1.7 and 1.8.1. A second trial, from a clean clone of commit 750879c after the release
runs and hand-offs, passed in 36.5 minutes with the same four DEFs; the later commits change
documents and run records only.

Open
====

- The bench's trials rely on a sweep of seven reset phases, since the bench cannot see the
  configuration rounds. Four or five of the fourteen K trials fell in the failing window on the RTL
  without the fix.
- The runs of the three releases were separate, not one ``make signoff`` of all eight.
- Release 1.8.1 keeps release 1.8's open points: the new flops out of scan, the crossing sweep of
  ``cut_bypass`` at 674 ps only, and margins of +2.7 ps setup and +4.9 ps hold.
