=================================
Noise-cut MET unit: release notes
=================================

Releases 1.3.2, 1.6.1 and 1.8.1
===============================

These releases mend the configuration crossing in the three releases that are handed over for
use. In earlier releases the pclk sender kept running through a core reset, so the core could come
out of the reset with a word loaded before a write of CONTROL or K_FACTOR made during it, take a
start with that word, and get the write one round later. The sender is now held idle while the pclk
side sees a core reset, and the first round after it carries CONTROL and K_FACTOR as they are then
(specification, section Configuration after a core reset). Nothing else changes: ports, register
map, IDs and the result stream with no core reset are those of releases 1.3.1, 1.6 and 1.8.
Releases 1.1, 1.2, 1.3.1, 1.4, 1.5, 1.6, 1.7 and 1.8 keep the fault. Each of the three has SIGNOFF
PASS, with every own check passing.

What changed and why
--------------------

- **RTL.** ``crossing_fix/sender_reset.patch``: the sender's idle condition ``sender_idle`` is the
  OR of the pclk reset and the pclk copy of the core reset, which clears the request and blocks a
  round start. ``sender_reset_metal.patch`` is the same change on release 1.8's RTL.
- **Bench.** The resets run adds fourteen K_FACTOR writes and seven CONTROL = 0 writes made 18 ns
  into a 60 ns core reset, with starts 20 to 60 ns after the rise at seven phases of the rounds.
  A start must be ignored or take the written word. The run fails on the RTL of releases 1.3.1,
  1.6 and 1.8 and passes with the fix.
- **Release 1.3.2** is a new run of the eight-lane flow. The derivative placed its pins by region,
  and a first run moved 291 of its 323 pins, so the derivative now places them from a table of
  release 1.3.1's pins (``derivative/lanes8_pins.patch``), and ``make lanes8-pins`` holds the final
  DEF and abstract to it.
- **Release 1.6.1** is a new run of the four-SRAM flow, with the pins of its table.
- **Release 1.8.1** is release 1.8's metal-only ECO on release 1.7's layout with one more spare,
  an AND2 in island c3 that drives the sender's two inputs from the pclk reset (five more rows of
  ``metal_eco/connections.csv``). It changes 104 nets and the same 13 masks.
- **Floorplan check.** It now runs on release 1.8.1's final layout in CI and ``make signoff``, and
  in CI on releases 1.2, 1.4 and 1.5 too (``make floorplan-final``), and passes on each.
- **Result streams.** Those of releases 1.6.1 and 1.8.1 against releases 1.2 and 1.7 leave out the
  resets run, whose bench now writes during a core reset.

Targets
-------

From run 30 (``make metal-eco-signoff`` at commit 11e1d83), run 31 (``make sram128-signoff`` at
11e1d83) and run 32 (``make lanes8-signoff`` at 62c6173), against releases 1.8, 1.6 and 1.3.1 from
runs 28, 24 and 23. Their release runs on the same files, runs 33 to 35, passed with 30, 29 and 29
checks and the record check at 21 of 21. The hand-offs at commit 8a39a7d (``make
metal-eco-check-views RUN=run30``, ``sram128-check-views RUN=run31`` and ``lanes8-check-views
RUN=run32``) passed their view checks. A trial of ``.ci/run`` from a clean clone of commit 62c6173
passed in 38.3 minutes and rebuilt the three final DEFs byte for byte.

==========================  ============  ====================  ====================  ====================
target                      limit         release 1.3.2         release 1.6.1         release 1.8.1
==========================  ============  ====================  ====================  ====================
setup slack at SS           at least 0    +19.3 ps (+15.9)      +20.0 ps (+22.9)      +2.7 ps (+2.7)
hold slack at FF            at least 0    +9.4 ps (+8.6)        +8.8 ps (+8.8)        +4.9 ps (+4.9)
static IR drop, VDD, VSS    at most 3%    1.68%, 2.33%          1.58%, 1.14%          2.50%, 1.74%
idle, share of full load    at most 15%   2.03%                 2.09%                 1.85%
partial load, share         at most 50%   47.88%                46.68%                46.63%
full load at TT             none          19.34 mW (19.06)      20.23 mW (20.33)      21.80 mW (21.80)
flops behind clock gates    at least 92%  99.6%                 99.7%                 99.3%
last beat to result         bound         550 of 560            296 of 304            296 of 304
synthesized cells           size limit    34,179                55,782                58,146
mutants, all and control    26 and 14     29 of 30, 17 of 20    28 of 30, 18 of 20    27 of 30, 19 of 20
line and branch coverage    at least 90%  99.1%, 98.3%          99.1%, 98.2%          99.1%, 98.2%
pins                        as released   release 1.3.1's       release 1.2's         release 1.7's
==========================  ============  ====================  ====================  ====================

The figures in parentheses are the release before the fix.

Open points
-----------

- The bench cannot see the configuration rounds, so its trials rely on the sweep of reset phases.
- The mutant survivors are those of releases 1.3.1 (12, 93, 94 and 111), 1.6 (12, 16, 93 and 111)
  and 1.8 (11, 15, 18 and 93).
- Release 1.8.1's setup margin stays +2.7 ps and its hold margin +4.9 ps.
- The points of release 1.8 and the earlier releases stay open as listed there.

Release 1.8
===========

Release 1.8 adds CONTROL bit 1, ``cut_bypass``, to release 1.7. An event that starts with it set
takes every region's tower threshold as 0, so every unmasked tower survives. The bit crosses to
the core with ``enable`` and K, an event takes it at its start, and the ID becomes 0x4E434D03.
It is made from release 1.7's spare cells by a metal-only ECO on release 1.7's routed layout:
every cell, its master and its place stay, and the die, pins, clock and port timing are release
1.7's. It has SIGNOFF PASS (run 28) and its release run passes (run 29), with every own check
passing.

What changed and why
--------------------

- **Plan and review.** The specification's section Release 1.8 forces the threshold after the
  threshold register, on the file's write data, which have 146 to 288 ps of setup slack at SS
  where the register's inputs have 39 ps. The patched RTL has eight new registers, each the spare
  flop that the ECO connects on the clock of the register beside it, so each loads on K's enable.
  A review before the release's layout found five links of scan chain 2 running through the
  forcing gates, a bench without the new bit, and wrong layer and timing statements (design
  review, rows P1 to P7). The plan was corrected before the layout was made.
- **RTL, model and bench.** ``metal_eco/cut_bypass.patch`` (the registers, the forced write data,
  the read-back and the ID), ``metal_eco/model.patch`` (the model's bypass and a case of eight
  events that pairs each event with and without the bit, with a K change while it is set) and
  ``metal_eco/bench.patch`` (the ID, CONTROL read-back, presetn and core reset, 14 writes that meet
  a start in the crossing run, and the bypass case in the review run), in the copy
  ``build/metal_eco/tree`` after release 1.7's patches. ``tb/`` and ``tests/cases/`` stay as they
  are.
