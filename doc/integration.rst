=====================================
Noise-cut MET unit: integration notes
=====================================

The block is one flat level, ``noise_cut_met``, hardened in ASAP7 with its eight
``fakeram_256x64`` macros inside it. The chip places six copies. There is no hierarchy inside
the block, so flat timing across levels has nothing to join at this level, and the block's own
sign-off times every register and macro pin in one netlist. These notes give what the chip
needs to place, supply, clock, time and test a copy. Ports and registers are specified in the
interface document, and the function in the specification.

Every layout figure below comes from run 8, the layout on which the RTL was frozen (run record
Datapath clock gate). Figures that rest on the SRAM's typical-only view are estimates, and the
last section lists them. Run 9, the run of release 1.0, rebuilt this layout byte for byte
from a clean checkout, and its sign-off run, clock report and view check gave the same figures.
Release 1.1 changes only the hand-off views and the way the outline is kept (run record Release
1.1 views), and its run 11 rebuilt the same layout again.

Release 1.2
===========

Release 1.2 adds the sticky SATURATED flag in STATUS bit 11 and reads ID 0x4E434D02, as a
functional ECO on release 1.1's final database (specification, sections Result saturation and
Releases and the ECO). For the chip it is release 1.1 with these differences:

- No cell of release 1.1 moved. The outline, the pins and their order, the supply grid, the
  keep-out and the clock tree's cells are release 1.1's, and so are every figure of this document
  that the ECO does not name below.
- ``apb_wdata[11]`` is now read. It has an input buffer at its pin like the other data bits, and
  the bits that nothing reads are ``apb_wdata[31:12]``.
- Eight flops joined the scan chains, each ahead of a neighbour on its clock. Chain 4 has 1,622
  flops and returns its input as shifted in, chain 6 has 1,627 and returns it inverted, and chain
  7 has 250. The table under Scan gives release 1.1's chains.
- The hand-off comes from ``make eco-handoff``, in ``build/eco/tree/build/noise_cut_met/handoff/``,
  with the same files as release 1.1's. Its manifest adds the hashes of the patch and of release
  1.1's final database, and ``make eco-check-views`` checks its views as ``make check-views``
  checks release 1.1's.

The view check of release 1.2's hand-off (run 12) finds no bit that a view reads better than flat
timing, and the largest pessimism of any bit is 16.6 ps (APB hold at SS, as in release 1.1),
5.8 ps for the result outputs, 6.2 ps for the scan ports and 0.5 ps for the tower inputs and
``scan_en``. The worst slack of each group moves by at most 4.2 ps from release 1.1's (APB setup
at SS, now 455.6 ps). The release notes give the full table.

Release 1.3.2, the eight-lane derivative
========================================

Release 1.3.2 is release 1.2's function at L = 8, for a chip that has less room for each unit,
with the configuration sender held idle through a core reset (section Resets). It keeps one event in each 666-cycle slot, reads PARAMS as 0x08 and ID as 0x4E434D02, and is laid out
from its own RTL in an outline of its own (specification, section Floorplan at L = 8). Ports,
registers, the result word, clocks, resets, modes, port budgets and the keep-out rule are those of
release 1.2. Die, macros and pins are release 1.3.1's, which keeps the fault. The figures below are
from run 32 (run record Configuration after a core reset), and the hand-off comes from ``make
lanes8-handoff``,
in ``build/lanes8/tree/build/noise_cut_met/handoff/``, with the same files as release 1.1's. ``make
lanes8-check-views`` checks its views as ``make check-views`` checks release 1.1's.

The die is 168.642 x 113.400 um (19,124 um²) and the core 166.482 x 111.240 um, 1.08 um inside each
edge, as committed in ``flow/outlines/noise_cut_met_lanes8_R_L.tcl``. The keep-out is the 30 x 30 um
square at the south-east corner, x from 138.642 to 168.642 um and y from 0 to 30 um. The eight
macros stand in two rows of two face-to-face pairs, each macro 16.72 x 42.0 um:

=======================  ========  ===========================  ====================================
pair (channel)           row       A, lower-left corner         B, lower-left corner
=======================  ========  ===========================  ====================================
0                        north     MY at 24.840, 70.320 um      R0 at 49.560, 70.320 um
1                        north     MY at 68.440, 70.320 um      R0 at 93.160, 70.320 um
2                        south     R180 at 24.840, 1.080 um     MX at 49.560, 1.080 um
3                        south     R180 at 68.440, 1.080 um     MX at 93.160, 1.080 um
=======================  ========  ===========================  ====================================

Pins of release 1.3.1's final layout, which ``flow/outlines/noise_cut_met_lanes8_pins.csv`` holds
and ``make lanes8-pins`` checks, measured from the die's south-west corner along the west and east
edges and from its north-west corner along the north edge:

=====  =====  ===================================================  ==========================================
side   layer  ports                                                place along the edge
=====  =====  ===================================================  ==========================================
west   M4     ``tower_valid``, ``tower_start``, ``tower_data``     15.08 to 98.22 um
west   M4     ``clk_core``, ``core_reset_n``                       98.12 and 98.32 um
east   M4     ``result_valid``, ``result_data`` (89 pins)          94.19 to 105.32 um
north  M5     ``apb_*``, ``pclk``, ``presetn`` (82 pins)           112.04 to 166.57 um
north  M5     ``scan_en``, ``scan_in[7]``, ``scan_out[7]``         111.95 to 122.12 um
north  M5     ``scan_in[6:0]``, ``scan_out[6:0]``                  2.12 to 144.97 um, one pair above each
                                                                   seventh of the core
south  none
=====  =====  ===================================================  ==========================================

