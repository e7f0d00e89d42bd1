# Noise-cut MET unit

`noise_cut_met` computes the missing transverse energy of one calorimeter event every 666 cycles
for the Level-1 global calorimeter trigger. It takes 512 beats of eight towers, estimates the noise
of 32 regions from the event itself, keeps the towers above each region's threshold and projects
them onto x and y with 16 lanes, or 8 in the derivative of release 1.3. The result word carries Ex, Ey, MET, the scalar sum of the
survivors and an event tag. The block is one flat level in ASAP7 with eight 256x64 SRAMs, running
at 1.483 GHz (674 ps) on `clk_core`, with an APB3 slave on `pclk` at 100 MHz.

![Routed layout](runs/layout.png)

![Routed layout of the eight-lane derivative](runs/lanes8_layout.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the power measurement in
`doc/power.rst`, the design review table in `doc/design_review.rst`, and the release notes in
`doc/release_notes.rst`. Run records are in `runs/`.

## Targets and results

Four releases build from this repository. Release 1.1 is the frozen design. Release 1.2 is release
1.1 with one functional change, the sticky SATURATED flag in STATUS bit 11 (and ID 0x4E434D02),
made as an ECO on release 1.1's final database. Release 1.3 is the eight-lane derivative: release
1.2's function at L = 8, laid out from its own RTL in an outline of its own, for a chip with less
room for each unit, and release 1.3.1 signs it off with the specification's corrected die area
goal and a deterministic busy check. Release 1.4 is release 1.2's layout timed and characterized
with the SRAM's typical-only view derated by the kit's corner ratios instead of 10%. All four
columns come from run 17, one `make signoff` from a clean checkout of commit bd7cdcc, which built
and signed off the four side by side in 158 minutes, part of the time beside a CI trial and the
derivative's release run (run record Release 1.4). It rebuilt
release 1.1's `final.def` byte for byte as in runs 9, 11, 12 and 14, release 1.2's as run 12 made
it by the ECO, the derivative's as run 13 had built it, and release 1.4's as release 1.2's, since
its ECO stage found nothing to repair.

| target | limit | release 1.1 | release 1.2 | release 1.3 (L = 8) | release 1.4 | source |
|---|---|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, 674 ps | slack at least 0 | +11.1 ps (shift +450.0 ps) | +11.1 ps (shift +449.8 ps) | +15.9 ps (shift +461.5 ps in the flow) | +11.1 ps (shift +449.8 ps) | sign-off slack check |
| hold at FF (and SS, TT) | slack at least 0 | +7.4 ps | +6.8 ps | +8.6 ps | +6.8 ps | sign-off slack check |
| SLVT cells | at most 35% | 0% (RVT and LVT only) | 0% | 0% | 0% | `check_vt_share.tcl` |
| static IR drop, each rail | at most 3% | 2.25% (VDD), 1.67% (VSS) | 2.25% (VDD), 1.67% (VSS) | 1.57% (VDD), 2.19% (VSS) | 2.25% (VDD), 1.67% (VSS) | sign-off ir check, M8 feed pitch 30 um |
| idle standard-cell power | at most 15% of full load | 1.61% | 1.63% (0.33 of 20.06 mW) | 2.30% (0.44 of 19.06 mW) | 1.63% (0.33 of 20.06 mW) | `make timing-eco-final` | release 1.4: the copy of the tree with the derate patch, release 1.2's netlist and final files, the ECO stage under the corrected constraints, GDS and views in `build/timing_eco/tree/build/noise_cut_met/` |
| `make timing-eco-signoff` | release 1.4's whole sign-off run, the frozen comparison and every own check on its layout |
| `make timing-eco-handoff`, `make timing-eco-check-views` | release 1.4's hand-off folder and its view check |
| `make timing-eco-frozen`, `make timing-eco-except` | the comparison of release 1.4's final DEF with release 1.2's, and the frozen exceptions written from the two |
| `make sram-paths` | the worst setup and hold of every SRAM pin group at SS, TT and FF in both modes and from `scan_en`, in `build/sram_paths/` (by default on release 1.4's layout with its sign-off parasitics) |
| `make power-ratios` |
| partial-load standard-cell power | at most 50% of full load | 46.33% | 46.35% (9.30 of 20.06 mW) | 47.72% (9.10 of 19.06 mW) | 46.35% (9.30 of 20.06 mW) | `make timing-eco-final` | release 1.4: the copy of the tree with the derate patch, release 1.2's netlist and final files, the ECO stage under the corrected constraints, GDS and views in `build/timing_eco/tree/build/noise_cut_met/` |
| `make timing-eco-signoff` | release 1.4's whole sign-off run, the frozen comparison and every own check on its layout |
| `make timing-eco-handoff`, `make timing-eco-check-views` | release 1.4's hand-off folder and its view check |
| `make timing-eco-frozen`, `make timing-eco-except` | the comparison of release 1.4's final DEF with release 1.2's, and the frozen exceptions written from the two |
| `make sram-paths` | the worst setup and hold of every SRAM pin group at SS, TT and FF in both modes and from `scan_en`, in `build/sram_paths/` (by default on release 1.4's layout with its sign-off parasitics) |
| `make power-ratios` |
| flops behind clock gates | at least 92% | 99.7% (11,564 of 11,597) | 99.7% (11,571 of 11,605) | 99.6% (7,812 of 7,846) | 99.7% (11,571 of 11,605) | `make timing-eco-final` | release 1.4: the copy of the tree with the derate patch, release 1.2's netlist and final files, the ECO stage under the corrected constraints, GDS and views in `build/timing_eco/tree/build/noise_cut_met/` |
| `make timing-eco-signoff` | release 1.4's whole sign-off run, the frozen comparison and every own check on its layout |
| `make timing-eco-handoff`, `make timing-eco-check-views` | release 1.4's hand-off folder and its view check |
| `make timing-eco-frozen`, `make timing-eco-except` | the comparison of release 1.4's final DEF with release 1.2's, and the frozen exceptions written from the two |
| `make sram-paths` | the worst setup and hold of every SRAM pin group at SS, TT and FF in both modes and from `scan_en`, in `build/sram_paths/` (by default on release 1.4's layout with its sign-off parasitics) |
| `make power-ratios` |
| last beat to result | at most 4096/L + 48 cycles | 296 (bound 304) | 296 (bound 304) | 550 (bound 560) | 296 (bound 304) | bench test=sustained |
| results per 666-cycle slot | at least 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | bench test=sustained |
| lane count L | 8 to 16; the derivative exactly 8 | 16 | 16 | 8 | 16 | bench PARAMS |
| synthesized cells | at most 112,282; the derivative 70,346 | 56,106 | 55,907 (patched RTL) | 35,165 | 55,907 (release 1.2's netlist) | sign-off size check |
| macro area | at least 5,600 um² | 5,618 um² | 5,618 um² | 5,618 um² | 5,618 um² | sign-off placement check |
| outline | committed at release | 187.3 x 128.5 um, as committed | the same | 168.6 x 113.4 um, as committed | the same | `check_floorplan.tcl` |
| die area | at most 24,070 um²; the derivative 19,130 um² | 24,068 um² | 24,068 um² | 19,124 um² | 24,068 um² | sign-off goal die_area_um2 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 29 of 30, 17 of 20 | 28 of 30, 19 of 20 | sign-off mutant check |
| line and branch coverage | at least 90% each | 99.1%, 98.2% | 99.1%, 98.2% | 99.1%, 98.3% | 99.1%, 98.2% | sign-off coverage check |
| cells of release 1.1 moved by the ECO | at most 0 | | 0 | | | sign-off frozen check, goal cells_moved |
| cells added by the ECO | at most 200 | | 147 (8 flops, 138 gates, 1 input buffer) | | | sign-off frozen check, goal cells_added |
| cells removed, nets rerouted by the ECO | recorded | | 31 removed, 385 nets rerouted | | | sign-off frozen check |
| cells of release 1.2 moved, resized, added or removed by the timing ECO | at most 0 moved, 200 added | | | | 0, 0, 0, 0 (final.def is release 1.2's byte for byte) | `make timing-eco-frozen`, in place of the sign-off frozen check (see Status) |
| SRAM paths, worst over both modes and SS, TT, FF | slack at least 0 | | | | read setup +208.7 ps, read hold +119.6 ps, input hold +8.6 ps | `make sram-paths` |

## Status

Releases 1.1, 1.2 and 1.3.1 are signed off. In run 17 the sign-off command gives SIGNOFF PASS for
release 1.1 rebuilt from the frozen sources (`signoff/noise_cut_met.toml`, 28 checks), release 1.2
made by the ECO (`signoff/noise_cut_met_eco.toml`, 29 checks) and the derivative
(`signoff/noise_cut_met_lanes8.toml`, 28 checks), and every own check passes on each layout: the
bench with its probes at 16 and 8 lanes, the scan shift through all eight chains, the four-state
reset check, the power ratios with the gated share, the clock report at each corner and mode, the
view check, the SLVT share, the floorplan and scan targets against the committed outline, and the
slack and router counts of the flow. Release 1.1's `final.def` came out byte for byte as in runs 9,
11, 12 and 14. On run 17's build at commit bd7cdcc, the release run of the derivative's
configuration (`signoff run signoff/noise_cut_met_lanes8.toml --release -j 4`, 39 minutes) gave
`SIGNOFF PASS noise_cut_met_lanes8: 29 passed`, its record check finding every one of 21 figures
as recorded.

Release 1.4 (`signoff/noise_cut_met_timing_eco.toml`) meets every target, and every own check
passes on its layout, but its verdict is SIGNOFF OPEN. Its ECO stage found nothing to repair under
the corrected SRAM derate, so its `final.def` is release 1.2's byte for byte, and the sign-off
command's frozen check refuses a final layout that equals its start ("frozen.start is the final
layout itself"). The frozen check and the goals `cells_moved` and `cells_added`, which take their
figures from it, stand in `signoff/pending` as tool rows. `make timing-eco-frozen`, a comparison of
the two DEFs' outline, pins in their order and every placed cell with the goals' bounds, stands in
for them: 0 cells moved, resized, added or removed. In run 17 the command gave `SIGNOFF OPEN noise_cut_met_timing_eco (not signed off): 27 passed;
open: frozen, goals`, as in run 16. On run 17's build at commit 84e011d (records only, clean tree),
`make timing-eco-handoff RUN=run17` wrote release 1.4's 25 hand-off files with a manifest that
adds the hashes of the derate patch and of release 1.2's final database, and `make
timing-eco-check-views` passed with the table of release 1.2 (21 minutes together). The release
run (`signoff run signoff/noise_cut_met_timing_eco.toml --release -j 4`, 46 minutes) gave `SIGNOFF
FAIL noise_cut_met_timing_eco (not signed off): 28 passed; failed: frozen, goals`, since a release
run allows no pending row, with its record check finding every one of 21 figures as recorded.
CI (`.ci/run` with an empty home folder, on a fresh clone of 84e011d) passed in 29.4 minutes,
beside that release run.

Closed in release 1.4: the sixteen-lane block is timed with the SRAM at its corner ratios. Every
path into and out of the eight macros meets at SS, TT and FF in both modes and from `scan_en` (run
15, `make sram-paths`), with read setup of at least 208.7 ps, read hold of 119.6 ps and 8.6 ps of
hold at the macro inputs, so release 1.2's layout needed no fix (run record Release 1.4). Closed in
release 1.3.1: the derivative's die area goal agrees with the specification's rule, and its busy
check of the tail of a pass reads STATUS once, at a fixed place in the tail.

Still open: release 1.4's frozen check and goals, as above. Mutants survive in the sign-off
command's mutant check: 12, 15 and 93 in releases 1.1, 1.2 and 1.4, which only our probe runs catch
(`make bench-probes-fault`), and in the derivative 12, 93, 94 and 111. 111 (a lane accumulator gate
enabled for every row) is caught only by the derivative's probe runs, and 94 (group 1's
`totals_ready` without its reset) differs for one cycle inside a core reset and never outside it,
so no test can show it. The derivative's busy check samples one point of the tail, 17 cycles after
the last SRAM read and 18 before the result, so a busy bit that dropped only near either end would
pass. The view check does not time the reset pins. The ECO's cone copy matches nets by simulated
values and structure, which only proposes the matching; the sign-off command's equivalence check
proves it. The SRAM derate scales the read delay but not the macro's output transition. Releases
1.1 and 1.2 keep the 10% derate with which they were released; release 1.4 is their layout under
the corner ratios.

The RTL under `rtl/` is release 1.1's, frozen at run 8. Release 1.2's change stands in
`eco/saturated_flag.patch` with its testbench and model, the derivative's in
`derivative/lanes8.patch`, applied after it (the top's default lane count, the SRAM derate of its
constraints and its two added bench checks), and release 1.4's in `timing_eco/sram_derate.patch`,
the SRAM derate of the sixteen-lane constraints, also applied after release 1.2's. A later change needs a reason from a report, a review
or a failing test, and goes in the same way.

Figures that pass through the SRAM rest on its typical-only timing view, and its power on its
Liberty and the 3 mW that the specification adds, so they are estimates. The kit has no LVS deck
and no sign-off DRC deck of its own: the sign-off command traces the GDS's metal to the cells'
pins and runs the flow's KLayout deck on a sample of windows.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks, the bench with its probes at L = 16 and L = 8 and the probes' fault runs, the flow
at full size through detailed routing and the post-route ECO stage with its own checks, the
sign-off command's early run on the placed layout, equivalence of the routed netlist with the RTL,
the scan shift simulation through every chain and the reset X check. For release 1.2 it then
applies the patch, runs the patched model's tests and the sign-off command's bench, coverage and
mutant checks on the patched bench, makes the functional ECO on the routed layout through
detailed route and repair with the slack and router checks of its report, and shows that the
cone copy refuses two damaged inputs. Beside all this, in a log of its own, it runs the same for
the derivative of release 1.3 in its patched copy of the tree: the sign-off command's lock,
design, bench, coverage and mutant checks on its configuration, its probes' fault runs, its flow
at full size through detailed routing and repair with the slack and router checks, the sign-off
command's early run on its placed layout, and its floorplan and scan targets with their fault
runs. For release 1.4 it applies the derate patch, runs the ECO stage on release 1.2's final files
under the corrected constraints with the slack and router checks of its report, runs the sign-off
command's lock, corner, parasitic, slack, electrical and frozen checks on the result (the frozen
check ends in its pending row), compares the two DEFs with `make timing-eco-frozen` and its fault runs, and
times every SRAM path at SS, TT and FF with `make sram-paths` and its fault runs. Other targets:

| target | result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement and reports in `build/noise_cut_met/` |
| `make final` | clock tree, routing, fill, the ECO stage, `final.def`, `final.v`, `final.spef`, `final.gds`, picture |
| `make eco ECO_CHANGES=file.tcl` | the ECO stage with a list of changes, repaired and routed incrementally |
| `make views` | Liberty views of both modes at SS and FF with their margins, LEF, SPEF, netlist and SDC |
| `make handoff` | every view, the power activity and reports, and a manifest in `build/noise_cut_met/handoff/` |
| `make check-views` | the views read as the chip reads them, and each port bit's timing against flat timing |
| `make signoff` | release 1.1 rebuilt, release 1.2 made by the ECO, the derivative of release 1.3 laid out and release 1.4 re-timed, side by side, each with the whole sign-off run (recorded in `runs/signoff.csv`) and every own check |
| `make eco-final` | release 1.2: the patched copy of the tree, its synthesis, the ECO stage on release 1.1's final database, repair, GDS and views in `build/eco/tree/build/noise_cut_met/` |
| `make eco-handoff`, `make eco-check-views` | release 1.2's hand-off folder and its view check |
| `make eco-except` | the frozen check's exceptions in `signoff/noise_cut_met_eco.toml`, from the ECO stage's report |
| `make eco-fault` | damaged inputs that the ECO's cone copy must refuse |
| `make lanes8-final` | release 1.3: the copy of the tree with both patches, and its whole flow at L = 8 with views in `build/lanes8/tree/build/noise_cut_met/` |
| `make lanes8-signoff` | the derivative's whole sign-off run and every own check on its layout |
| `make lanes8-handoff`, `make lanes8-check-views` | the derivative's hand-off folder and its view check |
| `make lanes8-outline`, `make lanes8-feed-points` | the derivative's committed outline and IR feed points, written again from its synthesis and power grid |
| `make timing-eco-final` | release 1.4: the copy of the tree with the derate patch, release 1.2's netlist and final files, the ECO stage under the corrected constraints, GDS and views in `build/timing_eco/tree/build/noise_cut_met/` |
| `make timing-eco-signoff` | release 1.4's whole sign-off run, the frozen comparison and every own check on its layout |
| `make timing-eco-handoff`, `make timing-eco-check-views` | release 1.4's hand-off folder and its view check |
| `make timing-eco-frozen`, `make timing-eco-except` | the comparison of release 1.4's final DEF with release 1.2's, and the frozen exceptions written from the two |
| `make sram-paths` | the worst setup and hold of every SRAM pin group at SS, TT and FF in both modes and from `scan_en`, in `build/sram_paths/` (by default on release 1.4's layout with its sign-off parasitics) |
| `make power-ratios` | idle and partial-load power against full load, from the bench's runs on the netlist |
| `make bench-probes`, `make bench-lanes8` | the bench with its probes at L = 16 and L = 8 |
| `make record-pictures` | the placement pictures by unit, the congestion map and the layout pictures in `runs/` |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a cache
folder, so that results survive a fresh checkout.

## Tools

The project needs the sign-off command `signoff` (runs 7 to 17 used version 1.6d), which judges
every result (its frozen check cannot judge release 1.4, whose layout is its start unchanged, and `make timing-eco-frozen` stands in for it, as Status says), and the tools named in `tools/README.rst`, which run synthesis, placement and routing, simulation and equivalence.
OpenROAD draws the pictures (ImageMagick's `magick` cuts them to 16 colours), KLayout merges the
GDS, OpenROAD and OpenSTA time the ports for the views' margins and their check, Yosys reads the RTL's ports for the view check, Verilator runs the bench under the sign-off
command, and Python 3 with pytest runs the reference model. The ASAP7 platform of the installed
OpenROAD flow scripts supplies the cells, the SRAM views and the technology files, and is used
where it lies.
