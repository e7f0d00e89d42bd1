# Noise-cut MET unit

`noise_cut_met` computes the missing transverse energy of one calorimeter event every 666 cycles
for the Level-1 global calorimeter trigger. It takes 512 beats of eight towers, estimates the noise
of 32 regions from the event itself, keeps the towers above each region's threshold and projects
them onto x and y with 16 lanes. The result word carries Ex, Ey, MET, the scalar sum of the
survivors and an event tag. The block is one flat level in ASAP7 with eight 256x64 SRAMs, running
at 1.483 GHz (674 ps) on `clk_core`, with an APB3 slave on `pclk` at 100 MHz.

![Routed layout](runs/layout.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the power measurement in
`doc/power.rst`, the design review table in `doc/design_review.rst`, and the release notes in
`doc/release_notes.rst`. Run records are in `runs/`.

## Targets and results

Release 1.1. It changes only the hand-off views, their check and the way the outline is kept, so
the block's figures are those of release 1.0. They come from run 11, one `make signoff` from a
clean checkout of commit fb1e9d7, which rebuilt the layout of runs 8 to 10 byte for byte (run
record Release 1.1 views, and the release notes).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, 674 ps | slack at least 0 | +11.1 ps (shift +450.0 ps) | run 11, sign-off slack check |
| hold at FF (and SS, TT) | slack at least 0 | +7.4 ps | run 11, sign-off slack check |
| SLVT cells | at most 35% | 0% (RVT and LVT only) | run 11, `check_vt_share.tcl` |
| static IR drop, each rail | at most 3% | 2.25% (VDD), 1.67% (VSS) | run 11, sign-off ir check, M8 feed pitch 30 um |
| idle standard-cell power | at most 15% of full load | 1.6% (0.32 of 20.05 mW) | run 11, `make power-ratios` |
| partial-load standard-cell power | at most 50% of full load | 46.3% (9.29 of 20.05 mW) | run 11, `make power-ratios` |
| flops behind clock gates | at least 92% | 99.7% (11,564 of 11,597) | run 11, `make power-ratios` |
| last beat to result | at most 4096/L + 48 = 304 cycles | 296 cycles | run 11, bench test=sustained |
| results per 666-cycle slot | at least 1.0 | 1.0 | run 11, bench test=sustained |
| lane count L | 8 to 16 | 16 | run 11, bench PARAMS |
| synthesized cells | at most 112,282 | 56,106 | run 11, sign-off size check |
| macro area | at least 5,600 um² | 5,618 um² | run 11, sign-off placement check |
| outline | about 1.5:1 from 62% utilization, committed at release | a die of 187.3 x 128.5 um (1.46:1), as committed | run 11, `check_floorplan.tcl` |
| die area | at most 24,070 um² (outline frozen at RTL freeze) | 24,068 um² | run 11, sign-off goal die_area_um2 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | run 11, sign-off mutant check |
| line and branch coverage | at least 90% each | 99.1% of lines, 98.2% of branches | run 11, sign-off coverage check |

## Status

Release 1.1 is signed off. Run 11 gives SIGNOFF PASS in both modes and at every corner
(28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge),
and every own check passes on the same layout: the bench with its probes at 16 and
8 lanes, the scan shift through all eight chains, the four-state reset check, the power ratios,
the clock report at each corner and mode, the view check, the SLVT share, the floorplan and scan
targets against the committed outline, and the slack and router counts of the flow. The
release run of the sign-off command (`--release`, at commit dd6be57 on run 11's build) gives
SIGNOFF PASS with 29 checks, its record check finding every one of 21 figures as recorded. No item is pending (there is no `signoff/pending`).

Closed in release 1.1: the hand-off has a Liberty view for each mode (functional and scan shift)
at SS and FF, and each view takes margins, port bit by port bit, from flat timing of the routed
layout, so that no view reads a port better than the layout (by more than 0.4 ps in run 11). The
view check is one-sided and was seen to fail on the views of release 1.0. The outline of this
configuration stands as committed figures (`flow/outlines/`), and the floorplan check holds the
layout to them.

Still open: three mutants survive in the sign-off command's mutant check, because only a clock
edge or a macro write shows them and its bench may not probe inside the design. Our own probe
runs catch all three (`make bench-probes-fault`). The bench runs at L = 8 on RTL only, and at
L = 8 the outline rule gives a core too narrow for the macro row. The view check does not time
the reset pins.

The RTL is frozen at run 8. Its last change, a master clock gate for the datapath, was asked for
by the idle-power measurement of run 7 (run record Datapath clock gate). A later RTL change
needs a reason from a report, a review or a failing test.

Figures that pass through the SRAM rest on its typical-only timing view with a 10% derate, and
its power on its Liberty and the 3 mW that the specification adds, so they are estimates. The kit
has no LVS deck and no sign-off DRC deck of its own: the sign-off command traces the GDS's metal to
the cells' pins and runs the flow's KLayout deck on a sample of windows.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks, the bench with its probes at L = 16 and L = 8 and the probes' fault runs, the flow
at full size through detailed routing and the post-route ECO stage with its own checks, the
sign-off command's early run on the placed layout, equivalence of the routed netlist with the RTL,
the scan shift simulation through every chain and the reset X check. Other targets:

| target | result |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement and reports in `build/noise_cut_met/` |
| `make final` | clock tree, routing, fill, the ECO stage, `final.def`, `final.v`, `final.spef`, `final.gds`, picture |
| `make eco ECO_CHANGES=file.tcl` | the ECO stage with a list of changes, repaired and routed incrementally |
| `make views` | Liberty views of both modes at SS and FF with their margins, LEF, SPEF, netlist and SDC |
| `make handoff` | every view, the power activity and reports, and a manifest in `build/noise_cut_met/handoff/` |
| `make check-views` | the views read as the chip reads them, and each port bit's timing against flat timing |
| `make signoff` | the whole sign-off run (recorded in `runs/signoff.csv`) and every own check on the final layout |
| `make power-ratios` | idle and partial-load power against full load, from the bench's runs on the netlist |
| `make bench-probes`, `make bench-lanes8` | the bench with its probes at L = 16 and L = 8 |
| `make record-pictures` | the placement picture by unit and the congestion map in `runs/` |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a cache
folder, so that results survive a fresh checkout.

## Tools

The project needs the sign-off command `signoff` (runs 7 to 10 used version 1.6d), which judges
every result, and the tools named in `tools/README.rst`, which run synthesis, placement and routing, simulation and equivalence.
OpenROAD draws the pictures (ImageMagick's `magick` cuts them to 16 colours), KLayout merges the
GDS, OpenROAD and OpenSTA time the ports for the views' margins and their check, Yosys reads the RTL's ports for the view check, Verilator runs the bench under the sign-off
command, and Python 3 with pytest runs the reference model. The ASAP7 platform of the installed
OpenROAD flow scripts supplies the cells, the SRAM views and the technology files, and is used
where it lies.