- **ECO stage.** ``flow/metal_eco.tcl`` applies ``metal_eco/connections.csv`` to release 1.7's
  final database, routes the 101 changed nets again on M2 to M7 with 0 router violations, refuses
  a scan input driven through a used spare and writes the table of spares used.
  ``scripts/metal_eco_changes.py`` writes the change list and the layers changed: M1 to M7 and V1
  to V6, 13 masks.
- **Own checks.** The spare check takes the ECO's table and judges each used spare's nets against
  it (``tests/spares_used_faults.sh``, nine damaged tables and layouts); the change list is seen to
  count a wire on M8 and to refuse a moved cell (``tests/metal_eco_changes_faults.sh``); the
  result stream with the bit at 0 equals release 1.7's in the eight runs that keep it at 0; our
  equivalence run proves the layout equal to the patched RTL, with the spare flops under their RTL
  names.
- **Make and CI.** ``make metal-eco-final``, ``-signoff``, ``-handoff``, ``-check-views``,
  ``-clock-leaves`` and the rest. ``make signoff`` builds eight releases: release 1.8's ECO and
  views follow release 1.7's flow, and its sign-off half follows release 1.7's. ``make ci`` runs
  the new release's functional checks from the start and its ECO stage and checks after release
  1.7's flow.

Targets
-------

From run 28, ``make metal-eco-signoff`` at commit 977300f, against release 1.7 from run 26. Run
29, the release run on the same files, passed with 30 checks and the record check at 21 of 21.
The hand-off at commit 2a7a0fc (``make metal-eco-check-views RUN=run28``) holds release 1.7's
files, the change list, the spare tables and the list of unscanned flops, with a manifest of the
six patches, the start database and the connection table, and its view check passed. A trial of
``.ci/run`` from a clean clone of 977300f passed in 37.8 minutes and rebuilt release 1.8's final
DEF byte for byte.

==========================================  ===============  ======================  ======================
target                                      limit            release 1.7             release 1.8
==========================================  ===============  ======================  ======================
setup slack at SS, 5% OCV, 623 ps           at least 0       +4.4 ps                 +2.7 ps
hold slack at FF (TT, SS)                   at least 0       +4.9 ps (+15.2, +22.1)  +4.9 ps (+15.2, +22.1)
SLVT cells                                  at most 35%      10.5%                   10.5%
static IR drop, VDD and VSS                 at most 3%       2.50%, 1.74%            2.50%, 1.74%
idle, share of full load                    at most 15%      1.85%                   1.85%
partial load, share of full load            at most 50%      46.63%                  46.63%
flops behind clock gates                    at least 92%     99.2%                   99.3%
last beat to result                         at most 304      296                     296
results per slot                            at least 1.0     1.0                     1.0
die area                                    at most 24,070   24,068 um²              24,068 um²
macro area                                  at least 5,600   5,618 um²               5,618 um²
cells added, removed, moved, resized        at most 0                                0, 0, 0, 0
mutants caught, all and control             26 and 14        27 of 30, 19 of 20      27 of 30, 19 of 20
line and branch coverage                    at least 90%     99.1%, 98.2%            99.1%, 98.2%
layers redrawn                                                                       M1 to M7, V1 to V6
spares used                                                                          46 of 1,064
==========================================  ===============  ======================  ======================

Open points
-----------

- The eight new flops are in no scan chain, and in a capture cycle the threshold copy is not
  controlled, so about half the stuck-at faults of the write data and their trees are lost to a
  test program (design review, row P6). Not measured.
- The bench shows that the bit reaches the core within the bounds of ``enable``, not that it rides
  the same round. The equivalence checks hold the layout to the RTL, where it does.
- The crossing run, and with it the sweep of writes that meet a start, runs at 674 ps only.
- Mutants 11, 15, 18 and 93 of release 1.8's draw survive, as release 1.7's four did.
- Setup keeps +2.7 ps and hold +4.9 ps.
- The halves of releases 1.6, 1.7 and 1.8 ran on their own (runs 24, 26 and 28), not in one
  ``make signoff`` of all eight.
- Release 1.5's power goal and the other points of release 1.7 stay open as listed there.

Release 1.7
===========

Release 1.7 is a faster speed grade of release 1.2's sixteen-lane block, signed off with
``clk_core`` at 623 ps, 40 times the bunch clock (1.603 GHz). It keeps release 1.2's RTL,
function, result stream, latency, ports, register map with its ID, die, keep-out and every pin, so
a chip can take it in release 1.2's place, and it carries 28 islands of spare cells for later
metal-only fixes. It has SIGNOFF PASS (run 26) and its release run passes (run 27), with every own
check passing.

What changed and why
--------------------

- **Plan and review.** The specification's section Release 1.7 starts from release 1.4's paths at
  SS, grouped by ``make path-groups``: 994 endpoints would fail at 623 ps with no change, most of
  them in the lanes and group sums. It plans SLVT for setup repair only, under the 35% ceiling, no
  RTL change, release 1.2's floorplan and spare islands. A review before any flow run found six
  faults (design review, rows N1 to N6), among them a tower-input clock gate that only an LVT gate
  could close and spare flops that would stop the clock tree builder as ``dont_touch``. The plan
  was corrected before the flow ran.
- **Flow.** ``derivative/fast_flow.patch`` sets the period and the crossing and reset bounds to
  623 ps, lets setup repair take SLVT (slew, load and hold repair may not), frees the LVT ICGx1
  and bars SLVT flops and gates, adds the spare-cell stage (``flow/spares.tcl``) between scan
  insertion and chain stitching, places every pin from the table of release 1.2's pins, leaves the
  spares out of the floorplan check's registers, and adds the spare table to the hand-off. The copy
  in ``build/fast/tree`` takes release 1.2's patch and release 1.4's SRAM derate first. The RTL is
  release 1.2's.
