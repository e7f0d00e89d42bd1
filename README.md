# Noise-cut MET unit

`noise_cut_met` computes the missing transverse energy of one calorimeter event every 666 cycles
for the Level-1 global calorimeter trigger. It takes 512 beats of eight towers, estimates the noise
of 32 regions from the event itself, keeps the towers above each region's threshold and projects
them onto x and y with 16 lanes, or 8 in the derivative of release 1.3. The result word carries
Ex, Ey, MET, the scalar sum of the survivors and an event tag. The block is one flat level in
ASAP7 with eight 256x64 SRAMs (four 256x128 in release 1.6), running at 1.483 GHz (674 ps) on
`clk_core`, or 1.603 GHz (623 ps) in the speed grade of release 1.7, with an APB3 slave on `pclk`
at 100 MHz.

<img src="runs/layout.png" width="360" alt="Routed layout of the sixteen-lane block (release 1.2, which release 1.4 keeps)">

The documents are Noise-cut MET unit: specification, interface, integration notes and power
measurement, the Design review with every finding and its fix, and Noise-cut MET unit: release
notes, which give each release with its runs and open points. The run records in `runs/`, listed
in Run records, hold every run that decided something.

## Targets and results

Eight releases build from this repository. Release 1.1 is the frozen design (RTL frozen at run 8).
Release 1.2 adds the sticky SATURATED flag (STATUS bit 11, ID 0x4E434D02) as an ECO on release
1.1's final database, release 1.4 times that layout with the SRAM derated by the kit's corner
ratios, and release 1.5 recovers power on it by resizing cells in place. Release 1.3 is the
eight-lane derivative in an outline of its own. Release 1.6 is the sixteen-lane block with its
tower buffer in four 256x128 SRAMs, in release 1.2's die and pins, and release 1.7 a faster speed
grade of it at 623 ps, with spare cells for metal-only fixes. Release 1.8 adds CONTROL bit 1,
`cut_bypass` (every tower threshold taken as 0, ID 0x4E434D03), made from those spare cells by a
metal-only ECO on release 1.7's routed layout. Each later release is a patch applied to a copy of
the tree, or a stage on the previous release's database, and a further change needs a reason from
a report, a review or a failing test.

The releases handed over for use are 1.3.2, 1.6.1 and 1.8.1. They hold the configuration
crossing's sender idle while the pclk side sees a core reset, so that CONTROL and K_FACTOR written
during a core reset reach the core with its first round after it (specification, section
Configuration after a core reset). Release 1.3.2 is a new run of the eight-lane flow with release
1.3.1's pins, release 1.6.1 a new run of the four-SRAM flow, and release 1.8.1 release 1.8's
metal-only ECO on release 1.7's layout with one more spare gate. Releases 1.1, 1.2, 1.3.1, 1.4,
1.5, 1.6, 1.7 and 1.8 keep the fault: a configuration written during a core reset can reach the
core one round late. The targets `lanes8-*`, `sram128-*` and `metal-eco-*` build the fixed
releases. Releases 1.3.1, 1.6 and 1.8 as signed off in runs 23, 24 and 28 are built by the same
targets at commit 40a1b20.

The table gives the frozen block, the latest release of the sixteen-lane line, the two
derivatives, the speed grade and its metal-only fix. Releases 1.2 and 1.4.1 are in the release
notes. Every figure of releases 1.1 and 1.5 comes from run 23, one `make signoff` of five
releases from a clean clone of commit 3cf15ae (run record Release 1.5.1), every figure of release
1.7 from run 26, `make fast-signoff` at commit 1a7fa40 (run record Release 1.7), and every figure
of releases 1.3.2, 1.6.1 and 1.8.1 from runs 32, 31 and 30, `make lanes8-signoff`, `make
sram128-signoff` and `make metal-eco-signoff` (run record Configuration after a core reset). A source named as a check is the sign-off command's check.
A blank cell means that the target does not apply to that release.