The M7 supply straps are those of release 1.1's grid, 16 on each rail from x = 2.704 um (VDD) and
2.064 um (VSS) every 10.88 um. With the chip's M8 straps at the same 30 um pitch and offsets as
for release 1.1, VDD is fed at 64 points (y = 8.571 um plus multiples of 30 um) and VSS at 48 (y =
23.571 um plus multiples of 30 um), as ``signoff/feed_points_lanes8.toml`` lists them (``make
lanes8-feed-points``). Static IR drop of run 32 (sign-off command, typical corner): 1.68% (11.8 mV)
on VDD and 2.33% (16.3 mV) on VSS. The worst point lies at the north edge over the north macro
row, 28 um from the last VSS feed row, which is nearly the farthest that any offset of the chip's
VSS straps can leave it. A copy whose M8 straps fall elsewhere must still be checked with its own
feed points.

The clock report of run 32 (routed layout, extracted parasitics, late rising arrival, 5% OCV):

======  ========  ==============  =======  =======  =======  ========  ======================
corner  clock     sinks           min      mean     max      spread    port register offset
======  ========  ==============  =======  =======  =======  ========  ======================
SS      clk_core  7,596 flops     344.0    355.7    363.5    19.5      11.7
SS      clk_core  8 SRAMs         358.3    360.9    364.1    5.8       8.4
SS      pclk      250 flops       260.5    263.1    265.6    5.1       2.6
FF      clk_core  7,596 flops     191.7    201.7    209.0    17.3      5.5
FF      clk_core  8 SRAMs         204.0    207.3    211.3    7.2       9.6
FF      pclk      250 flops       140.1    143.0    148.4    8.3       5.3
======  ========  ==============  =======  =======  =======  ========  ======================

All figures are in ps, and the shift mode reads the same. The chip balances its registers on the
ports against these means, as for release 1.1 (section Port timing). The seven ``clk_core`` chains
hold 1,085 flops each but chain 6 with 1,086, and chain 7 holds the 250 ``pclk`` flops. The
derivative's constraints derate the SRAM's typical-only view by 1.46 x 1.05 late and 0.72 x 0.95
early, where releases 1.1 and 1.2 use 10% (design review, row D3).

The view check of run 32 finds no bit that a view reads better than flat timing by more than
0.6 ps, within the 2 ps noise. The largest pessimism of any bit is 17.5 ps (APB hold at SS), 5.9
ps for the result outputs, 6.3 ps for the scan ports and 0.1 ps for the tower inputs and
``scan_en``, each within the stated figure of its group (section Timing views and their check).

Release 1.4
===========

Release 1.4 is release 1.2's layout, cell for cell and wire for wire, timed and characterized under
corrected SRAM timing. The SRAM's view is typical only, and releases 1.1 and 1.2 derated it by 10%
at every corner. Release 1.4 derates its delay arcs by the ratio of the kit's cell delays between
the corner and TT as well as by OCV (design review, row D3): 1.46 x 1.05 = 1.533 late and
0.72 x 0.95 = 0.684 early, so that the 218 ps from clock to read data reads 334 ps at SS and
149 ps for hold at FF. The macro's setup and hold checks keep the view's 50 ps (specification,
section Clock tree and timing budgets). Every figure of release 1.2 holds for release 1.4 but those
named here.

The corrected derate stands in ``timing_eco/sram_derate.patch``, applied after release 1.2's patch
in ``build/timing_eco/tree``. The post-route repair timed release 1.2's final database under it,
found nothing to repair, and left it as it was, so the final DEF, the LEF, the netlist and the
SPEF are release 1.2's byte for byte, and the GDS differs only in the dates of its library and cell
records. The hand-off comes from ``make timing-eco-handoff`` in
``build/timing_eco/tree/build/noise_cut_met/handoff/`` with the same files as release 1.2's, and
its manifest adds the hashes of the constraint patch and of release 1.2's final database.
``make timing-eco-check-views`` checks its views.

No port path passes through an SRAM, so the port timing of the views does not change. Against
release 1.2's views, release 1.4's differ in these lines only:

- the ``minimum_period`` on ``clk_core`` in both FF views, 416.3 ps instead of 375.0 ps, since
  the read data leaves the macro later,
- the derate of the SRAM in both SDC files (0.684 early and 1.533 late instead of 0.90 and 1.10).

The view check of release 1.4's hand-off (``make timing-eco-check-views`` on run 17's build)
passes with the same table as release 1.2's: no bit reads better than flat timing by more than
the noise, and the largest pessimism of any bit is 16.6 ps (APB hold at SS).

The paths into and out of the SRAMs all meet their checks at SS, TT and FF in both modes (run
record Release 1.4, run 15). The read data now has at least 208.7 ps of setup slack at SS and
119.6 ps of hold slack, and the tightest hold at a macro pin is 8.6 ps at FF (write data of
channel 2), which the corrected derate does not change.

Release 1.5
===========

Release 1.5 is release 1.4's layout with 15,067 cells resized in place to save power: leaf clock
buffers one drive down and to RVT, other clock buffers to RVT, other cells to RVT, and flops from
SDFHx2, x3 and x4 to SDFHx1. No cell is added, moved or removed, and the ports, the pins of the
abstract, the netlist's connections, the constraints and the function are release 1.4's. The
abstract differs from release 1.4's only in the obstructions of the 2,062 rerouted nets, and the
netlist only in the masters. Every figure of release 1.4 holds but those named here, all from
run 21 (run record Release 1.5).

- **Power.** Full-load standard-cell power at TT is 19.32 mW by our method (20.06 in release
  1.4), partial load 8.92 mW and idle 0.30 mW. The sign-off command's power check gives 76.26 mW
  with the SRAMs (77.01 in release 1.4): 19.15 mW of standard cells and 57.11 mW of SRAMs. The
  static IR drop is 2.25%, as before.