- **Own checks.** ``scripts/check_spares.tcl`` checks each island's kinds and counts, the share,
  every cell's distance to an island along the wires, the tie-offs, and that no spare is a scan
  flop or on a chain, scan-enable or clock net. ``tests/spare_faults.sh`` shows it refusing nine
  damaged layouts. The SLVT share, the pins against the table, the boundary against release 1.2's
  abstract and the result stream against release 1.2's are the checks of earlier releases, run on
  the speed grade, and each was seen to fail on damaged inputs (``make fast-stream-fault`` on
  release 1.7's own log).
- **Make and CI.** ``make fast-final``, ``-signoff``, ``-handoff``, ``-check-views``,
  ``-sram-paths``, ``-power-cells``, ``-path-groups`` and the rest. ``make signoff`` builds seven
  releases: release 1.7's flow starts beside the frozen flow, and its sign-off half runs once
  release 1.5's has ended. ``make ci`` runs ``ci-fast`` beside the other halves. A trial of
  ``.ci/run`` from a clean clone of commit 448368e passed in 37.9 minutes, with release 1.7's part
  done after 23, and rebuilt release 1.7's final DEF (sha256 4ec8a584…) and release 1.1's byte for
  byte.

Targets
-------

From run 26, ``make fast-signoff`` at commit 1a7fa40, against release 1.4 from run 23 and its
measurement. Run 27, the release run, passed with 29 checks and the record check at 21 of 21. The
hand-off at commit a50dd3b (``make fast-check-views RUN=run26``) holds the files of release 1.2's
hand-off and the spare table, with a manifest that gives the hashes of the copy's three patches, and
its view check passed.

==========================================  ===============  ==================  ======================
target                                      limit            release 1.4         release 1.7
==========================================  ===============  ==================  ======================
clock period of ``clk_core``                                 674 ps              623 ps
setup slack at SS, 5% OCV                   at least 0       +11.1 ps            +4.4 ps
hold slack at FF (TT, SS)                   at least 0       +6.8 ps             +4.9 ps (+15.2, +22.1)
SLVT cells                                  at most 35%      0%                  10.5%
static IR drop, VDD and VSS                 at most 3%       2.25%, 1.67%        2.50%, 1.74%
full load at TT, our method                                  20.06 mW            21.80 mW
idle, share of full load                    at most 15%      1.63%               1.85%
partial load, share of full load            at most 50%      46.35%              46.63%
flops behind clock gates                    at least 92%     99.7%               99.2%
last beat to result                         at most 304      296                 296
results per slot                            at least 1.0     1.0                 1.0
synthesized cells                           at most 112,282  55,907              58,802
die area                                    at most 24,070   24,068 um²          24,068 um²
macro area                                  at least 5,600   5,618 um²           5,618 um²
mutants caught, all and control             26 and 14        28 of 30, 19 of 20  27 of 30, 19 of 20
line and branch coverage                    at least 90%     99.1%, 98.2%        99.1%, 98.2%
spare cells                                 1% to 2%                             1,064, 1.62%, 28 islands
==========================================  ===============  ==================  ======================

Open points
-----------

- Mutants 12, 15, 18 and 93 survive the mutant check (run record Release 1.7).
- The bench's crossing run, with its write-1-to-clear replay, runs at 674 ps, since the locked
  bench refuses any other period for it, and our own bench and stream runs keep 674 ps.
- Release 1.7's half of ``make signoff`` ran on its own (run 26), not in one run of all seven.
- Every SRAM figure is an estimate from the macro's typical-only view and the limits' 3.25 mW.
- Carried over: the view check skips the reset pins and does not read the GDS, SPEF or SDC files,
  DRC runs on a sample of windows and the kit has no LVS deck, and the rtl check leaves some of its
  compare points to random cycles.

Release 1.6
===========

Release 1.6 is the sixteen-lane block of release 1.2 built from four ``fakeram_256x128`` macros in
place of eight ``fakeram_256x64``. It keeps release 1.2's function, result stream, latency, ports,
register map with its ID, die, keep-out and every pin, so a chip can take it in release 1.2's place
with no change at the boundary. It has SIGNOFF PASS (run 24) and its release run passes (run 25),
with every own check passing.

What changed and why
--------------------

- **Plan and review.** The specification's section Release 1.6 gives the word and address map,
  the read schedule with a skew register in each channel, the event boundary and reset, the
  floorplan, the grid, the clock feed and the derivative's checks. A review of the plan before any
  RTL found nine faults (design review, rows M1 to M9), among them a lane band too small for the
  lanes, and release 1.4's SRAM derate and clock checks still naming the old macro. The plan was
  corrected before the RTL was written.
- **RTL and bench.** ``derivative/sram128.patch`` changes the buffer channel (whole 128-bit beats,
  a read register of eight towers and a skew register whose gate follows the read register's by
  one cycle), the top (two channels, read with the commands of groups 0 and 2, sixteen lanes only),
  the tower input and the SRAM wrapper. The bench part adds the macro's behavioural model, which
  replaces a word on a write (the platform's model ORs it in), and counts the probes' writes over
  four macros. The bench is otherwise the locked one.
- **Flow.** ``derivative/sram128_flow.patch`` gives the outline of two face-to-face pairs along
  the north edge, places every pin from a table of release 1.2's final DEF
  (``flow/outlines/noise_cut_met_sram128_pins.csv``, written by ``scripts/pin_table.py``), and
  adapts the floorplan check, the SRAM path table and the unit picture to four macros. The copy in
  ``build/sram128/tree`` names the new macro wherever the tree names the old one, so release 1.4's
  derate, the libraries, the macro grid and the SRAM clock checks follow it.
- **Own checks.** ``make sram128-stream`` runs eleven bench runs on release 1.2's RTL and the
  derivative's and compares every result word with its cycle. ``make sram128-abstract`` compares
  the abstract's size and pins, the die area and the keep-out with release 1.2's, and ``make
  sram128-pins`` the final DEF and abstract with the pin table. Each is seen to fail on damaged
  inputs (``make sram128-stream-fault``, ``sram128-abstract-fault``, ``sram128-pins-fault``), and
  the stream check also on the derivative with its skew register bypassed.
- **Make and CI.** ``make sram128-final``, ``-signoff``, ``-handoff``, ``-check-views``,
  ``-sram-paths`` and the rest. ``make signoff`` builds six releases and runs release 1.6's half
  beside release 1.5's. ``make ci`` runs ``ci-sram128`` beside the other halves: the functional
  sign-off checks, the probes and their faults, the stream check and its faults, the flow through
  detailed routing with its report checks, the early check, the floorplan check, the pins and
  equivalence. A trial of ``.ci/run`` from a clean clone of commit b4af41a passed in 30.7 minutes.

Targets
-------

From run 24, ``make sram128-signoff`` at commit 5071133, against release 1.2 from run 23. Run 25,
the release run, passed with 29 checks and the record check at 21 of 21. The hand-off at commit
c847942 (``make sram128-check-views RUN=run24``) holds release 1.2's files and a manifest with the
hashes of the copy's four patches, and its view check passed.

==========================================  ===============  ==================  ==================
target                                      limit            release 1.2         release 1.6
==========================================  ===============  ==================  ==================
setup slack at SS, 674 ps, 5% OCV           at least 0       +11.1 ps            +22.9 ps
hold slack at FF (TT, SS)                   at least 0       +6.8 ps             +8.8 ps (+16.2, +27.1)
static IR drop, VDD and VSS                 at most 3%       2.25%, 1.67%        1.58%, 1.27%
idle, share of full load                    at most 15%      1.63%               1.74%
partial load, share of full load            at most 50%      46.35%              46.39%
flops behind clock gates                    at least 92%     99.7%               99.7%
last beat to result                         at most 304      296                 296
results per slot                            at least 1.0     1.0                 1.0
synthesized cells                           at most 112,282  55,907              56,335
die area                                    at most 24,070   24,068 um²          24,068 um²
macro area                                  at least 5,600   5,618 um²           5,618 um²
SLVT cells                                  at most 35%      0%                  0%
mutants caught, all and control             26 and 14        28 of 30, 19 of 20  28 of 30, 18 of 20
line and branch coverage                    at least 90%     99.1%, 98.2%        99.1%, 98.2%
==========================================  ===============  ==================  ==================

Open points
-----------

- Mutants 12, 16, 93 and 111 survive the mutant check (run record Release 1.6).
- Release 1.6's half of ``make signoff`` ran on its own (run 24), not in one run of all six.
- Every SRAM figure is an estimate from the macro's typical-only view and the limits' 6 mW.

Release 1.5.1
=============

Release 1.5.1 changes no layout. It brings the five releases through one ``make signoff`` from a
clean clone of one commit, and shows release 1.5's post-route check failing.

- **Lock.** The lock now holds the derivative's limits, ``signoff/noise_cut_met_sram128.limits.toml``,
  copied into ``signoff/``. ``signoff lock`` passes with 35 files.
- **Run 23.** ``make signoff`` from a clean clone of commit 3cf15ae with an empty build folder
  built and signed off releases 1.1, 1.2, 1.3.1, 1.4.1 and 1.5 in 245 minutes (run record Release
  1.5.1). Release 1.1's ``final.def`` came out byte for byte again (1e437ee7…). Releases 1.1, 1.2,
  1.3.1 and 1.4.1 have SIGNOFF PASS, release 1.5 is SIGNOFF OPEN on its power goal alone (28 passed; open: goals), and every own check
  of the five passed. Every figure of the README and of
  ``runs/signoff.csv`` equals the run's, and the file did not change, apart from its six-digit
  rounding.
- **README.** Release 1.5's IR drop now gives both rails.
- **Post-route check.** ``tests/power_eco_faults.sh`` has a seventh case: a start whose extraction
  is scaled to 85%. It meets the stage's margins, the data and flop classes spend the false room,
  and after routing the stage's own extraction finds func slow at -33.3 ps of setup, so the stage
  fails with its post-route message. The case runs a whole stage (the script took 14 minutes), so
  CI runs it and the faster-clock case beside the stage, and the exception writer's cases after
  it (``tests/power_eco_faults.sh`` now takes the part to run).
- **A weakness found by that case.** A stage run whose only changes were Vt swaps stopped at
  extraction with 27,663 open nets (RCX-0577), so the wires at the swapped cells were not kept, and
  the stage routes in detail only when a drive changed. Release 1.5's run changed drives, its
  router left no violation, and the sign-off command's routing and lvs checks passed, so its layout
  is not affected. The fault case therefore takes the flop class with the data class, and the
  weakness stays open.

Release 1.5
===========

Release 1.5 recovers power on release 1.4's routed layout. Cells get the RVT twin of their LVT
master or a smaller drive where the slack allows it: 655 leaf clock buffers one drive down, 739
leaf and 640 other clock buffers to RVT, 13,282 other cells to RVT and 351 flops to SDFHx1. No cell
is added, moved or removed, the netlist keeps every connection, and the ports, constraints, RTL and
testbench are release 1.4's. The full-load standard-cell power falls from 20.058 to 19.318 mW
(3.7%), short of the 5% target, which stays pending.

What changed and why
--------------------

- **Measurement first.** ``make power-cells`` gives every cell's full-load power at TT by the
  method of ``make power-ratios``, by group, unit, origin, function, drive and flavor, and ``make
  cell-margins`` every cell's setup, hold, slew and load margins one corner a session (run record
  Release 1.5). The clock tree draws 5.28 mW, all in LVT, and the leaf buffers 4.02 mW of it. Every
  kind of change together, with timing left aside, reaches 6.7%. The worst paths are the clock
  gates' enables, which lose any delay added below a gate.
- **The stage.** ``flow/power_eco.tcl`` runs in ``build/power_eco/tree`` on release 1.4's final
  files, under release 1.4's constraints, in both modes at SS, FF and TT, on four threads. It takes
  the classes in order, and after each step it gives back the changed cells of every path under
  its margins (2 ps of setup, 3 ps of hold) until all six scenes meet. A smaller drive's nets are
  routed again incrementally (2,062 nets), and a Vt twin keeps its wires.
- **Review.** A review of the plan and its first trial found eleven faults (design review, rows P1
  to P11), among them the SRAMs' leaf buffers, whose resizing failed hold at FF by 0.52 ps at two
  write-data pins in the sign-off command's timing, TT left untimed, and the port budgets read only
  once. Each was fixed before release 1.5's run.
- **Configuration.** ``signoff/noise_cut_met_power_eco.toml`` includes the locked limits. Its
  frozen check compares the layout with release 1.4's final database and keeps the logic, ports,
  pins, pin order, outline, placement and clock tree, with the 1,442 resized clock buffers listed by
  ``scripts/power_except.py``, each with its change. Its goals are no cell moved, at most 200 added,
  and at most 18.85 mW of standard-cell power in the power check (``power_mw`` less
  ``macro_power_mw``), which is our 19.0 mW in that check's extraction.
- **Make and CI.** ``make power-eco-final``, ``-signoff``, ``-handoff``, ``-check-views``,
  ``-except`` and ``-fault``. ``make signoff`` runs release 1.5's half after those of releases 1.2
  and 1.4. CI runs the stage, the check of its report and ``tests/power_eco_faults.sh`` beside
  release 1.4's checks. The faults are six damaged inputs, each refused with its own message: a
  list of changes without its header, with an unknown class, without a clock buffer or with a short
  row, a configuration without the exceptions' marker, and constraints 40 ps faster, on which the
  stage stops before any change.

Targets
-------

From run 21, release 1.5's sign-off run and own checks on run 14's build (commit eed114b), against
release 1.4 from run 17.

==========================================  ===============  ==================  ==================
target                                      limit            release 1.4         release 1.5
==========================================  ===============  ==================  ==================
full-load standard-cell power at TT         at most 19.0 mW  20.058 mW           19.318 mW (missed)
the same in the power check                 at most 18.85    19.897 mW           19.154 mW (missed)
setup slack at SS, 674 ps, 5% OCV           at least 0       +11.1 ps            +2.5 ps
hold slack at FF (TT, SS)                   at least 0       +6.8 ps             +1.7 ps (+7.4, +7.1)
static IR drop                              at most 3%       2.25%               2.25%
idle power, share of full load              at most 15%      1.63%               1.54%
partial-load power, share of full load      at most 50%      46.35%              46.19%
flops behind clock gates                    at least 92%     99.7%               99.7%
clock-pin slew at TT                        at most 60 ps    32.9 ps             40.8 ps
port skew                                   5% or 30 ps      12.0 ps             23.5 ps
SLVT cells                                  at most 35%      0%                  0%
cells moved, added against release 1.4      0, at most 200                       0, 0 (15,067 resized)
last beat to result                         at most 304      296 cycles          296 cycles
mutants caught (control logic)              26 (14) of       28 (19)             28 (19)
                                            30 (20)
line and branch coverage                    at least 90%     99.1%, 98.2%        99.1%, 98.2%
==========================================  ===============  ==================  ==================

Runs and verdicts
-----------------

=============================================================  ===========  =========================================
run                                                            commit       verdict
=============================================================  ===========  =========================================
third attempt's sign-off run (run 20), stopped at its slack    bc0b638      slack failed: hold at FF -1.2 ps at an
check                                                                       SRAM's write data (design review, P1)
``make power-eco-final`` and the sign-off run (run 21), on     2961c87,     SIGNOFF OPEN, 28 passed, open: goals
run 14's build                                                 eed114b      (cell_power_mw 19.154 of 18.85)
own checks of run 21 (bench and probes, scan shift, X check,   eed114b      every one passed
power ratios, clock report, view check, SLVT share, floorplan
and scan targets, flow report)
release run (run 22)                                           9418121      SIGNOFF FAIL, 29 passed, failed: goals;
                                                                            record check 22 of 22
CI (``.ci/run``, empty home, fresh clone)                      eed114b      passed in 33.0 minutes, beside run 21
CI with the fault runs of the stage                            fe095b2      passed in 33.2 minutes, beside run 22
=============================================================  ===========  =========================================

The CI clone's stage wrote the same ``final.def`` as run 21 (20dfd918…), and release 1.1's
``final.def`` came out as released.

Open in release 1.5
-------------------

- The 5% target (at most 19.0 mW at full load) is missed: 19.318 mW. It stands in
  ``signoff/pending``, so the verdict is SIGNOFF OPEN and the release run fails on that goal. Setup
  slack limits it (run record Release 1.5).
- The stage times on the flow's own extraction. It reads setup about 4 ps worse than the sign-off
  command and the SRAM inputs' hold 4 ps better, so the SRAMs' clocks are left alone and the
  sign-off run judges the rest.
- ``make signoff`` from a clean checkout, with release 1.5's half, was not run for this release.
  Its halves were run one by one on run 14's build.
- The stage's check after routing (at least 0 ps of setup and 1 ps of hold in every scene) was
  not seen to fail on a damaged input, since that needs a whole stage run; its check before any
  change was.
- The open points of release 1.4.1 stand.

Release 1.4.1
=============

Release 1.4.1 lets the sign-off command's frozen check judge release 1.4. The layout,
the views and every figure of release 1.4 stay as they were, and only the sign-off configuration,
the pending list, CI and the make targets change. No layout run was needed.

What changed and why
--------------------

- **Frozen start.** Release 1.4's ``[frozen]`` start is now the frozen layout, release 1.1's final
  DEF (``build/noise_cut_met/final.def``), because every ECO of the sixteen-lane line is judged
  against it. The old start was release 1.2's final DEF, and release 1.4's is the same byte for
  byte. A layout compared with itself shows nothing, so the check refused to judge it.
- **Exceptions.** The exceptions are release 1.2's 39, the 31 gates that its sweep removed and its
  8 new flops. ``scripts/frozen_except.py`` writes them from the two final DEFs (``make
  timing-eco-except``). The keep list is unchanged (ports, pins, pin_order, outline, placement,
  clock_tree).
- **Goals.** The goals ``cells_moved`` (at most 0) and ``cells_added`` (at most 200) now bound
  releases 1.2 and 1.4 together, since both are counted against release 1.1.
- **Stand-in removed.** The three tool rows are gone from ``signoff/pending``, and so are ``make
  timing-eco-frozen``, ``scripts/frozen_compare.py`` and ``tests/frozen_compare_faults.sh``. The
  sign-off command's own frozen check now runs in their place.
- **CI.** Release 1.4's part of ``make ci`` runs the command's frozen check against release 1.1's
  layout in place of the removed comparison.
- **README.** The README now gives only the design, the targets and a short status. The longer
  account of each release's runs stands in these notes and in the run records.

Runs and verdicts
-----------------

Runs 18 and 19 ran side by side on run 14's build at commit e455625, whose layout files are
release 1.4's unchanged (``final.def`` 8cc93339…):

=====  ==========================================================  =================================================
run    command                                                      result
=====  ==========================================================  =================================================
18     ``make timing-eco-signoff RUN=run18``                        SIGNOFF PASS, 29 passed; every own check passed
19     ``signoff run signoff/noise_cut_met_timing_eco.toml``        SIGNOFF PASS, 30 passed; record check 21 of 21
       ``--release -j 4``
=====  ==========================================================  =================================================

The frozen check passed all 7 items against release 1.1's ``final.def`` (1e437ee7…), with the 31
removed cells and 8 clock tree leaves of the exception list: 0 cells moved, 147 added, 31 removed,
0 resized and 385 nets rerouted, all within the goals. The sign-off run took 48 minutes and the
release run 45, with the own checks 70 minutes in all. Every other figure is release 1.4's (run
16), and ``runs/signoff.csv`` came out unchanged.

