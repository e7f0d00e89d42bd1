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

Views
=====

``make views`` builds the hand-off views from the routed database, and ``make final`` the GDS:

=========================================  ====================================================
view                                       file under ``build/noise_cut_met/``
=========================================  ====================================================
layout                                     ``final.gds`` (SRAMs as black boxes, by name)
abstract                                   ``views/noise_cut_met.lef``
timing, slow and fast                      ``views/noise_cut_met_ss.lib``, ``views/noise_cut_met_ff.lib``
netlist                                    ``final.v``
parasitics                                 ``views/noise_cut_met_ss.spef``, ``views/noise_cut_met_ff.spef``
constraints                                ``views/noise_cut_met.sdc``
=========================================  ====================================================

Each timing view is written in a session with only its own corner loaded, so that the fast view
carries fast clock-to-output times. The views are written from constraints without driving cells,
as a precaution against the port driver being counted into the arcs. The block's clock insertion
is inside the views, so input hold requirements at the ports are large, and the chip's clock tree
must allow for them (section Port timing).

The hand-off SDC gives the port budgets against register pins inside the block. A chip that only
has the Liberty view reads them as plain figures.

Outline and pins
================

The die of run 8 is 187.272 x 128.520 um (24,068 um²), and the core 185.112 x 126.360 um, 1.08 um
inside each edge. The eight macros stand in a row along the north edge, from 1.08 to 173.32 um and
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
round of a crossing takes about six ``pclk`` periods.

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
is timed only at the shift period, and capture at 674 ps is not covered by these constraints.
Run 8 meets shift timing with +450 ps of setup slack at SS and +7.4 ps of hold slack at FF, the
latter on the scan links between flops.

Estimates
=========

The SRAM has a typical timing view only, used with a 10% derate at every corner, and its power is
its Liberty figure plus the 3 mW that the specification adds for each macro. These figures of run
8 rest on it and are estimates:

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

============================  ======  =====  ==================================================
file                          corner  mode   contents
============================  ======  =====  ==================================================
``noise_cut_met.gds``         all     all    layout, SRAMs as black boxes
``noise_cut_met.lef``         all     all    abstract with pins, M7 supply straps, obstructions
``noise_cut_met_ss.lib``      SS      func   timing model
``noise_cut_met_ff.lib``      FF      func   timing model
``noise_cut_met.v``           all     all    routed netlist
``noise_cut_met_ss.spef``     SS      all    parasitics
``noise_cut_met_ff.spef``     FF      all    parasitics (the kit has one RC model)
``noise_cut_met_func.sdc``    all     func   constraints with the port budgets resolved
``noise_cut_met_shift.sdc``   all     shift  constraints with the port budgets resolved
``manifest.toml``                            each file's corner, mode, source and SHA-256
============================  ======  =====  ==================================================

The manifest also gives the commit, whether the tree held uncommitted changes, the hash of the
routed database and the run label (``make handoff RUN=...``). Files that other targets put under
``power/`` join the manifest with no corner or mode of their own. Both SDC files name reference
registers that were chosen with the slow corner loaded.

What the check reads
--------------------

The check loads the abstract with the kit's technology LEF, both Liberty views, the routed netlist
and the RTL top as the front end elaborates it. It then requires:

- the same ports with the same directions and widths in the RTL, the netlist, the abstract and
  both Liberty views,
- the supply pins ``VDD`` and ``VSS`` on M7 alone in the abstract, and as the supply pins of both
  views,
- the keep-out blocked whole on M1 to M4 in the abstract, and not whole on M5 to M7,
- in each view, a setup or recovery check (inputs) or a clock-to-output arc (outputs) against
  every clock that times the port bit in flat timing, and tree arcs for both clocks.

Bits that flat timing leaves untimed need no arc. These are ``scan_en``, held low in the functional
mode, and ``apb_wdata[31:11]``, which no register reads.

The port timing is then taken twice at each corner. Flat timing reads the routed netlist with its
SPEF and ``constraints/func.sdc``, with the trees propagated. The view timing places
``noise_cut_met`` from the Liberty view in a wrapper with the same ports, and gives it the clocks,
drivers and loads of the functional constraints. The wrapper has no clock tree, so its outside
registers are placed at the block's mean clock arrival from flat timing at the same corner, and
each budget is shifted by that arrival. These arrivals are also what the chip must balance its own
port registers against:

======  ===============  ============
corner  ``clk_core``     ``pclk``
======  ===============  ============
SS      361.1 ps         223.6 ps
FF      204.7 ps         120.6 ps
======  ===============  ============

Tolerance
---------

A model and flat timing differ for these reasons:

- OCV derates. Flat timing applies the specification's 5% to every cell and net, early and late.
  The views carry no derate. Their arcs match flat timing with every derate set to 1, so the
  views read the ports better than flat timing does. The error is about 5% of the reference
  register's and the capturing register's insertion plus the path between them, less what
  clock reconvergence returns on the shared trunk. For the shortest paths at SS that is
  0.05 x (2 x 361 + 100) = 41 ps. Setting the derates to 1 in flat timing moved the port group
  slacks by 9 to 42 ps at SS.
- The reference register. Flat timing counts each budget from one register's late or early
  arrival, the wrapper from the mean arrival.
- The clock port driver. The views were written without drivers, and the wrapper adds the
  ``BUFx2`` driver in front of the model, so the views interpolate its slew from their tables.
- Interpolation. Each arc is an 8 x 8 table, against the flat delay of each cell.

The last three together came to at most 13 ps at SS, in a separate flat session with the derates
set to 1.
The tolerance is the sum, 41 + 13 = 54 ps, rounded to 55 ps. A view of the wrong corner would
lie well outside it, since the tower setup slack differs by 164 ps between SS and FF, and a view
with a wrong time unit did in the fault test.

Results
-------

The figures below are from the view check of run 9. Slack is the worst of each port group in ps,
setup and hold, in the functional mode.

======  ======  ======  =====  =====  ==========
group   check   corner  flat   view   difference
======  ======  ======  =====  =====  ==========
tower   setup   SS      32.1   63.6   +31.5
tower   hold    SS      55.8   87.2   +31.4
result  setup   SS      121.1  119.6  -1.5
result  hold    SS      126.6  120.9  -5.7
APB     setup   SS      459.8  478.1  +18.3
APB     hold    SS      29.2   52.8   +23.7
scan    setup   SS      58.6   90.2   +31.5
scan    hold    SS      52.0   75.7   +23.7
tower   setup   FF      195.7  212.0  +16.4
tower   hold    FF      22.6   38.8   +16.2
result  setup   FF      218.1  217.7  -0.4
result  hold    FF      58.7   56.7   -2.0
APB     setup   FF      730.8  739.7  +8.9
APB     hold    FF      11.6   21.5   +9.9
scan    setup   FF      192.8  209.2  +16.4
scan    hold    FF      14.9   24.8   +9.9
======  ======  ======  =====  =====  ==========

Note that the views read the inputs up to 32 ps better than flat timing at SS, and 16 ps at FF,
because they carry no derate. The chip should not spend that margin. A port that closes at the
top with less slack than the difference above should be judged by flat timing across the
boundary.

``make check-views-fault`` damages copies of the views and requires the check to refuse each with
its own message: the SS view without the ``apb_ready`` pin, the abstract with ``VDD`` on M6, the
abstract without its M3 obstructions over the keep-out, and the SS view in units of 10 ps.

The check covers the functional mode only. The shift SDC is collected but not timed against the
views, and the GDS and the SPEF files are collected but not read.