- **Clock.** The clock reaches the registers later, and the leaves spread wider: mean arrival of
  ``clk_core`` 389.2 ps at SS, 278.6 ps at TT and 216.1 ps at FF (362.3, 262.4 and 206.0 ps in
  release 1.4), skew 57.9 ps (22.5), port skew 23.5 ps (12.0) within the clocks check's bound, and clock-pin
  slew at TT 40.8 ps of 60 (32.9). The port budgets count from the mean arrival, so a chip that
  balances its clock to the block's views gets the new latency from them.
- **Port timing.** The view check passes, and the margins of the port groups in flat timing fall:
  tower inputs 23.0 ps of setup at SS and 11.6 ps of hold at FF (32.0 and 22.1 in release 1.4),
  result outputs 53.3 ps of setup at SS (121.3), APB hold at FF 7.4 ps (11.5) and the scan ports'
  hold at FF 5.9 ps (15.0). The largest pessimism of any bit is 14.1 ps (APB hold at SS). The
  minimum period on ``clk_core`` in the FF views is 405.4 ps (416.3).
- **Timing inside.** Setup at SS is +2.5 ps and hold at FF +1.7 ps (+11.1 and +6.8 in release
  1.4), so the block keeps less margin for a chip's own variation than release 1.4 does.

The hand-off comes from ``make power-eco-handoff`` in ``build/power_eco/tree/build/noise_cut_met/
handoff/``, with the same files as release 1.4's, and its manifest adds the hashes of the
constraint patch and of release 1.4's final database. ``make power-eco-check-views`` checks its
views.

Release 1.6.1
=============

Release 1.6.1 is release 1.2's sixteen-lane block with its tower buffer in four
``fakeram_256x128`` macros, and with the configuration sender held idle through a core reset
(section Resets). Nothing changes at the boundary: the die, the keep-out, the ports, the register
map with its ID and every pin of the abstract are release 1.2's, supply straps included. ``make
sram128-abstract`` compares the abstract's size and 323 pins in 355 shapes, the die area and the
keep-out's five blockages with release 1.2's and finds them equal. Inside, the four macros stand
in two pairs along the north edge, from 22.68 to 66.20 um and from 96.12 to 139.64 um, from 43.44
um up to the core's top edge. Every figure here is from run 31 (run record Configuration after a
core reset). Release 1.6, which keeps the fault, had the same boundary.

- **Clock.** The mean arrival of ``clk_core`` at the registers is 346.3 ps at SS, 249.7 ps at TT
  and 196.1 ps at FF (362.3, 262.4 and 206.0 ps in release 1.2). The sign-off command's clocks
  check gives a skew of 19.8 ps (22.5) and a port skew of 11.8 ps (12.0). A chip that balances its
  clock to the block's views gets the new latency from them.
- **Power.** Full-load standard-cell power at TT is 20.23 mW by our method (20.06 in release 1.2),
  partial load 9.44 mW and idle 0.42 mW. The sign-off command's power check gives 60.63 mW in all
  (77.01), of which 40.58 mW are the four SRAMs (57.11 for the eight), an estimate from the
  typical-only view and the limits' 6 mW a macro.
- **IR drop.** The static drop is 1.58% on VDD (11.1 mV) and 1.14% on VSS (8.0 mV), against 2.25%
  and 1.67% in release 1.2. The worst point lies at the north end of channel 0, at a leaf clock
  buffer at (41.4, 127.2) um. The feed points are release 1.2's.
- **Port timing.** The view check passes. In flat timing the tower inputs keep 40.5 ps of setup at
  SS and 24.1 ps of hold at FF (32.0 and 22.1 in release 1.2), the result outputs 81.1 ps of setup
  at SS (121.3), APB hold at FF 18.3 ps (11.5) and the scan ports' hold at FF 18.0 ps (15.0). The
  largest pessimism of any bit is 18.9 ps (APB hold at SS).
- **Timing inside.** Setup at SS is +20.0 ps and hold at FF +8.8 ps.

The hand-off comes from ``make sram128-handoff`` in ``build/sram128/tree/build/noise_cut_met/
handoff/``, with release 1.2's files, and its manifest adds the hashes of the copy's patches.
``make sram128-check-views`` checks its views.

Release 1.7
===========

Release 1.7 is release 1.2's sixteen-lane block at 623 ps (1.603 GHz, 40 times the bunch clock), a
faster speed grade in release 1.2's place. The die, the keep-out, the ports, the register map with
its ID and every pin of the abstract are release 1.2's, supply straps included, and ``make
fast-abstract`` finds the abstract's size and 323 pins in 355 shapes, the die area and the
keep-out's five blockages equal to release 1.2's. The eight macros stand where release 1.2 has
them. Every figure here is from run 26 (run record Release 1.7).

- **Clock.** ``clk_core`` runs at 623 ps. The port budgets stay 270 ps in and 340 ps out, counted
  from the mean clock arrival at the port registers, as for release 1.2. The sign-off command gives
  a mean arrival of ``clk_core`` of 304.7 ps at SS, 223.3 ps at TT and 177.9 ps at FF (362.3, 262.4
  and 206.0 ps in release 1.2), shorter because setup repair took most clock gates to LVT. The eight
  SRAM clock pins lie within 13.2 ps of the registers' mean in our clock report. The sign-off
  command's clocks check gives a skew of 24.3 ps and a port skew of 12.2 ps. A chip that balances
  its clock to the block's views gets the new latency from them.