Open in release 1.4.1
---------------------

- Mutants 12, 15 and 93 survive the sign-off command's mutant check of releases 1.1, 1.2 and 1.4
  (run 17, 28 of 30 caught), because only a clock edge or a macro write shows them. Our own probe
  runs catch all three (``make bench-probes-fault``).
- Mutants 12, 93, 94 and 111 survive in the derivative (run 17). 111 is caught only by the
  derivative's probe runs, and 94 differs for one cycle inside a core reset, which no output or
  clock edge shows (release 1.3).
- The derivative's busy check samples one point of the tail of a pass (release 1.3.1).
- The SRAM derate scales the read delay but not the macro's output transition, and the effect of
  that slew on the read registers was not measured (release 1.4, run 15).
- The view check does not time the reset pins, and does not read the GDS, SPEF or SDC files of
  the hand-off. Its margins hold at the block's own drivers, loads and slews.
- The sign-off command runs the flow's DRC deck on a sample of windows. The kit has no LVS deck,
  so the command traces the GDS's metal to the cells' pins instead.
- The rtl check rests some compare points on random cycles: 1,338 of 35,515 in release 1.1 (run
  11), and 764 of 24,262 in the derivative (run 13).
- The ECO's cone copy matches nets by simulated values and structure, which only proposes the
  matching. The sign-off command's equivalence check proves it (release 1.2).
