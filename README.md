# Noise-cut MET unit

`noise_cut_met` computes the missing transverse energy of one calorimeter event every 666 cycles
for the Level-1 global calorimeter trigger. It takes 512 beats of eight towers, estimates the noise
of 32 regions from the event itself, keeps the towers above each region's threshold and projects
them onto x and y with 16 lanes, or 8 in the derivative of release 1.3. The result word carries
Ex, Ey, MET, the scalar sum of the survivors and an event tag. The block is one flat level in
ASAP7 with eight 256x64 SRAMs, running at 1.483 GHz (674 ps) on `clk_core`, with an APB3 slave on
`pclk` at 100 MHz.

<img src="runs/layout.png" width="360" alt="Routed layout of the sixteen-lane block (release 1.2, which release 1.4 keeps)">

The documents are Noise-cut MET unit: specification, interface, integration notes and power
measurement, the Design review with every finding and its fix, and Noise-cut MET unit: release
notes, which give each release with its runs and open points. The run records in `runs/`, listed
in Run records, hold every run that decided something.

## Targets and results

Five releases build from this repository. Release 1.1 is the frozen design (RTL frozen at run 8).
Release 1.2 adds the sticky SATURATED flag (STATUS bit 11, ID 0x4E434D02) as an ECO on release
1.1's final database. Release 1.3 is the eight-lane derivative in an outline of its own, signed off
as release 1.3.1. Release 1.4 is release 1.2's layout timed with the SRAM derated by the kit's
corner ratios instead of 10%. Release 1.5 recovers power on release 1.4's routed layout by
resizing cells in place (`flow/power_eco.tcl`). Each later release is a patch applied to a copy of
the tree (`eco/saturated_flag.patch`, then `derivative/lanes8.patch` or
`timing_eco/sram_derate.patch`), or a stage on the previous release's database, and a further
change needs a reason from a report, a review or a failing test.

Every figure of releases 1.1 to 1.4 comes from run 17, one `make signoff` from a clean checkout of
commit bd7cdcc (run record Release 1.4), except the SRAM paths (run 15) and release 1.4's frozen
check against release 1.1's layout (run 18). Release 1.5's come from run 21 (run record Release
1.5). A source named as a check is the sign-off command's check. A blank cell
means that the target does not apply to that release.