- **Port timing.** The view check passes. In flat timing at 623 ps the tower inputs keep 36.2 ps
  of setup at SS and 31.1 ps of hold at FF, the result outputs 76.0 ps of setup at SS and 49.6 ps
  of hold at FF, APB hold at FF 11.7 ps, and the scan ports 3.4 ps of setup at SS in the
  functional mode (half a period) and 7.8 ps of hold at FF. The largest pessimism of any bit is
  16.6 ps (APB hold at SS).
- **Power.** Full-load standard-cell power at TT is 21.80 mW by our method (20.06 in release 1.4),
  partial load 10.16 mW and idle 0.40 mW, with 0.105 mW of leakage (0.042). The sign-off command's
  power check gives 83.30 mW in all (77.01), of which 61.68 mW are the eight SRAMs, an estimate from
  the typical-only view and the limits' 3.25 mW a macro.
- **IR drop.** The static drop is 2.50% on VDD (17.5 mV) and 1.74% on VSS (12.2 mV), against 2.25%
  and 1.67% in release 1.2, at the same place, a leaf clock buffer in the channel of the second
  pair at (63.1, 127.2) um. The feed points are release 1.2's.
- **Spare cells.** 1,064 spare cells stand in 28 islands, named ``spare_<island>_<kind>_<n>``, with
  inputs tied low and outputs open. The hand-off's ``noise_cut_met_spares.csv`` gives each one's
  name, master, place and island. They draw no dynamic power and are in no chain and on no clock.
- **Timing inside.** Setup at SS is +4.4 ps at 623 ps and hold at FF +4.9 ps (TT +15.2, SS +22.1).
  10.5% of the cells are SLVT.

The hand-off comes from ``make fast-handoff`` in ``build/fast/tree/build/noise_cut_met/handoff/``,
with the files of release 1.2's hand-off and the spare table, and its manifest adds the hashes of
the copy's three patches. ``make fast-check-views`` checks its views.

Release 1.8.1
=============

Release 1.8.1 is release 1.7 with CONTROL bit 1, ``cut_bypass``, and the configuration sender
held idle through a core reset (section Resets), made by a metal-only ECO on release 1.7's routed
layout. Its cells, their places and masters, the die, the keep-out, the ports
and every pin are release 1.7's, and ``make metal-eco-abstract`` finds the abstract's size and 323
pins in 355 shapes, the die area and the keep-out's five blockages equal to release 1.7's. The
boundary, the clock and the port timing do not change. The register map gains CONTROL bit 1 and
the ID 0x4E434D03 (interface document, section Registers). Every figure here is from run 30 (run
record Configuration after a core reset). Release 1.8, which keeps the fault, differs from it in
one spare gate and three nets.

- **Masks.** The fix redraws M1 to M7 and V1 to V6 and leaves V0, V7, M8, V8, M9, V9 and Pad as
  release 1.7 drew them, which the sign-off command's frozen check holds. The hand-off's
  ``noise_cut_met_metal_eco_nets.csv`` lists the 104 changed nets with their layers, and
  ``noise_cut_met_metal_eco_layers.txt`` the layers.
- **Clock.** Eight spare flops joined eight clock nets, and their other sinks arrive 0.4 to 6.7 ps
  later at SS (``make metal-eco-clock-leaves``). The sign-off command gives the same mean arrival
  of ``clk_core`` as release 1.7 at SS, 304.7 ps, and a port skew of 12.3 ps.
- **Port timing.** Setup at SS is +2.7 ps at 623 ps, on the same scan input in the functional mode
  as release 1.7's +4.4 ps, and hold at FF +4.9 ps (TT +15.2, SS +22.1).
- **Power and IR drop.** With the bit at 0 the full load is 21.80 mW at TT by our method and the
  power check's total 83.30 mW, as in release 1.7, and the static drop is 2.50% on VDD and 1.74% on
  VSS.
- **Spare cells.** 47 spares are used and 1,017 left. The hand-off's ``noise_cut_met_spares.csv``
  marks each one used, with its part of the function, or free, and
  ``noise_cut_met_spares_used.csv`` gives each used spare's nets.
- **Scan.** The chains are release 1.7's. The eight new flops are in no chain, and the hand-off's
  ``noise_cut_met_unscanned.csv`` lists them with the reason. In a capture cycle the threshold
  copy is not controlled, so a test program loses about half the stuck-at faults of the fifteen
  write-data nets of the threshold file and their trees (design review, row P6).

The hand-off comes from ``make metal-eco-handoff`` in
``build/metal_eco/tree/build/noise_cut_met/handoff/``, with release 1.7's files, the change list,
the spare tables and the list of unscanned flops, and its manifest adds the hashes of the copy's
eight patches. ``make metal-eco-check-views`` checks its views.

Views
=====

``make views`` builds the hand-off views from the routed database, and ``make final`` the GDS:

=========================================  ====================================================
view                                       file under ``build/noise_cut_met/``
=========================================  ====================================================
layout                                     ``final.gds`` (SRAMs as black boxes, by name)
abstract                                   ``views/noise_cut_met.lef``
timing, functional mode, slow and fast     ``views/noise_cut_met_func_ss.lib``, ``views/noise_cut_met_func_ff.lib``
timing, shift mode, slow and fast          ``views/noise_cut_met_shift_ss.lib``, ``views/noise_cut_met_shift_ff.lib``
margins of each timing view                ``views/noise_cut_met_MODE_CORNER_margins.rpt``
netlist                                    ``final.v``
parasitics                                 ``views/noise_cut_met_ss.spef``, ``views/noise_cut_met_ff.spef``
constraints                                ``views/noise_cut_met.sdc``, ``views/noise_cut_met_shift.sdc``
=========================================  ====================================================