- Every figure that passes through the SRAM is an estimate. Its timing rests on a typical-only view
  with derived factors, and its power on its Liberty and the 3 mW per macro that the specification
  adds. Releases 1.1 and 1.2 keep the 10% derate with which they were released, and release 1.4 is
  their layout under the corner ratios.

Release 1.4
===========

Release 1.4 is release 1.2 timed and characterized with the SRAM at its corner ratios. The
SRAM's view is typical only, and releases 1.1 and 1.2 derated it by 10% at every corner, which the
derivative's review found too small (design review, row D3). Release 1.4 derates the macro's delay
arcs by 1.46 x 1.05 late and 0.72 x 0.95 early, as the derivative does, so that its 218 ps from
clock to read data reads 334 ps at SS and 149 ps for hold at FF. The function, the layout and
every port are release 1.2's. Releases 1.1 and 1.2 still rebuild exactly as released.

What changed and why
--------------------

- **Constraints.** The corrected derate stands in ``timing_eco/sram_derate.patch``, applied after
  release 1.2's patch in ``build/timing_eco/tree``. The frozen ``constraints/`` are unchanged, so
  release 1.1 rebuilds byte for byte. The specification's section Clock tree and timing budgets
  now gives the read budget as 674 - 20 - 334 = 320 ps at L = 16 as well.