| target | limit | source | release 1.1 | release 1.5 | release 1.3.2 (L = 8) | release 1.6.1 (256x128 SRAMs) | release 1.7 (623 ps) | release 1.8.1 (metal ECO) |
|---|---|---|---|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, 674 ps (release 1.7: 623 ps) | slack at least 0 | slack check | +11.1 ps (shift +450.0 ps) | +2.5 ps (shift +451.8 ps) | +19.3 ps (shift +450.9 ps) | +20.0 ps (shift +382.8 ps) | +4.4 ps at 623 ps (shift +423.3 ps) | +2.7 ps at 623 ps (shift +423.2 ps) |
| hold at FF (and TT, SS) | slack at least 0 | slack check | +7.4 ps | +1.7 ps (TT +7.4, SS +7.1) | +9.4 ps (TT +16.3, SS +22.7) | +8.8 ps (TT +13.5, SS +18.0) | +4.9 ps (TT +15.2, SS +22.1) | +4.9 ps (TT +15.2, SS +22.1) |
| SLVT cells | at most 35% | `check_vt_share.tcl` | 0% (RVT and LVT only) | 0% | 0% | 0% | 10.5% (6,930 of 65,851) | 10.5%, release 1.7's cells |
| static IR drop, each rail | at most 3% | ir check, M8 feed pitch 30 um | 2.25% (VDD), 1.67% (VSS) | 2.25% (VDD), 1.66% (VSS) | 1.68% (VDD), 2.33% (VSS) | 1.58% (VDD), 1.14% (VSS) | 2.50% (VDD), 1.74% (VSS) | 2.50% (VDD), 1.74% (VSS) |
| idle standard-cell power | at most 15% of full load | `make power-ratios` | 1.61% | 1.54% (0.30 of 19.32 mW) | 2.03% (0.39 of 19.34 mW) | 2.09% (0.42 of 20.23 mW) | 1.85% (0.40 of 21.80 mW) | 1.85% (0.40 of 21.80 mW) |
| partial-load standard-cell power | at most 50% of full load | `make power-ratios` | 46.33% | 46.19% (8.92 of 19.32 mW) | 47.88% (9.26 of 19.34 mW) | 46.68% (9.44 of 20.23 mW) | 46.63% (10.16 of 21.80 mW) | 46.63% (10.17 of 21.80 mW) |
| flops behind clock gates | at least 92% | `make power-ratios` | 99.7% (11,564 of 11,597) | 99.7% (11,571 of 11,605) | 99.6% (7,812 of 7,846) | 99.7% (11,622 of 11,656) | 99.2% (11,571 of 11,661, spare flops counted) | 99.3% (11,578 of 11,661, spare flops counted) |
| last beat to result | at most 4096/L + 48 cycles | bench, sustained run | 296 (bound 304) | 296 (bound 304) | 550 (bound 560) | 296 (bound 304) | 296 (bound 304) | 296 (bound 304) |
| results per 666-cycle slot | at least 1.0 | bench, sustained run | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| lane count L | 16, the eight-lane derivative exactly 8 | bench, PARAMS | 16 | 16 | 8 | 16 | 16 | 16 |
| synthesized cells | at most 112,282, the eight-lane derivative 70,346 | size check | 56,106 | 55,907 (release 1.2's netlist) | 34,179 | 55,782 | 58,802 | 58,146 (the patched RTL, for equivalence) |
| macro area | at least 5,600 um² | placement check | 5,618 um² | 5,618 um² | 5,618 um² | 5,618 um² (four macros) | 5,618 um² | 5,618 um² |
| outline | committed at release | `check_floorplan.tcl` | 187.3 x 128.5 um, as committed | the same | 168.6 x 113.4 um, as committed, every pin as in release 1.3.1's table | release 1.2's, every pin as in its table | release 1.2's, every pin as in its table | release 1.7's, floorplan check passing |
| die area | at most 24,070 um², the eight-lane derivative 19,130 um² | goal die_area_um2 | 24,068 um² | 24,068 um² | 19,124 um² | 24,068 um² | 24,068 um² | 24,068 um² |
| mutants caught | 26 of 30, 14 of 20 in control logic | mutant check | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 29 of 30, 17 of 20 | 28 of 30, 18 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| line and branch coverage | at least 90% each | coverage check | 99.1%, 98.2% | 99.1%, 98.2% | 99.1%, 98.3% | 99.1%, 98.2% | 99.1%, 98.2% | 99.1%, 98.2% |
| full-load standard-cell power at TT | at most 19.0 mW (5% below release 1.4) for release 1.5 | `make power-ratios` | 20.05 mW | 19.32 mW (-3.7%, missed, pending) | 19.34 mW | 20.23 mW | 21.80 mW | 21.80 mW (cut_bypass at 0) |
| standard-cell power in the power check | at most 18.85 mW for release 1.5 | goal cell_power_mw |  | 19.15 mW (missed, pending) |  |  |  |  |
| cells of release 1.4 moved, added, resized by the power recovery | at most 0 moved, 200 added | frozen check, goals cells_moved and cells_added |  | 0 moved, 0 added, 15,067 resized |  |  |  |  |
| pins, outline and keep-out against release 1.2 | equal | `make sram128-abstract`, `make sram128-pins`, `make fast-abstract`, `make fast-pins` |  |  |  | equal: 323 pins in 355 shapes, die, 5 blockages | equal: 323 pins in 355 shapes, die, 5 blockages |  |
| result stream against release 1.2 | equal word and cycle | `make sram128-stream`, `make fast-stream`, 10 and 11 bench runs |  |  |  | equal, in 10 runs | equal |  |
| spare cells | 1% to 2% of the cells, every cell within 30 um of an island | `make fast-spares`, `make metal-eco-spares` |  |  |  |  | 1,064 in 28 islands, 1.62%, farthest cell 23.7 um | 47 used (8 flops, 39 gates), 1,017 free, each used one on its table's nets (`make metal-eco-spares`) |
| cells of release 1.7 added, removed, moved, resized by the fix | at most 0 each for release 1.8.1 | frozen check, goals |  |  |  |  |  | 0, 0, 0, 0 |
| layers of release 1.7 that the fix leaves | V0, V7 to M9, V9 and Pad unchanged | frozen check, `scripts/metal_eco_changes.py` |  |  |  |  |  | unchanged; M1 to M7 and V1 to V6 redrawn (13 masks), 104 nets rerouted |
| pins, outline and keep-out against release 1.7 | equal | `make metal-eco-abstract`, `make metal-eco-pins` |  |  |  |  |  | equal: 323 pins in 355 shapes, die, 5 blockages |
| result stream with cut_bypass at 0 against release 1.7 | equal word and cycle | `make metal-eco-stream`, 7 bench runs |  |  |  |  |  | equal, in 7 runs |
| configuration written during a core reset | reaches the core with its first round after the reset | bench, resets run | not met (crossing unchanged) | not met (crossing unchanged) | met | met | not met (crossing unchanged) | met |
| pins, outline and keep-out against release 1.3.1 | equal | `make lanes8-pins` |  |  | equal: 323 pins in 359 shapes, die, blockages |  |  |  |

## Status

- Releases 1.1, 1.2, 1.3.1 and 1.4.1 have SIGNOFF PASS in run 23 (`make signoff` from a clean
  clone of 3cf15ae), and release 1.1's `final.def` was rebuilt byte for byte as in runs 9 to 17.
  The release runs of releases 1.3.1 (on run 17's build) and 1.4.1 (run 19) passed on the same
  layouts.
- Release 1.5 is SIGNOFF OPEN in run 23 (28 passed; open: goals), with every own check passing.
  Its full-load power fell 3.7%, short of the 5% goal, which stands pending, so it is not signed
  off and its release run fails on that goal alone (run 22).
- Release 1.7 has SIGNOFF PASS in run 26 (`make fast-signoff` at 1a7fa40, 28 passed, every own
  check passing), and its release run passed (run 27, 29 passed, record check 21 of 21). Its
  hand-off at a50dd3b passed the view check.
- Release 1.8.1 has SIGNOFF PASS in run 30 (`make metal-eco-signoff` at 11e1d83, 29 passed),
  release 1.6.1 in run 31 (`make sram128-signoff` at 11e1d83, 28 passed) and release 1.3.2 in run
  32 (`make lanes8-signoff` at 62c6173, 28 passed), each with every own check passing. Their
  release runs passed (runs 33, 34 and 35: 30, 29 and 29 passed, record check 21 of 21 each), and
  their hand-offs at 8a39a7d passed the view check.
- Releases 1.6 and 1.8, which keep the fault, had SIGNOFF PASS in runs 24 and 28 and passed their
  release runs (25 and 29).

Still open (release notes, Releases 1.3.2, 1.6.1 and 1.8.1, unless another record is named):

- Release 1.5's power goal (19.0 mW, 5% below release 1.4) is missed at 19.32 mW; setup slack limits it (run record Release 1.5).
- `make signoff` builds eight releases, but the halves of releases 1.3.2, 1.6.1, 1.7 and 1.8.1 ran on their own (runs 26, 30, 31 and 32), not in one run of all eight.
- The bench's trials of writes during a core reset cannot see the configuration rounds, so they rely on a sweep of seven reset phases, of which four or five fell in the failing window on the RTL without the fix.
- Release 1.8.1's eight flops of `cut_bypass` are in no scan chain, and a capture cycle does not control the threshold copy, so about half the stuck-at faults of the threshold file's write data are lost to a test program (design review, row P6); not measured.
- Mutants 12, 15 and 93 survive the mutant check of releases 1.1, 1.2, 1.4 and 1.5, 12, 93, 94 and 111 that of release 1.3.2, 12, 16, 93 and 111 that of release 1.6.1, 12, 15, 18 and 93 that of release 1.7, and the same four (11, 15, 18 and 93 in its draw) that of release 1.8.1; only our probe runs catch some of them.
- The benches of releases 1.7 and 1.8.1 run their crossing case, with the write-1-to-clear replay and the writes of `cut_bypass` that meet a start, at 674 ps, since the locked bench refuses any other period for it.
- A power recovery run of Vt swaps alone would stop at extraction with open nets (release notes, Release 1.5.1).
- The eight-lane derivative's busy check samples one point of the tail of a pass (release notes, Release 1.3.1).
- The SRAM's read-data slew is neither derated nor measured (run record Release 1.4).
- The view check skips the reset pins and does not read the GDS, SPEF or SDC files.
- DRC runs on a sample of windows, and the kit has no LVS deck.
- The rtl check leaves some of its compare points to random cycles.
- Every SRAM figure is an estimate from the macro's typical-only view and its Liberty power.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks, the bench with its probes at L = 16 and L = 8, the flow through the ECO stage with
its slack and router checks, the early sign-off run, equivalence, the scan shift and the reset X
check. It then makes release 1.2's ECO with its patched model and bench, and runs release 1.4's
ECO stage with the sign-off command's lock, corner, parasitic, slack, electrical and frozen checks
and `make sram-paths`, with release 1.5's power recovery stage and the check of its report beside
them. The eight-lane derivative's checks run beside these, in a log of their own, and so do release
1.6.1's: its functional sign-off checks, probes, result stream against release 1.2, flow through
detailed routing with its report checks, early check, floorplan check, pins and equivalence.
Release 1.7's run beside them too: its functional sign-off checks at 623 ps, result stream and its
faults, flow through detailed routing with its report and SLVT checks, early check, floorplan
check, pins, spare cells with their damaged layouts, and equivalence. Release 1.8.1's functional
sign-off checks start at once, and its ECO stage runs on release 1.7's routed layout once that
exists, with the change list, the spares against the ECO's table, the frozen check, the floorplan
check, pins, the result stream and equivalence, each check with its damaged inputs. The floorplan
check runs on the final layout of every release (`make floorplan-final` in a release's copy for
those made by a stage on another release's database). CI leaves out the sign-off runs of releases
1.5 to 1.8.1 and their views, which `make power-eco-signoff`, `make sram128-signoff`, `make
fast-signoff`, `make metal-eco-signoff` and `make signoff` give. The probes, the flow's report
and SLVT checks, the floorplan check, the reset X check, the cone copy and the SRAM table are each
shown refusing damaged inputs.

| target | result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement and reports in `build/noise_cut_met/` |
| `make final` | clock tree, routing, fill, the ECO stage, `final.def`, `final.v`, `final.spef`, `final.gds`, picture |
| `make eco ECO_CHANGES=file.tcl` | the ECO stage with a list of changes, repaired and routed incrementally |
| `make handoff`, `make check-views` | every view with a manifest in `build/noise_cut_met/handoff/`, and each port bit of the views against flat timing |
| `make signoff` | the eight releases built side by side, each with the whole sign-off run and every own check |
| `make eco-final` | release 1.2, the ECO on release 1.1's final database, in `build/eco/tree/` |
| `make lanes8-final`, `make lanes8-pins` | release 1.3.2, the whole flow at L = 8, in `build/lanes8/tree/`, and its pins against release 1.3.1's table |
| `make timing-eco-final` | release 1.4, release 1.2's final files under the corrected SRAM derate, in `build/timing_eco/tree/` |
| `make power-eco-final` | release 1.5, the power recovery stage on release 1.4's final files, in `build/power_eco/tree/` |
| `make sram128-final` | release 1.6.1, the whole flow with four 256x128 SRAMs, in `build/sram128/tree/` |
| `make sram128-stream`, `make sram128-abstract`, `make sram128-pins` | release 1.6.1's result stream, boundary and pins against release 1.2 |
| `make fast-final` | release 1.7, the whole flow at 623 ps with spare cells, in `build/fast/tree/` |
| `make fast-stream`, `make fast-abstract`, `make fast-pins`, `make fast-spares` | release 1.7's result stream, boundary and pins against release 1.2, and its spare cells with their table |
| `make metal-eco-final` | release 1.8.1, the metal-only ECO on release 1.7's final database, in `build/metal_eco/tree/` |
| `make metal-eco-stream`, `make metal-eco-abstract`, `make metal-eco-pins`, `make metal-eco-spares`, `make metal-eco-clock-leaves` | release 1.8.1's result stream, boundary and pins against release 1.7, its spares against the ECO's table, and the clock nets that took a spare flop |
| `make path-groups`, `make fast-path-groups` | every endpoint under a cut of setup slack at SS by path group, of release 1.4 or 1.7 |
| `make eco-signoff`, `make lanes8-signoff`, `make timing-eco-signoff`, `make power-eco-signoff`, `make sram128-signoff`, `make fast-signoff`, `make metal-eco-signoff` | one release's whole sign-off run and every own check |
| `make eco-except`, `make timing-eco-except`, `make power-eco-except` | the frozen check's exceptions of releases 1.2, 1.4 and 1.5 |
| `make power-cells`, `make cell-margins` | every cell's full-load power and every cell's timing margins, as release 1.5's measurement used them |
| `make sram-paths` | the worst setup and hold of every SRAM pin group at SS, TT and FF, in `build/sram_paths/` |
| `make power-ratios` | idle and partial-load power against full load, from the bench's runs on the netlist |
| `make bench-probes`, `make bench-lanes8` | the bench with its probes at L = 16 and L = 8 |

Each later release has its hand-off and view check under its prefix (`make eco-handoff`, `make
lanes8-check-views` and so on), and the Makefile gives the other targets by release. A stage
reruns only when the content of its inputs changes. `build/` may be a link to a cache folder, so
that results survive a fresh checkout.

## Tools

The project needs the sign-off command `signoff` (runs 7 to 35 used version 1.6d), which judges
every result, and the tools named in `tools/README.rst`, which run synthesis, placement and
routing, simulation and equivalence. OpenROAD draws the pictures (ImageMagick's `magick` cuts them
to 16 colours), KLayout merges the GDS, OpenROAD and OpenSTA time the ports for the views' margins
and their check, Yosys reads the RTL's ports for the view check, Verilator runs the bench under the
sign-off command, and Python 3 with pytest runs the reference model. The ASAP7 platform of the
installed OpenROAD flow scripts supplies the cells, the SRAM views and the technology files, and is
used where it lies.