Each timing view is written in a session with only its own corner loaded, so that the fast view
carries fast clock-to-output times. The views are written from constraints without driving cells,
as a precaution against the port driver being counted into the arcs. The block's clock insertion
is inside the views, so input hold requirements at the ports are large, and the chip's clock tree
must allow for them (section Port timing). Each view then takes margins, port bit by port bit,
so that it never reads a port better than flat timing of the routed layout (section Timing views
and their check).

The chip times the block with the functional views in its mission mode, with ``scan_en`` held
low, and with the shift views while it shifts the scan chains. The shift views are the only ones
with arcs on ``scan_en``, and their clocks run at the shift period of 10 ns. For capture cycles
the functional views apply.

The hand-off SDC gives the port budgets against register pins inside the block. A chip that only
has the Liberty view reads them as plain figures.

Outline and pins
================

The die of run 8 is 187.272 x 128.520 um (24,068 um²), and the core 185.112 x 126.360 um, 1.08 um
inside each edge. From release 1.1 on, this outline, the macro places and the pin regions stand
as committed figures in ``flow/outlines/noise_cut_met_lanes16_R_L.tcl``, which the floorplan
reads and the floorplan check holds the layout to. The eight macros stand in a row along the north edge, from 1.08 to 173.32 um and
from 85.44 um up to the core's top edge. The block uses M1 to M7, and the chip may route across it
on M8 and M9.

Pins of the final layout of run 8:

=====  =====  ===================================================  =========================================
side   layer  ports                                                place along the edge
=====  =====  ===================================================  =========================================
west   M4     ``tower_valid``, ``tower_start``, ``tower_data``     70.86 to 83.34 um from the south-west
              (130 pins)                                           corner
west   M4     ``clk_core``, ``core_reset_n``                       80.94 and 83.44 um, beside the tower pins
east   M4     ``result_valid``, ``result_data`` (89 pins)          89.68 to 113.29 um from the south-east
                                                                   corner
north  M5     ``apb_*``, ``pclk``, ``presetn`` (83 pins)           156.78 to 185.20 um from the north-west
                                                                   corner
north  M5     ``scan_en``, ``scan_in[7]``, ``scan_out[7]``         156.68 to 170.41 um
north  M5     ``scan_in[6:0]``, ``scan_out[6:0]``                  2.12 to 169.36 um, one pair above each
                                                                   seventh of the core (section Scan)
south  none
=====  =====  ===================================================  =========================================

Each signal pin is a shape 0.024 um wide that reaches 0.084 um into the die, on its layer's track
grid. The abstract gives every pin's exact place.

Keep-out
========

The 30 x 30 um square at the south-east corner (x from 157.272 to 187.272 um, y from 0 to 30 um) is
reserved for the chip's process and thermal monitor. It holds no cells, no rows and no shapes on
M1 to M4. Above M4 the block's own supply grid crosses it, and a few of its signal wires touch it:

======  ====================================================================  =====================
layer   shapes of run 8 inside the square                                     tracks left free
======  ====================================================================  =====================
M5      12 vertical supply straps 0.12 um wide, in VDD and VSS pairs every    about 90%
        5.4 um, and parts of four signal wires
M6      12 horizontal supply straps 0.288 um wide, in VDD and VSS pairs       about 85%
        every 5.4 um, and parts of the same four signal wires
M7      four supply pins 0.544 um wide (VDD at x = 165.904 and 176.784 um,    about 90%
        VSS at x = 165.264 and 176.144 um)
M8, M9  nothing                                                               all
======  ====================================================================  =====================

The four signal wires reach no more than 6 um into the square, at its north-west corner (west of
x = 163.1 um and north of y = 24.8 um). The monitor can therefore be wired on M5 to M7 between the
straps, or from M8 and M9. The straps carry the block's supply and must stay whole.

Supply
======

The block's supply pins are its M7 straps, which run from y = 1.07 to 127.45 um:

=====  =======  ==============================  ======  ==========
net    straps   x of the strap centres          width   pitch
=====  =======  ==============================  ======  ==========
VDD    17       2.704 um, then every 10.88 um   0.544   10.88 um
VSS    17       2.064 um, then every 10.88 um   0.544   10.88 um
=====  =======  ==============================  ======  ==========

Nothing of the block is on M8 or M9. The chip's M8 straps should cross the M7 straps with a pitch
of 30 um for each rail, VDD and VSS rows 15 um apart. The IR figure below assumes exactly this
grid, with the VDD straps at y = 8.571 um plus multiples of 30 um in the block's own coordinates
and the VSS straps at y = 23.571 um plus multiples of 30 um, which gives 68 feed points on each
rail (``signoff/feed_points.toml``, written by ``make feed-points``). A copy whose M8 straps fall
elsewhere is fed from other points, and its drop must then be checked with feed points of its own.

Static IR drop of run 8 (sign-off command, typical corner, 0.7 V supply, supplies ideal at the
feed points):

=====  =================  =========================================  ==============================
rail   drop in the block  worst point                                left to the chip's grid
=====  =================  =========================================  ==============================
VDD    2.25% (15.8 mV)    a clock buffer in pair 1's channel at      0.75% (5.2 mV) of the 3% limit
                          (63.1, 127.2) um
VSS    1.67% (11.7 mV)    the same buffer                            1.33% (9.3 mV)
=====  =================  =========================================  ==============================

The drop of the chip's own grid comes on top of the block's, so the chip's M8 and M9 may lose at
most 0.75% of the supply between its bumps and the feed points of each copy. The worst point lies
at the north edge between the macros, about 29 um from the nearest VDD feed row, because the
macro row draws most of the current. Run 8 draws 77.0 mW in all at the typical corner with one
event in each slot, 57.1 mW of it in the SRAMs, which is about 110 mA at 0.7 V for each copy.

Clocks
======