- **Measurement first.** Every path into and out of the eight macros was timed on release 1.2's
  routed database in both modes at SS, TT and FF, and from ``scan_en`` to the chip enables, before
  any fix was planned (run record Release 1.4, run 15). All meet. The read data loses 94.4 ps of
  setup at SS and 47.1 ps of hold at FF, and keeps at least 208.7 ps and 119.6 ps. The paths into
  the macros do not change, since the derate acts on the macro's delay arcs and not its checks.
- **The timing ECO.** The post-route repair of the frozen flow ran on release 1.2's final database
  under the corrected constraints and found nothing under its margins. No cell was added, moved,
  resized or removed, and no net was routed again, so release 1.4's final files are release 1.2's
  byte for byte.
- **Review.** A review of the measurement and of the plan that followed found four faults and no
  path that misses (design review, rows T1 to T4). The measurement had read the input registers'
  clock at their outputs, missed the paths from ``scan_en`` to the chip enables, and had a table
  that could not fail on lost paths, and it was corrected and run again. The fourth fault lies in
  the sign-off command's frozen check (below).
- **Views.** Release 1.4's views are release 1.2's but for the minimum period on ``clk_core`` in
  both FF views (416.3 ps instead of 375.0 ps) and the SRAM derate in both SDC files (integration
  notes, section Release 1.4).

Targets
-------

From run 17, ``make signoff`` from a clean checkout of commit bd7cdcc, which signed off the four
releases. Release 1.4's layout is release 1.2's, and so are its figures but those at the SRAMs.

==========================================  ==============  ==================  ==================
target                                      limit           release 1.2         release 1.4
==========================================  ==============  ==================  ==================
setup slack at SS, 674 ps, 5% OCV           at least 0      +11.1 ps            +11.1 ps
hold slack (worst corner)                   at least 0      +6.8 ps             +6.8 ps
SRAM read data, setup at SS                 at least 0      +303.1 ps           +208.7 ps
SRAM read data, hold at FF                  at least 0      +178.3 ps           +131.2 ps
SRAM inputs, hold at FF                     at least 0      +8.6 ps             +8.6 ps
static IR drop                              at most 3%      2.25%               2.25%
idle power, share of full load              at most 15%     1.63%               1.63%
partial-load power, share of full load      at most 50%     46.35%              46.35%
flops behind clock gates                    at least 92%    99.7%               99.7%
last beat to result                         at most 304     296 cycles          296 cycles
SLVT cells                                  at most 35%     0%                  0%
die area                                    at most 24,070  24,068 um²          24,068 um²
cells moved, added by the ECO               0, at most 200  0, 147              0, 0 (own comparison)
mutants caught (control logic)              26 (14) of      28 (19)             28 (19)
                                            30 (20)
line and branch coverage                    at least 90%    99.1%, 98.2%        99.1%, 98.2%
==========================================  ==============  ==================  ==================

The SRAM rows of release 1.2 are its paths under its own 10% derate (run 15). Release 1.2's cells
moved and added are counted against release 1.1, and release 1.4's against release 1.2, by the
stand-in comparison that release 1.4.1 removed. The view check of release 1.4's hand-off reads
every port group exactly as release 1.2's table below.

Runs and verdicts
-----------------

=========================================================  ===========  ===========================================
run                                                        commit       verdict
=========================================================  ===========  ===========================================
``make sram-paths`` on release 1.2 (run 15)                66e7b52      every SRAM path meets (528 rows at each
                                                                        derate)
``make timing-eco-signoff`` (run 16), on run 14's build    00800d7      SIGNOFF OPEN, 27 passed, open: frozen,
                                                                        goals; every own check passed
``make signoff`` (run 17), four releases side by side      bd7cdcc      SIGNOFF PASS for releases 1.1, 1.2 and
                                                                        1.3.1, SIGNOFF OPEN for release 1.4 (27
                                                                        passed; open: frozen, goals), every own
                                                                        check passed on all four, release 1.1's
                                                                        ``final.def`` rebuilt byte for byte (158
                                                                        minutes)
``make timing-eco-handoff RUN=run17``, on run 17's build   84e011d      25 files, the manifest with the hashes of
                                                                        the derate patch and of release 1.2's
                                                                        final database (21 minutes with the view
                                                                        check)
``make timing-eco-check-views``                            84e011d      pass, with release 1.2's table (9.3
                                                                        minutes)
release run, ``noise_cut_met_timing_eco.toml``             84e011d      SIGNOFF FAIL, 28 passed, failed: frozen,
                                                                        goals (the tool rows, which a release run
                                                                        does not allow), 21 of 21 figures as
                                                                        recorded (46 minutes)
``.ci/run``, fresh clone, empty home folder                84e011d      pass (29.4 minutes, beside the release
                                                                        run)
=========================================================  ===========  ===========================================


Open in release 1.4
-------------------

- The sign-off command's frozen check refuses a final layout that is its start byte for byte
  ("frozen.start is the final layout itself"), which is what an ECO with nothing to repair leaves.
  The check and its goals ``cells_moved`` and ``cells_added`` stand in ``signoff/pending`` as tool
  rows, and ``make timing-eco-frozen`` compares the two DEFs in their place (0 cells moved,
  resized, added or removed). The verdict on release 1.4 is therefore SIGNOFF OPEN, and its
  release run cannot pass while the rows stand. Release 1.4.1 removed the rows and the stand-in
  comparison and moved the frozen start to release 1.1's layout, against which the check can
  judge release 1.4.
- The derate scales the macro's read delay but not its output transition, which keeps the view's
  typical table. Its effect on the read registers was not measured.
- Every figure at an SRAM pin still rests on a typical-only view with derived factors.

Release 1.3.1
=============

Release 1.3.1 signs off the eight-lane derivative. Its layout is release 1.3's byte for byte.

- **Die area.** The specification's goal for the derivative now holds the die to at most
  19,130 um², the 62% rule on the cells' LEF footprints as the outline was derived (168.642 x
  113.400 um, 19,124 um²). The row in ``signoff/pending`` is gone.
- **Busy-tail check.** The derivative's bench read STATUS from the tail of a pass in only a third
  to a half of its trials, and retried up to twelve. It now locates the status rounds from two
  stray beats and places one saturated event so that a round takes its word 17 cycles after the
  pass's last SRAM read and 18 cycles before its result, and reads it two pclk edges clear of
  either end of the window in which busy and the flags show. Mutant 18 is caught by this check
  alone in the sign-off command's mutant run.

In run 17 the sign-off command gave ``SIGNOFF PASS noise_cut_met_lanes8: 28 passed``, with every
own check passing on the derivative's layout, whose ``final.def`` came out byte for byte as in runs
13 and 14. Its figures are release 1.3's, and its mutant check caught 29 of 30 and 17 of 20, with
survivors 12, 93, 94 and 111. On run 17's build at commit bd7cdcc, the release run of the
derivative's configuration (``signoff run signoff/noise_cut_met_lanes8.toml --release -j 4``, 39
minutes) gave ``SIGNOFF PASS noise_cut_met_lanes8: 29 passed``, with every one of 21 figures as
recorded.