| target | limit | source | release 1.1 | release 1.2 | release 1.3 (L = 8) | release 1.4 | release 1.5 |
|---|---|---|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, 674 ps | slack at least 0 | slack check | +11.1 ps (shift +450.0 ps) | +11.1 ps (shift +449.8 ps) | +15.9 ps (shift +461.5 ps in the flow) | +11.1 ps (shift +449.8 ps) | +2.5 ps (shift +451.8 ps) |
| hold at FF (and SS, TT) | slack at least 0 | slack check | +7.4 ps | +6.8 ps | +8.6 ps | +6.8 ps | +1.7 ps (TT +7.4, SS +7.1) |
| SLVT cells | at most 35% | `check_vt_share.tcl` | 0% (RVT and LVT only) | 0% | 0% | 0% | 0% |
| static IR drop, each rail | at most 3% | ir check, M8 feed pitch 30 um | 2.25% (VDD), 1.67% (VSS) | 2.25% (VDD), 1.67% (VSS) | 1.57% (VDD), 2.19% (VSS) | 2.25% (VDD), 1.67% (VSS) | 2.25% |
| idle standard-cell power | at most 15% of full load | `make power-ratios` | 1.61% | 1.63% (0.33 of 20.06 mW) | 2.30% (0.44 of 19.06 mW) | 1.63% (0.33 of 20.06 mW) | 1.54% (0.30 of 19.32 mW) |
| partial-load standard-cell power | at most 50% of full load | `make power-ratios` | 46.33% | 46.35% (9.30 of 20.06 mW) | 47.72% (9.10 of 19.06 mW) | 46.35% (9.30 of 20.06 mW) | 46.19% (8.92 of 19.32 mW) |
| flops behind clock gates | at least 92% | `make power-ratios` | 99.7% (11,564 of 11,597) | 99.7% (11,571 of 11,605) | 99.6% (7,812 of 7,846) | 99.7% (11,571 of 11,605) | 99.7% (11,571 of 11,605) |
| last beat to result | at most 4096/L + 48 cycles | bench, sustained run | 296 (bound 304) | 296 (bound 304) | 550 (bound 560) | 296 (bound 304) | 296 (bound 304) |
| results per 666-cycle slot | at least 1.0 | bench, sustained run | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| lane count L | 8 to 16, the derivative exactly 8 | bench, PARAMS | 16 | 16 | 8 | 16 | 16 |
| synthesized cells | at most 112,282, the derivative 70,346 | size check | 56,106 | 55,907 (patched RTL) | 35,165 | 55,907 (release 1.2's netlist) | 55,907 (release 1.2's netlist) |
| macro area | at least 5,600 um² | placement check | 5,618 um² | 5,618 um² | 5,618 um² | 5,618 um² | 5,618 um² |
| outline | committed at release | `check_floorplan.tcl` | 187.3 x 128.5 um, as committed | the same | 168.6 x 113.4 um, as committed | the same | the same |
| die area | at most 24,070 um², the derivative 19,130 um² | goal die_area_um2 | 24,068 um² | 24,068 um² | 19,124 um² | 24,068 um² | 24,068 um² |
| mutants caught | 26 of 30, 14 of 20 in control logic | mutant check | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 29 of 30, 17 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| line and branch coverage | at least 90% each | coverage check | 99.1%, 98.2% | 99.1%, 98.2% | 99.1%, 98.3% | 99.1%, 98.2% | 99.1%, 98.2% |
| cells of release 1.1 moved by the ECO | at most 0 | frozen check, goal cells_moved | | 0 | | | |
| cells added by the ECO | at most 200 | frozen check, goal cells_added | | 147 (8 flops, 138 gates, 1 input buffer) | | | |
| cells removed, nets rerouted by the ECO | recorded | frozen check | | 31 removed, 385 nets rerouted | | | |
| frozen check against the frozen layout (release 1.1's final DEF) | at most 0 moved, 200 added | frozen check, goals cells_moved and cells_added | | 0 moved, 147 added | | 0 moved, 147 added, 31 removed (run 18) | |
| SRAM paths, worst over both modes and SS, TT, FF | slack at least 0 | `make sram-paths`, run 15 | | | | read setup +208.7 ps, read hold +119.6 ps, input hold +8.6 ps | |
| full-load standard-cell power at TT | at most 19.0 mW (5% below release 1.4) | `make power-ratios` | | 20.06 mW | 19.06 mW | 20.06 mW | 19.32 mW (-3.7%, missed, pending) |
| standard-cell power in the power check | at most 18.85 mW | goal cell_power_mw | | | | 19.90 mW | 19.15 mW (missed, pending) |
| cells of release 1.4 moved, added, resized by the power recovery | at most 0 moved, 200 added | frozen check, goals cells_moved and cells_added | | | | | 0 moved, 0 added, 15,067 resized |

## Status

- Release 1.1 has SIGNOFF PASS in run 17 (`make signoff RUN=run17` from a clean clone of bd7cdcc),
  and its `final.def` was rebuilt byte for byte as in runs 9, 11, 12 and 14.
- Release 1.2 has SIGNOFF PASS in run 17.
- Release 1.3.1, the derivative, has SIGNOFF PASS in run 17, and its release run on run 17's build
  passed (29 passed, record check 21 of 21).
- Release 1.4.1 has SIGNOFF PASS in run 18 (`make timing-eco-signoff RUN=run18` at e455625, 29
  passed, every own check passing), and its release run passed (run 19, 30 passed, record check 21
  of 21). Its frozen check compares it with release 1.1's layout.
- Release 1.5 is SIGNOFF OPEN in run 21 (eed114b, 28 passed; open: goals), with every own check
  passing. Its full-load power fell 3.7%, short of the 5% goal, which stands pending, so its
  release run fails on that goal alone (run 22, 29 passed, record check 22 of 22).

Still open (release notes, Release 1.4.1, unless another record is named):

- Release 1.5's power goal (19.0 mW, 5% below release 1.4) is missed at 19.32 mW; setup slack limits it (run record Release 1.5).

- Mutants 12, 15 and 93 survive the mutant check of releases 1.1, 1.2 and 1.4, and only our probe runs catch them.
- Mutants 12, 93, 94 and 111 survive in the derivative (run record Release 1.3 eight-lane derivative, section Mutants).
- The derivative's busy check samples one point of the tail of a pass (release notes, Release 1.3.1).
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
them. The derivative's checks run beside these, in a log of their own. CI leaves out release 1.5's
GDS, views and sign-off run, which `make power-eco-signoff` and `make signoff` give. The
probes, the flow's report and SLVT checks, the floorplan check, the reset X check, the cone copy
and the SRAM table are each shown refusing damaged inputs.

| target | result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement and reports in `build/noise_cut_met/` |
| `make final` | clock tree, routing, fill, the ECO stage, `final.def`, `final.v`, `final.spef`, `final.gds`, picture |
| `make eco ECO_CHANGES=file.tcl` | the ECO stage with a list of changes, repaired and routed incrementally |
| `make handoff`, `make check-views` | every view with a manifest in `build/noise_cut_met/handoff/`, and each port bit of the views against flat timing |
| `make signoff` | the five releases built side by side, each with the whole sign-off run and every own check |
| `make eco-final` | release 1.2, the ECO on release 1.1's final database, in `build/eco/tree/` |
| `make lanes8-final` | release 1.3, the whole flow at L = 8, in `build/lanes8/tree/` |
| `make timing-eco-final` | release 1.4, release 1.2's final files under the corrected SRAM derate, in `build/timing_eco/tree/` |
| `make power-eco-final` | release 1.5, the power recovery stage on release 1.4's final files, in `build/power_eco/tree/` |
| `make eco-signoff`, `make lanes8-signoff`, `make timing-eco-signoff`, `make power-eco-signoff` | one release's whole sign-off run and every own check |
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

The project needs the sign-off command `signoff` (runs 7 to 22 used version 1.6d), which judges
every result, and the tools named in `tools/README.rst`, which run synthesis, placement and
routing, simulation and equivalence. OpenROAD draws the pictures (ImageMagick's `magick` cuts them
to 16 colours), KLayout merges the GDS, OpenROAD and OpenSTA time the ports for the views' margins
and their check, Yosys reads the RTL's ports for the view check, Verilator runs the bench under the
sign-off command, and Python 3 with pytest runs the reference model. The ASAP7 platform of the
installed OpenROAD flow scripts supplies the cells, the SRAM views and the technology files, and is
used where it lies.