``clk_core`` runs at 674 ps and ``pclk`` at 10 ns, asynchronous to each other. Both trees are
inside the block and start at the clock pins. The clock report of run 8 (routed layout, extracted
parasitics, late rising arrival after the edge at the pin, 5% OCV) gives:

======  ========  ==============  =======  =======  =======  ========  ======================
corner  clock     sinks           min      mean     max      spread    port register offset
======  ========  ==============  =======  =======  =======  ========  ======================
SS      clk_core  11,349 flops    368.6    390.3    401.4    32.9      17.4 (limit 33.7)
SS      clk_core  8 SRAM pins     388.8    395.3    400.9    12.1      10.5
SS      pclk      248 flops       241.6    243.6    245.1    3.5       1.9
FF      clk_core  11,349 flops    212.1    220.3    229.4    17.4      8.4 (limit 33.7)
FF      clk_core  8 SRAM pins     223.4    226.9    230.2    6.8       9.8
FF      pclk      248 flops       126.5    130.4    134.8    8.3       4.4
======  ========  ==============  =======  =======  =======  ========  ======================

All figures are in ps. The shift mode has the same trees and the same figures. The port register
offset is the largest distance of a register on a port path from the mean arrival. Its limit is
5% of the period but at least 30 ps for ``clk_core``, and 500 ps for ``pclk``. The SRAM
clock pins are sinks of the same tree and arrive with the flops.

Port timing
===========

Port budgets count from the mean clock arrival at the port registers, taken midway between early
and late arrival. In run 8 that mean is 362 ps at SS and 206 ps at FF for ``clk_core``, and 224 ps
at SS and 121 ps at FF for ``pclk`` (sign-off command, clocks check). Every port has a hold budget
of 0 outside the block, and is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

=============================================  ========  ===============  ======================  =====
ports                                          clock     setup budget     no change before,       edge
                                                         outside          SS / FF
=============================================  ========  ===============  ======================  =====
``tower_*``                                    clk_core  270 ps input     362 / 206 ps            west
``result_*``                                   clk_core  340 ps output    362 / 206 ps            east
``apb_*``                                      pclk      4.5 ns each way  224 / 121 ps            north
``scan_in[6:0]``, ``scan_out[6:0]``            clk_core  337 ps each way  362 / 206 ps            north
``scan_in[7]``, ``scan_out[7]``                pclk      5.0 ns each way  224 / 121 ps            north
=============================================  ========  ===============  ======================  =====

The last column counts from the clock edge at the block's pin. An input must not change before
that time, which is the hold requirement that the chip must meet, and an output does not change
before it either. Because the block's tree is inside the copy, the chip must balance its own
registers on these ports against the block's insertion delay, not against the clock pin. The
chip's tree builder should take each copy's ``clk_core`` and ``pclk`` pins as sinks that already
carry the insertion delay (the timing views carry it as the clock tree path of each clock pin). A
chip register that feeds ``tower_data`` and is clocked when the edge reaches the block's pin would
otherwise need 206 ps of minimum path delay at FF, which means hold buffers on every one of the
130 tower pins.

With the trees balanced this way, the budgets leave the chip 270 ps from its launching register to
a tower pin and 340 ps from a result pin to its capturing register, within its own uncertainty.
Inside the block the port registers lie within the offsets of the clock table, which the block's
own timing already covers. The paths from both reset pins to their first synchronizer stage are
bounded to 674 ps inside the block and need no budget outside.

Resets
======

``core_reset_n`` resets the ``clk_core`` domain and ``presetn`` the ``pclk`` domain. Each is
asynchronous at the pin, active low, and passes a two-flop synchronizer in its own clock, and
``core_reset_n`` also passes one in ``pclk``. Every flop has a synchronous reset, so the clocks must
run while a reset is low, both clocks for ``core_reset_n`` and ``pclk`` for ``presetn``.

=================  ===========================  ==========================================
pin                clocks that must run         shortest low time
=================  ===========================  ==========================================
``core_reset_n``   ``clk_core`` and ``pclk``    40 ns (four ``pclk`` periods)
``presetn``        ``pclk``                     40 ns (four ``pclk`` periods)
=================  ===========================  ==========================================

The 40 ns come from the ``pclk`` side, whose domain takes four edges to reset, and they cover
``clk_core`` with a wide margin. After the pin rises, the domain stays in reset for two or three
more edges of its own clock. The core becomes ready with the first configuration word it receives
after its reset, and ``STATUS.core_ready`` shows it once a status word has crossed back. Each
round of a crossing takes about six ``pclk`` periods. In releases 1.3.2, 1.6.1 and 1.8.1 that
first word carries every CONTROL and K_FACTOR write made during the reset. The other releases can
hand the core an older word first and the written one a round later. With those, software that
changes the configuration during a core reset writes it again once STATUS shows ``core_ready``,
and starts no event within 75 ns of that write.

Scan
====

The block has eight scan chains, shifted with ``scan_en`` high and every clock at 10 ns. Chains
0 to 6 hold the ``clk_core`` flops and chain 7 the ``pclk`` flops, and no chain crosses a clock.
The chains of run 8, traced through its routed netlist and shifted end to end in the scan shift
simulation:

=====  ========  ======  ===============  ===================  =================================
chain  clock     flops   ``scan_in`` at   ``scan_out`` at      output
=====  ========  ======  ===============  ===================  =================================
0      clk_core  1,621   2.12 um          19.88 um             inverted
1      clk_core  1,621   28.62 um         40.14 um             inverted
2      clk_core  1,621   55.02 um         79.40 um             inverted
3      clk_core  1,622   81.42 um         104.17 um            as shifted in
4      clk_core  1,621   107.92 um        111.28 um            inverted
5      clk_core  1,621   134.32 um        149.20 um            inverted
6      clk_core  1,622   160.81 um        169.36 um            as shifted in
7      pclk      248     157.16 um        170.41 um            as shifted in
=====  ========  ======  ===============  ===================  =================================