Open in release 1.3.1
---------------------

- The busy check samples one point of the tail, 17 cycles after the pass's last SRAM read and 18
  before its result, so a busy bit that dropped only near either end of the tail would pass.
- Mutants 12, 93, 94 and 111 survive the sign-off command's mutant check (run 17), as in release
  1.3.

Release 1.3
===========

Release 1.3 is the eight-lane derivative of release 1.2, for a second chip of the trigger family
that has less room for each unit. It computes exactly what release 1.2 computes, with the SATURATED
flag and ID 0x4E434D02, at L = 8: PARAMS reads 0x08, pass 2 reads each buffer row in two halves
and takes 512 cycles, and the block still keeps up with one event in every 666-cycle slot. It is
laid out from its own RTL in an outline of its own. Releases 1.1 and 1.2 stay buildable exactly as
released, and ``make signoff`` builds and signs off all three.

What changed and why
--------------------

- **Sources.** Release 1.2's sources with one more patch, ``derivative/lanes8.patch``, applied
  after release 1.2's. It sets the top's default lane count to 8, because the sign-off command
  reads the top and runs its bench with the default parameters, and it derates the SRAM's
  typical-only view in the derivative's constraints by the kit's corner ratios (design review,
  row D3). The build runs in ``build/lanes8/tree`` with a build folder of its own.
- **Outline.** The specification's 62% rule gives a core of about 166 um, too narrow for the row
  of four macro pairs, so the pairs stand in two rows of two (specification, section Floorplan at
  L = 8). The north row holds channels 0 and 1, the first half of each buffer row, and the south
  row, flipped top to bottom, channels 2 and 3. Group 0 of the lanes sits in the band between the
  rows and group 1 east of the pairs, with the result unit east of it.
- **Review.** A review of the plan before any floorplan script found three faults, which were
  fixed in the plan: the band could not hold both lane groups, the SRAMs draw 57 mW rather than
  24, on both edges, and the SRAM derate was too small for a typical-only view (design review,
  rows D1 to D3).
- **Sign-off at L = 8.** The derivative's configuration ``signoff/noise_cut_met_lanes8.toml`` runs
  the sign-off command's bench, coverage, mutants, gate-level simulation and equivalence at L = 8,
  which ran at L = 16 only before.

Targets
-------

From run 14, ``make signoff`` from a clean checkout of commit 38ae91d, which signed off the
three releases side by side. It rebuilt the derivative's ``final.def`` byte for byte as run 13,
its first flow, had built it, and every own check passed on that layout. The sign-off command's
verdict is ``SIGNOFF OPEN noise_cut_met_lanes8 (not signed off): 27 passed; open: goals``.

==========================================  ==============  ==========================
target                                      limit           release 1.3
==========================================  ==============  ==========================
setup slack at SS, 674 ps, 5% OCV           at least 0      +15.9 ps (shift +461 ps)
hold slack (worst corner)                   at least 0      +8.6 ps
static IR drop                              at most 3%      1.57% VDD, 2.19% VSS
idle power, share of full load              at most 15%     2.30% (0.438 of 19.06 mW)
partial-load power, share of full load      at most 50%     47.72% (9.10 of 19.06 mW)
flops behind clock gates                    at least 92%    99.6% (7,812 of 7,846)
last beat to result                         at most 560     550 cycles
results per slot                            at least 1.0    1.0
lane count                                  exactly 8       8
SLVT cells                                  at most 35%     0%
die area                                    at most 18,950  19,124 um², pending
synthesized cells                           at most 70,346  35,165
mutants caught (control logic)              26 (14) of      29 (17)
                                            30 (20)
line and branch coverage                    at least 90%    99.1%, 98.3%
==========================================  ==============  ==========================

The die area stands open. The specification's rule, applied as for release 1.1 to the cells'
footprints in the library's LEF, gives 19,124 um², while the limit takes synthesis's own cell areas
and gives about 18,940 um². The two area figures differ by 114 um² (2.2%), and the goal is listed
in ``signoff/pending`` with both figures.

Open in release 1.3
-------------------

- The die area goal, as above. The sign-off command's verdict on the derivative is therefore
  SIGNOFF OPEN, and its release run cannot pass until the goal and the rule agree.
- Four mutants survive the sign-off command's mutant check on the derivative (12, 93, 94 and
  111). 12 and 93 are release 1.2's survivors, and 111 (a lane accumulator gate enabled for every
  row) is caught by the derivative's new probe check, which runs only in our own runs. 94 (group
  1's ``totals_ready`` without its reset) differs only for one cycle inside a core reset, which
  no output or clock edge shows. Mutant 18 is caught by the new busy check of ``+test=apb``.
- The new busy check depends on phase: a trial reads a status word from the tail of a pass in
  about a third to a half of the trials, so the run takes up to twelve and fails if none lands.
  It has no timing margin, and a later RTL that delays the flags by one more edge would fail it
  on correct behaviour.
- The derivative's clock, IR and timing figures at the SRAM pins rest on the SRAM's typical-only
  view, with the corner-ratio derate of row D3. Releases 1.1 and 1.2 keep the 10% derate with
  which they were signed off.

Release 1.2
===========

Release 1.2 is release 1.1 with one functional change, made as an ECO on release 1.1's routed
database: a sticky flag that tells slow-control software on one register read that a saturated
result has left the block. Nothing else of the block changes. No cell of release 1.1 moved, and
its outline, pins, clock tree and budgets are those of release 1.1.

What changed and why
--------------------

- **SATURATED, STATUS bit 11.** Ex, Ey and the scalar sum saturate only when the towers read far
  beyond any collision, as when a front-end channel sticks at full scale (about 130 towers at full
  scale on one side of φ fill the 20-bit Ex at 0.5 GeV). Until now software saw that only by
  reading every result word. The flag is set when a result leaves the block with Ex or Ey clamped
  or the scalar sum saturated, and it follows the rules of the other sticky flags exactly: write 1
  to bit 11 to clear it, a set wins over a clear at the same edge, presetn clears it and a core
  reset leaves it. It reads 1 at most 112 ns after the result, before the next result can leave
  (specification, section Result saturation).
- **ID reads 0x4E434D02.** The version field moves to 2, so that software can tell that the flag
  is there. Every other register, the result word and every port stay as they are.
- **The change as an ECO.** The RTL, testbench and flow of release 1.1 stay as released, and
  ``make signoff`` still rebuilds release 1.1 byte for byte. The change stands in one patch under
  ``eco/``. The ECO stage synthesizes the patched RTL with the frozen settings, copies the cones of
  the registers and outputs whose function changed into release 1.1's final database, sweeps the
  gates that no longer serve, and routes only the nets whose pins changed (specification, section
  Releases and the ECO).

The ECO
-------

The patched RTL synthesizes with the frozen settings. The synthesizer restructured far more than
the change, so the ECO stage compares the two netlists by function: 2 clock gates and 6 registers
behind them have a changed input, 8 registers and 3 outputs (``apb_rdata[0]``, ``[1]`` and
``[11]``) are new or changed, and their cones take 138 gates. These were put into release 1.1's
final database beside the cells they connect to, with one input buffer for ``apb_wdata[11]``,
which nothing read before. The 8 new flops are scan flops, each behind the clock gate of its
neighbours and in the chain of its clock just ahead of one of them. 31 gates that served only the
old logic were removed, and only the nets whose pins changed were routed again. The frozen repair
then found nothing under its margins.