The places are measured along the north edge from the north-west corner. The kit's scan flop has
an inverting output, so a chain returns its input inverted when it has an odd count of inversions,
as the last column shows. ``scan_en`` is a ``clk_core`` input on the north edge at 156.68 um, and
reaches both domains through a buffer tree. While it is high every clock gate is open and each SRAM
chip enable is held low, so shifting never reads or writes a macro.

The shift mode's constraints (``constraints/shift.sdc``) run both clocks at 10 ns, still
asynchronous to each other, with ``scan_en`` at 1. Every input and output, ``scan_en`` included,
has 2.0 ns outside the block against the mean arrival of its clock and a hold budget of 0, as in
the functional mode. In the functional mode ``scan_en`` is held at 0, so a change of ``scan_en``
is timed only at the shift period, and capture at 674 ps is not covered by these constraints. The
shift views give ``scan_en`` arcs against both clocks at the shift period (section Timing views
and their check).
Run 8 meets shift timing with +450 ps of setup slack at SS and +7.4 ps of hold slack at FF, the
latter on the scan links between flops.

Estimates
=========

The SRAM has a typical timing view only, used with a 10% derate at every corner in releases 1.1
and 1.2 and with the corner ratios in releases 1.3 and 1.4, and its power is its Liberty figure
plus the 3 mW that the specification adds for each macro. These figures rest on it and are
estimates:

- setup and hold of every path to or from a macro pin, including the read paths into the channel
  registers, and the macro's minimum period check,
- the total power (77.0 mW, of which 57.1 mW in the SRAMs) and the supply current of a copy,
- the IR drop of both rails.

The pin places, the scan chains and the port budgets do not depend on that view. Of it, the clock
figures use only the load of the SRAM's clock pin.

Timing views and their check
============================

``make handoff`` collects the views of the final layout in ``build/noise_cut_met/handoff/``, and
``make check-views`` reads them there as the chip will. Nothing of the folder is committed.

===================================  ======  =====  ==================================================
file                                 corner  mode   contents
===================================  ======  =====  ==================================================
``noise_cut_met.gds``                all     all    layout, SRAMs as black boxes
``noise_cut_met.lef``                all     all    abstract with pins, M7 supply straps, obstructions
``noise_cut_met_func_ss.lib``        SS      func   timing model with its margins
``noise_cut_met_func_ff.lib``        FF      func   timing model with its margins
``noise_cut_met_shift_ss.lib``       SS      shift  timing model with its margins
``noise_cut_met_shift_ff.lib``       FF      shift  timing model with its margins
``noise_cut_met_*_margins.rpt``      each    each   flat and model slack and the margin of each port bit
``noise_cut_met.v``                  all     all    routed netlist
``noise_cut_met_ss.spef``            SS      all    parasitics
``noise_cut_met_ff.spef``            FF      all    parasitics (the kit has one RC model)
``noise_cut_met_func.sdc``           all     func   constraints with the port budgets resolved
``noise_cut_met_shift.sdc``          all     shift  constraints with the port budgets resolved
``manifest.toml``                                   each file's corner, mode, source and SHA-256
===================================  ======  =====  ==================================================

The manifest also gives the commit, whether the tree held uncommitted changes, the hash of the
routed database and the run label (``make handoff RUN=...``). Files that other targets put under
``power/`` join the manifest with no corner or mode of their own. Both SDC files name reference
registers that were chosen with the slow corner loaded.

Modes of the views
------------------

The functional views are written from the functional constraints, with ``scan_en`` held low. The
shift views are written from the shift constraints with ``scan_en`` left free, because held at 1
it would have no arc at all. ``scan_en`` then keeps the shift budget of 2.0 ns against the mean
arrival of ``clk_core``, and gets the same budget against ``pclk``, since it also reaches the
``pclk`` flops and clock gates. Each budget times only its own clock's domain. With ``scan_en``
free, the shift views also time the functional paths at the shift period, which only adds arcs
with large slack.

Margins
-------

A timing model cannot know where the chip's registers on its ports stand. The block's budgets
count from a reference register at the mean clock arrival, and flat timing, as the sign-off
command does it, takes that register's late arrival for an input's setup check and its early
arrival for the hold check, with the specification's 5% OCV on its clock path. The wrapper in
which a view is timed puts the outside register at the mean itself. At SS the reference register
of ``clk_core`` arrives at 331.8 ps early and 390.4 ps late, 29.3 ps on either side of the mean of
361.1 ps, and that is most of what release 1.0's views read the tower inputs better than flat
timing (31.5 ps). The models themselves carry the derates: a model written with every derate at
1 had tower constraint tables about 22 ps lower.

The margins are taken port bit by port bit, in each mode at each corner:

1. Flat timing of the routed layout (OpenROAD on the final DEF with the views' SPEF, the mode's
   constraints with their port drivers, clocks propagated) gives each port bit's worst setup and
   hold slack. Paths from an input to registers and macros count as one kind, paths from
   registers to an output as another, and paths from an input to an output as a third, which is
   kept under the output.
2. The model without margins is placed in a wrapper with the same ports (OpenSTA), with the
   clocks, drivers and loads of the mode, and the budgets counted from the mean arrivals of step
   1. It gives the same slacks.
3. Where the model reads a bit better than flat timing, every arc of that bit and kind takes the
   difference, rounded up to 0.1 ps. An input's setup or hold constraint tables grow by it, an
   output's latest clock-to-output or path delay grows by it, and its earliest, which the model
   writes in the arcs with an ``sdf_cond``, shrinks by it. Where the model already reads a bit
   worse, the bit takes no margin.