==============================================  ==========================================
ECO figure (run 12)                             value
==============================================  ==========================================
cells added                                     147 (8 flops, 138 gates, 1 input buffer)
cells removed                                   31
cells of release 1.1 moved or resized           0
nets rerouted                                   385 (the stage took up the wires of 317)
run time, patched netlist to final database     72 s (cone copy 42 s, edits, placement and
                                                routing 9 s, repair about 20 s)
==============================================  ==========================================

Targets before and after
------------------------

Both columns come from run 12, ``make signoff`` from a clean checkout of commit acade18: release
1.1 as the frozen sources rebuild it, byte for byte as in runs 9 and 11, and release 1.2 as the
ECO made it from that layout.

==========================================  ==============  ==================  ==================
target                                      limit           release 1.1         release 1.2
==========================================  ==============  ==================  ==================
setup slack at SS, 674 ps, 5% OCV           at least 0      +11.1 ps            +11.1 ps
hold slack (worst corner)                   at least 0      +7.4 ps             +6.8 ps
static IR drop                              at most 3%      2.25%               2.25%
idle power, share of full load              at most 15%     1.61%               1.63%
partial-load power, share of full load      at most 50%     46.33%              46.35%
flops behind clock gates                    at least 92%    99.7%               99.7%
last beat to result                         at most 304     296 cycles          296 cycles
results per slot                            at least 1.0    1.0                 1.0
SLVT cells                                  at most 35%     0%                  0%
die area                                    at most 24,070  24,068 um²          24,068 um²
synthesized cells                           at most         56,106              55,907
                                            112,282
mutants caught (control logic)              26 (14) of      28 (19)             28 (19)
                                            30 (20)
line and branch coverage                    at least 90%    99.1%, 98.2%        99.1%, 98.2%
==========================================  ==============  ==================  ==================

Hold moved from 7.4 to 6.8 ps because the new flops load clock leaf nets of the status registers
a little more. Setup stayed at the path of release 1.1, and the longest new path (the clamp
detection into ``field_saturated``) has 67 ps in the flow's timing.

View against flat timing
------------------------

From the view check of release 1.2's hand-off in run 12, in ps, as for release 1.1 below. Slack is
the worst of each port group. Optimism and pessimism are the largest amounts by which any bit
reads better or worse in the view than in flat timing, so a negative optimism means that no bit
reads better. The shift rows read as the functional ones and are left out.

=======  ======  ======  =======  =======  =========  ==========
group    check   corner  flat     view     optimism   pessimism
=======  ======  ======  =======  =======  =========  ==========
tower    setup   SS      32.0     31.5     -0.4       0.5
tower    hold    SS      55.7     55.2     -0.4       0.5
tower    setup   FF      195.2    195.0    -0.1       0.2
tower    hold    FF      22.1     21.9     -0.1       0.2
result   setup   SS      121.3    119.6    -1.4       2.9
result   hold    SS      126.7    120.9    -4.2       5.8
result   setup   FF      216.4    215.6    -0.8       2.0
result   hold    FF      59.2     56.6     -1.6       2.5
APB      setup   SS      455.6    455.5    0.0        1.7
APB      hold    SS      29.0     28.9     0.0        16.6
APB      setup   FF      727.8    727.7    0.0        0.1
APB      hold    FF      11.5     11.5     0.0        6.5
scan     setup   SS      58.5     58.1     -0.1       4.0
scan     hold    SS      52.3     52.3     0.0        6.2
scan     setup   FF      192.3    192.2    0.0        2.3
scan     hold    FF      15.0     15.0     0.0        3.0
scan_en  setup   SS      7401.6   7401.1   -0.5       0.5
scan_en  hold    SS      27.1     27.0     -0.1       0.1
scan_en  setup   FF      7669.9   7669.7   -0.2       0.2
scan_en  hold    FF      14.6     14.6     -0.1       0.1
=======  ======  ======  =======  =======  =========  ==========

Runs and verdicts
-----------------

Every run below was made from a fresh clone of the landed main with an empty build folder, at
pinned thread counts. ``make eco-fault`` ran on run 12's build at the same commit. ``make
eco-handoff``, ``make eco-check-views`` and the release run of the sign-off command ran on run 12's
build after the clone was brought to commit 5d5f4ba, which adds only the run's records and the
figures of release 1.2 in ``runs/signoff.csv``, so its tree was clean. CI (``.ci/run`` with an
empty home folder, on a fresh clone of 5d5f4ba) passed in 18.9 minutes.

=========================================================  ===========  ===========================================
run                                                        commit       verdict
=========================================================  ===========  ===========================================
``make signoff`` (run 12), both releases side by side      acade18      SIGNOFF PASS for release 1.1 (28 checks)
                                                                        and release 1.2 (29 checks), every own
                                                                        check passed on both, release 1.1's
                                                                        ``final.def`` rebuilt byte for byte
                                                                        (83.5 minutes)
``make eco-fault``                                         acade18      both damaged inputs refused, each with its
                                                                        own message
``make eco-handoff``                                       5d5f4ba      the four views with their margin reports,
                                                                        the other views, the power activity and
                                                                        reports, and the manifest (25 files, with
                                                                        the hashes of the patch and of release
                                                                        1.1's final database)
``make eco-check-views``                                   5d5f4ba      pass, no bit better than flat timing
                                                                        (7.2 minutes)
``signoff run signoff/noise_cut_met_eco.toml --release``   5d5f4ba      SIGNOFF PASS, 30 checks passed, with every
                                                                        figure as recorded (45.5 minutes)
=========================================================  ===========  ===========================================

Still open
----------

- Three mutants survive in the sign-off command's mutant check, in both releases, because only a
  clock edge or a macro write shows them. Release 1.1's probe runs catch all three
  (``make bench-probes-fault``).
- The cone copy proposes its matching from simulation and structure. The sign-off command's
  equivalence check proves the final netlist against the patched netlist, and the stage itself
  proves nothing. A patch that adds a clock gate stops the stage, since it adds none.
- The view check does not time the reset pins and does not read the SDC files. The margins hold
  at the block's own drivers, loads and slews.
- At L = 8 the outline rule gives a core too narrow for the macro row. The sign-off bench runs at
  L = 16, and L = 8 is covered by ``make bench-lanes8`` on RTL only.
- Every figure that passes through the SRAM is an estimate. The DRC deck ran on a sample of
  windows, and the kit has no LVS deck.
- The bench holds the older error flags to 100 ns from the error, tighter than the 112 ns that
  the specification now derives for all four flags. For SATURATED the bench of run 12 saw the flag
  set at most 106.2 ns after a saturated result (the review run at L = 8, whose poll 20 ns
  earlier still read 0), so the older flags' check may fail on a round phase that no run met.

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