The reset pins have no budget outside the block and take no margin. Each view's margins report
in the hand-off lists, for every bit, the flat slack, the model's slack and the margin, so that
any margin can be redone from it. The margins of run 11, in ps:

=======  ==========  ======================  ======================  =======================
group    check       func SS                 func FF                 shift SS and FF
=======  ==========  ======================  ======================  =======================
tower    setup       31.0 to 31.8            16.4 to 16.6            as func
tower    hold        31.0 to 32.2            16.3 to 17.3            as func
result   both        none                    none                    none
APB      setup       1.1 to 23.7, through    2.2 to 10.4, through    as func
                     paths 16.3 to 22.5      paths 7.8 to 11.1
APB      hold        0 to 24.0, through      0 to 10.1, through      as func
                     paths 0 to 12.6         paths 0 to 6.4
scan     setup       0 (outputs) to 31.5     0 (outputs) to 16.6     as func
scan     hold        0 (outputs) to 31.3     0 (outputs) to 16.4     as func
scan_en  setup       none (held low)         none (held low)         31.5 at SS, 16.5 at FF
scan_en  hold        none (held low)         none (held low)         24.0 at SS, 10.1 at FF
=======  ==========  ======================  ======================  =======================

The outputs (``result``, ``scan_out``, and the APB read data from registers) take none, because
the models already read them up to 5.7 ps worse than flat timing.

What the check reads
--------------------

The check loads the abstract with the kit's technology LEF, the four Liberty views, the routed
netlist and the RTL top as the front end elaborates it. It then requires:

- the same ports with the same directions and widths in the RTL, the netlist, the abstract and
  the four Liberty views,
- the supply pins ``VDD`` and ``VSS`` on M7 alone in the abstract, and as the supply pins of every
  view,
- the keep-out blocked whole on M1 to M4 in the abstract, and not whole on M5 to M7,
- in each view, a setup or recovery check (inputs) or a clock-to-output arc (outputs) against
  every clock that times the port bit in flat timing of the view's mode, and tree arcs for both
  clocks.

Bits that flat timing leaves untimed need no arc. These are ``apb_wdata[31:11]``, which no
register reads, and in the functional mode ``scan_en``, held low.

The port timing is then taken again, independently of the margins, in each mode at each corner.
Flat timing reads the routed netlist with its SPEF in OpenSTA, with ``constraints/func.sdc`` in
the functional mode and the shift views' constraints with their drivers in the shift mode, and
the trees propagated. The view timing places ``noise_cut_met`` from each Liberty view in a wrapper
as in step 2 above. The mean arrivals, which are also what the chip must balance its own port
registers against, are:

======  ===============  ============
corner  ``clk_core``     ``pclk``
======  ===============  ============
SS      361.1 ps         223.6 ps
FF      204.7 ps         120.6 ps
======  ===============  ============

The check compares every port bit, check and kind of path, and fails where a view reads a bit
better than flat timing by more than the noise, where a view lacks a path that flat timing has or
times one that it lacks, where a view reads a bit of a group worse than the group's stated
pessimism, and where any transition table of a view holds a negative value.

Noise and pessimism
-------------------

The margins are taken at the drivers, loads and slews that the check uses, so table
interpolation adds nothing there. What is left is the reference register. OpenROAD, which sets the
margins, and OpenSTA, which checks them, each pick the register nearest the mean, and at SS the
two picks differ by 0.4 ps of late arrival (0.0 at FF). The noise figure is 2 ps, which leaves
room for a pick 1.6 ps further off.

A view reads a bit worse than flat timing only where the model already did (no margin is taken
away), by up to 0.1 ps of rounding elsewhere. The stated pessimism of each group is its worst such
bit in run 11 at either corner and in either mode, plus the noise, rounded up:

=======  ===========================================  ===============
group    worst bit, run 11                            stated, ps
=======  ===========================================  ===============
tower    0.1 (rounding)                               3
result   5.7 (hold at SS)                             8
APB      16.6 (``apb_rdata`` hold at SS, 145 ps       19
         of slack or more)
scan     6.0 (``scan_out`` hold at SS)                8
scan_en  0.1 (rounding)                               3
=======  ===========================================  ===============

The worst slack of a group, which decides its timing at the top, reads at most 5.7 ps worse in a
view than in flat timing (result hold at SS), and 0.1 ps or less for the inputs.

Results
-------

The figures below are from the view check of run 11. Slack is the worst of each group in ps, and
optimism and pessimism are the largest amounts by which any bit of the group reads better or
worse in the view than in flat timing. The shift mode reads the same as the functional one at
every hold check and wherever the group has no shift budget of its own.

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

No bit reads better in a view than in flat timing by more than 0.4 ps. Release 1.0's views, the
functional ones without margins, read the tower inputs 31.5 ps better at SS and 16.4 ps at FF.

``make check-views-fault`` damages copies of the views and requires the check to refuse each with
its own message: the slow functional view without the ``apb_ready`` pin, the abstract with
``VDD`` on M6, the abstract without its M3 obstructions over the keep-out, the fast functional view
with one negative output transition, the four views without
margins, written as release 1.0 wrote its views (1,704 port checks read better than flat timing by
more than the noise), the slow functional view with the setup margin of ``tower_valid`` taken out (+31.5 ps),
and the fast shift view with 40 ps more setup on ``tower_data[5]`` (40.1 ps worse than flat
timing, against the 3 ps stated for the tower ports).

The GDS and the SPEF files are collected but not read by the check, and the check does not read
the SDC files either. It also does not time the reset pins, which have no budget outside the
block.
