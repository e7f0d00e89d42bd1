==================================
Noise-cut MET unit: specification
==================================

The noise-cut MET unit computes the missing transverse energy (MET) of calorimeter events for the
Level-1 global calorimeter trigger ASIC. That ASIC carries six of these units and three ASICs
serve all 18 bunch crossings. Each unit therefore receives one whole event in every slot of 18
crossings. For each event the unit estimates the noise of 32 calorimeter regions, keeps the towers
that stand above their region's threshold, and projects them onto x and y. The result goes to the trigger's
decision logic on the far side of the die.

The unit is one flat level, ``noise_cut_met``, in ASAP7. It runs on ``clk_core`` at 1.483 GHz,
which is 37 times the 40.08 MHz bunch clock, so a slot is 666 cycles. Configuration and status go
through an APB3 slave on ``pclk``. Eight 256x64 SRAMs hold two event buffers, which lets one event
be written while the previous one is read back. The parameter ``LANES`` (L, 16 or 8) sets how many
towers are projected per cycle. The ports, tower and result formats, registers and every case in
which requests meet are specified in the document Noise-cut MET unit: interface.


Function and arithmetic
=======================

An event is 512 beats of eight 16-bit towers and covers 64 η rings by 64 φ indices. Tower ``t`` of
beat ``b`` lies in ring ``b/8`` at φ index ``8*(b%8) + t`` (integer division). The rings
arrive in order, eight beats to a ring. A tower carries a 12-bit ET in steps of 0.5 GeV and a mask
bit.

Four towers of rings ``2r, 2r+1`` and φ ``2j, 2j+1`` form a block. Region ``r`` is rings ``2r``
and ``2r+1`` (beats ``16r`` to ``16r+15``) and contains 32 blocks. Every tower counts in the
statistics, masked or not. The mask acts only in the projection, where a tower survives when its
mask bit is 0 and its ET is at least the threshold of its region.

All arithmetic is exact and bit-true to the reference model. Widths and ranges are:

=========  ==========================================================  ===================  =========
quantity   definition                                                  range                bits
=========  ==========================================================  ===================  =========
block sum  sum of the four towers of a block                           0 to 16,380          14
S1         sum of the 32 block sums of a region                        0 to 524,160         19
S2         sum of the squares of those block sums                      0 to 8,585,740,800   34
mean       ``floor(S1/32)``                                            0 to 16,380          14
variance   ``max(0, floor(S2/32) - mean^2)``                           0 to 67,076,100      26
RMS        ``floor(sqrt(variance))``                                   0 to 8,190           13
K          K_FACTOR register, unsigned 3.5 format (k = K/32)           0 to 255             8
threshold  ``floor((32*mean + K*RMS) / 128)``                          0 to 20,411          15
C, S       ``floor(16384*cos(2*pi*(phi+0.5)/64) + 0.5)``, and the      -16,364 to 16,364    16 signed
           same with sin
products   ``ET*C[phi]`` and ``ET*S[phi]`` of a survivor               magnitude up to      27 signed
                                                                       67,010,580
Ex, Ey     exact sums of the products over the survivors of the event  below 2^38           40 signed
ex, ey     ``sat20(floor((8192 - Ex) / 16384))``, and the same for Ey  -524,288 to 524,287  20 signed
MET        ``floor(sqrt(ex^2 + ey^2))``                                0 to 741,455         20
scalar     ``min(sum of survivors' ET, 1048575)``                      0 to 1,048,575       20
tag        accepted starts since core reset, this one included,        0 to 255             8
           modulo 256
=========  ==========================================================  ===================  =========

``sat20`` clamps to the signed 20-bit range. The sums are negated because the missing energy
points away from the visible energy, and adding 8192 before the division by 16384 rounds half up to
units of 0.5 GeV. Since the block sums are integers, ``floor(S2/32)`` is never below ``mean^2``, so
the clamp in the variance never acts and the RTL may leave it out. A threshold above 4095 removes
every tower of its region.

The threshold is in tower units. A block holds four towers, and dividing by 128 turns the block
mean and K times the block RMS (K in 32nds) into a per-tower cut. For example, a region with
mean 400 and RMS 64 at K = 64 (k = 2.0) gets the threshold ``floor((12800 + 4096) / 128) = 132``.

The result is one 88-bit word with ex, ey, MET, the scalar sum and the tag. The tag lets the
receiver see dropped events as gaps, because a dropped event still uses a tag.


Two-pass event flow
===================

We handle each event in two passes over one of two event buffers.

Pass 1 runs while the beats arrive. Each beat is written into the write buffer and feeds the region
statistics, which keep the pair sums of a region's first ring (32 values of 13 bits), form the
block sums from the second ring, and accumulate S1 and S2. At the end of a region the threshold
unit turns S1 and S2 into the region's threshold and writes it into the threshold file bank of
that buffer.

Pass 2 starts after the last beat. It reads the buffer back row by row, and each projection lane
compares its tower with the region's threshold, multiplies survivors by their cos and sin
coefficients and accumulates Ex, Ey and the scalar sum. The lane sums are then added up and the
result unit rounds, saturates and takes the root.

A buffer is four macros. Row ``a`` (0 to 255) holds beats ``2a`` and ``2a+1``, which are the 16
towers of ring ``a/4`` at φ ``16*(a%4) + i`` for tower ``i``. Macro ``m`` of a buffer holds towers
``4m`` to ``4m+3`` of each row as one 64-bit word. Even beats therefore write macros 0 and 1 and
odd beats macros 2 and 3, at address ``a = b/2``. Region ``r`` occupies rows ``8r`` to ``8r+7``.

At L = 16 pass 2 reads one row per cycle from all four macros, and lane ``i`` takes tower ``i``.
Lane ``i`` then only meets the φ values ``i, 16+i, 32+i`` and ``48+i``, and its cos and sin tables
have four entries each. At L = 8 each row is read in two halves (macros 0 and 1, then macros 2 and
3), lane ``i`` takes towers ``i`` and ``8+i``, and its tables have eight entries. Pass 2 takes
4096/L cycles.

While one buffer is read, the next event is written into the other. Everything that belongs to an
event travels with its buffer and never refers to "the current event":

- Each buffer has a context slot with the K and tag of its event, captured at the event's
  accepted start.
- The buffer index travels with every beat, with each region's S1 and S2 and with its threshold,
  so the threshold unit uses that buffer's K and writes that buffer's bank of 32 thresholds.
- Pass 2 carries the buffer index with every row, and the result takes the tag of the buffer it
  read.
- On a pass's last accumulate each lane moves its totals into its group-sum registers, and the
  next pass starts with a load instead of an add, so two passes can follow without a gap.

With one event per slot, event N's last beat comes at most 665 cycles after its start and its pass
issues the last read 2 + 4096/L cycles later (cycle 1,179 at L = 8). That is well before event N+2
needs the same buffer at cycle 1,332.


Event sequencing
================

A start (``tower_valid`` and ``tower_start`` both high) is accepted when the core's copy of the
enable bit is 1 and ``core_ready`` is 1. Every accepted start increments EVENT_COUNT and the tag
counter. The write buffer is the buffer that the last completed event did not use, or buffer 0
after a core reset. The buffers alternate only when an event completes, and the buffer of a
dropped event is written again by the next accepted start.

An accepted event completes with its 512th beat. Its pass 2 starts three cycles after that beat,
once the beat's write has reached the macros, or in the cycle after the previous pass has issued
its last read, whichever is later. This is a queue of one pending buffer. Note that the queue never
adds delay, because two completed events are always at least 512 cycles apart and a pass issues
its reads in 4096/L cycles. At L = 8 with back-to-back events the two conditions meet exactly.

A buffer is busy from its event's completion until its pass has issued the last read. An accepted
start whose write buffer is still busy loses its event (OVERRUN). It keeps its count and tag, but
it writes nothing into the busy buffer or its context slot. The running pass keeps its own tag.

This can only happen at L = 8. Event N+2 is written into the buffer of event N, and its start comes
at least 513 cycles after the last beat of event N, because the 512 beats of event N+1 lie in
between. Event N's pass issues its last read 2 + 4096/L cycles after that beat, which is cycle 514
at L = 8 and cycle 258 at L = 16. At L = 16 the buffer is therefore free 255 cycles before the
earliest start that could use it. At L = 8 a start at cycle 513 or 514 finds it busy, so OVERRUN
occurs at L = 8 when at most one idle cycle in all lies between the last beat of event N and the
start of event N+2.

Framing is tracked for every start, accepted or not. A start opens a frame of 512 beats, and beats
without a start belong to the open frame. The error flags follow from the frames:

- SHORT_EVENT is set when a start arrives inside the frame of an accepted event that has not
  been dropped. The partial event is dropped without a result.
- STRAY_BEAT is set by a beat without a start while no frame is open, once the first start since
  core reset has been seen. Earlier beats are dropped silently because the framing is unknown.
- OVERRUN is set as described above.
- SATURATED (release 1.2 only) is set by a result that leaves the block with Ex or Ey clamped to
  the 20-bit range or with the scalar sum saturated (section Result saturation).

Starts while disabled or not ready, and the beats in their frames, change nothing and set no flag.
The exact outcome of each case is tabulated in the interface document (section Tower stream). The
core keeps a pending bit for each error. When a status round starts, the pending bits move into
the status word and clear in the same cycle, and the pclk side ORs them into sticky flags.


Result saturation
=================

Release 1.2 adds the sticky flag SATURATED, STATUS bit 11, and moves the version field of ID to 2
(0x4E434D02). Release 1.1 has neither. Its sources are the frozen RTL, and release 1.2 is that RTL
with the ECO patch (section Releases and the ECO).

Ex and Ey leave the block rounded and clamped to 20 bits, and the scalar sum saturates at
2^20 - 1 (section Function and arithmetic). Both happen only far beyond any collision: with one
front-end channel stuck at full scale, about 130 towers at full scale on one side of φ fill the
20-bit Ex. The flag lets slow-control software see on one register read that such a result has
left the block since the flag was last cleared, without reading every result.

The result unit carries a flag beside the rounded fields. It is set for an event whose Ex or Ey
was clamped, or whose scalar sum was saturated, and a one-cycle pulse rises with ``result_valid``
for that event's result. The pulse is the fourth error pulse of the core and follows the other
three exactly: it is registered on ``clk_core`` as it arrives, kept in its own pending bit, moved
into the status word when a status round starts (a pulse in the cycle of a round start stays
pending for the next round), and ORed on the pclk side into the sticky flag, which a write of 1 to
bit 11 of STATUS clears. A status word that sets the flag at the edge of such a write leaves it
set. A core reset discards a pending pulse, and a pclk reset clears the flag. Each reset alone,
both together and the first access after each have the outcome that they have for the other
sticky flags (interface document, sections Resets and Requests that meet).

The flag is set at most 112 ns after the ``clk_core`` edge that raises ``result_valid`` for the
saturated result. The pulse register and the pending bit take two ``clk_core`` edges (1.3 ns). If a
status round started at that edge, the bit waits for the next one, up to 104 cycles (70.1 ns). The
request of the round that carries it reaches its first synchronizer stage at most 10 ns after it
rises, and three more pclk edges take it through the second stage, into the mirror and into the
flag (30 ns). The other error flags follow the same path and bound (interface document, section
Crossing delays). Results leave at least 512 ``clk_core`` cycles (345 ns) apart, so no other result
can leave the block between a saturated result and the flag: the flag reads 1 before the next
result's ``result_valid``.


Pass-2 pipeline and latency
===========================

The lanes form groups of four. At L = 16, group ``m`` takes the word of macro pair ``m`` and sits
south of it. The pipeline of group 0 is given below, with the cycle in which each register loads
for row ``a``, counted from the clock edge that captures the event's last beat.

======  ========================================================  ==============================
stage   work                                                      register loads in cycle
======  ========================================================  ==============================
P0      read address and chip enables registered in the channel   3 + a
P1      SRAM read, A/B multiplexer, channel read register         5 + a (macro clocked at 4 + a)
P2      lane input register and group threshold register          6 + a
P3      compare with the threshold, survivor flag register        7 + a
P4      operand registers, clocked only for survivors             8 + a
P5, P6  multiply in two stages                                    9 + a, 10 + a
P7      accumulate, clocked by the delayed survivor flag          11 + a
======  ========================================================  ==============================

Group ``m`` runs ``m`` cycles behind group 0, because its read address, read data, threshold and
group sum travel east with one register per group. A register chain cannot hand one threshold to
four groups in the same cycle. Skewing the data together with the threshold makes every tower meet
the threshold of its own region.

The latency is counted in clock edges, from the edge that samples an event's last beat at the
ports to the edge that raises ``result_valid``. It must not exceed 4096/L + 48 cycles (the
specification's ``latency_over_bound_cycles`` limit). The planned count is:

===============================================================  ======  =====
step                                                             L = 16  L = 8
===============================================================  ======  =====
last read address of pass 2 (3 + 4096/L - 1)                     258     514
group 0 accumulates the last row (+8)                            266     522
last group accumulates (+L/4 - 1)                                269     523
its lane totals, then the west group's sum (+2)                  271     525
rounding 1, squares 3, 40-bit root 20, output register 1 (+25)   296     550
bound 4096/L + 48                                                304     560
margin                                                           8       10
===============================================================  ======  =====

In general the count is ``4096/L + 36 + L/4``, which leaves ``12 - L/4`` cycles. Any stage added to
the pass-2 path or the result unit must be taken from this margin. The L = 8 column follows the
lane plan drawn for the derivative (section Floorplan at L = 8): two groups of four lanes, each
between its two channels, with one register per group in every chain and no stage added for
distance.

The thresholds are not on this path. A region's S1 and S2 are ready at most four cycles after its
16th beat, and the threshold unit needs at most 24 more. Region 31's threshold is therefore written
by cycle 28, and at L = 16 group 0 loads it for row 248 in cycle 254. The threshold unit takes one
region every 16 cycles, which matches the 16 beats of a region, and finds the 13-bit RMS with an
iterative root, one bit per cycle.


Clocks and resets
=================

========  ======  =======================================================================
clock     period  domain
========  ======  =======================================================================
clk_core  674 ps  tower input, buffers, lanes, result, core halves of the crossings
pclk      10 ns   APB registers and the pclk halves of the crossings, asynchronous to
                  clk_core
========  ======  =======================================================================

The clock uncertainties and port budgets are the specification's ``timing`` limits. Each reset pin
(``core_reset_n`` for clk_core, ``presetn`` for pclk) is asynchronous at the pin and passes a
two-flop ``reset_synchronizer`` in its own clock. Its output is a synchronous active-high reset,
and no flop in the block has an asynchronous pin. A synchronous reset needs a clock edge, so every
``clock_gate`` ORs its domain's reset into its enable and opens while the domain is in reset.
``core_reset_n`` also passes a second synchronizer clocked by pclk, through which the pclk side sees
a core reset.

Each reset pin must be held low for at least 40 ns, four pclk periods. We count the pclk edges
that must occur while the pin is low so that the whole domain is reset before the pin is
released:

1. The pin falls at an arbitrary time, and the first edge may sample it inside its setup window
   and miss it. (1 period)
2. The two synchronizer flops load in turn, and the synchronized reset becomes active. (2 periods)
3. The clock gates latch the open enable in the following low phase, and the next edge resets every
   flop behind them. (1 period)

In clk_core the same four edges take 2.7 ns, well within 40 ns, and an extra register stage in the
core's reset fan-out would still fit. The pclk count sets the minimum for both pins, because
presetn only has a pclk synchronizer and a core reset must also be caught by the pclk copy that
clears the mirror. After the pin rises, the domain stays in reset for two or three more edges of
its clock.

A reset of one domain alone is recovered without the other side's help:

- A core reset discards every open and queued event, the pending errors, the counts and the tag
  counter, sets ``result_data`` to 0 and clears ``core_ready``. The pclk registers (CONTROL,
  K_FACTOR and the sticky flags) keep their values. The core becomes ready again with the first
  configuration word it receives, and the mirror becomes valid with the first status word
  captured after the reset.
- A pclk reset returns CONTROL and K_FACTOR to 0, clears the sticky flags and marks the mirror
  invalid until the next status word is captured. The core keeps its last configuration and
  finishes the events it has, until the next configuration round brings enable 0.


Clock crossings
===============

Two words cross between the domains. The configuration word (enable and K, 9 bits) goes from pclk
to the core. The status word goes back and contains ``core_ready``, busy, the three error bits,
EVENT_COUNT, RESULT_COUNT and the last result, 157 bits in all. The last result is the
``result_data`` output register itself.

Each direction runs a free-running four-phase handshake. The sender loads the whole word into a
holding register and raises req, the receiver captures the word when it sees req high and answers
with ack, and each of req and ack passes a ``bit_synchronizer``. A round takes about six pclk
periods, mostly in the four synchronizer passes. Each half resets to idle with its own domain's
reset, and both pclk halves are also held idle while a core reset is seen: the receiver of the
status word, and in releases 1.3.2, 1.6.1 and 1.8.1 the sender of the configuration word (section
Configuration after a core reset). Both sides recover from either reset
because an idle half either answers the other's pending req or lets it start a new round.

A holding register has no reset and changes only when its sender starts a round. When a reset
drops req, the receiver can still see req high for two of its cycles and capture the word, so a
holding register that cleared on reset could hand over a mix of old and reset bits (a K that was
never written, for example).

The paths from a holding register, req or ack flop into the other domain are bounded by one
clk_core period (674 ps) with no hold check. The bound makes sure that every bit of the word has
settled before the receiver can see req, two synchronizer stages later. A hold check would mean
nothing because the word does not change while it is sampled.


Modes and scan
==============

=====  ============================  ====================================================================
mode   clocks                        state
=====  ============================  ====================================================================
func   clk_core 674 ps, pclk 10 ns   ``scan_en`` is 0
shift  every clock 10 ns             ``scan_en`` is 1, all clock gates open, every SRAM chip enable low
=====  ============================  ====================================================================

The design is full scan. Every flop is a scan flop with synchronous reset. Chains 0 to 6 hold the
clk_core flops and chain 7 holds the pclk flops. No chain crosses a clock, and no lock-up latches
are needed. Each synchronizer flop belongs to the chain of the clock that drives it. The
RTL carries ``scan_in`` and ``scan_out`` as ports only (``scan_out`` driven 0), and the chains are
stitched by location after a first global placement. In shift mode the clock gates take
``scan_en`` as their test enable, and the ``sram_256x64`` wrapper holds the chip enable low, so
shifting never reads or writes a macro.


Power plan
==========

The targets are standard-cell power, relative to full load, which is one event per 666-cycle slot
with every tower surviving. Idle (clocks running, no events) must be at most 15% of full load, and
partial load (same event rate, about 10% of towers surviving) at most 50%.

Pass 1, the statistics, the threshold unit, the channel reads and the compares do the same work at
partial and full load. Only the operand registers, the multipliers and the accumulators scale with
the number of survivors. If they take a fraction ``f`` of full-load power, partial load costs about
``(1 - f) + 0.1*f``, and the 50% target needs ``f`` of at least 0.56. So the survivor-dependent
part must dominate, and it must really stop for non-survivors:

- The survivor flag (P3) enables a ``clock_gate`` on the lane's operand registers. A non-survivor
  leaves the operands unchanged, so the multipliers see no toggles.
- Delayed copies of the flag gate the multiplier stage registers and the accumulators.
- Because the compare result is registered, each gate enable has a whole cycle to reach its gate.

At idle, only the clock tree, the gates and the flops that are not behind a gate still switch. For
the 15% target the clock must stop below every gate, and at least 92% of flops sit behind gates.
The first routed layout showed that this is not enough: its idle power was 19.1% of full load,
and about 3.3 mW of the 4.0 mW was the clock tree ahead of the 568 gates (run record First whole
sign-off). So a master gate now makes ``datapath_clock`` from ``clk_core`` for every unit past the
tower port registers, and the unit gates sit below it.

The gate's enable register samples the ``tower_valid`` pin (not the port register) and busy, and a
counter holds it for 64 cycles after both have ended. A beat that the port registers sample at edge
E0 sets the enable at E0 too. The gate latches it in the following low phase, so E1 is the first
``datapath_clock`` edge, and it moves the beat on to the framing stage exactly as it did before the
gate. The first beat after a long idle period is therefore neither lost nor delayed. Like every
other ``clock_gate``, the master gate ORs the synchronized core reset into its enable, so a core
reset that comes while the gate is closed still reaches every register behind it within the four
edges counted under Clocks and resets.

The hold-over lets the longest tail behind the gate run out. These tails are the statistics of a
dropped event (28 cycles), the pass-2 tail from the last read to ``result_valid`` (40 cycles at
L = 16) and the one-cycle pulses, which must fall again because a pulse register whose clock stops
would stay high. Everything that waits for a crossing round stays on the free ``clk_core``, because
a status round can take up to 104 cycles. That is the tower port registers, the gate's own enable
and counter, the reset synchronizers, the threshold file's write gate, and the whole core side of
both APB crossings. The core side holds ``core_enable``, ``core_k_factor`` and ``core_ready``, the
event and result counters, the pending error bits and the status holding register. Only the one-cycle
count and error pulses come from behind the gate, and they are registered on ``clk_core`` as they
arrive. A configuration round, a status round and a write-1-to-clear therefore complete while the
datapath clock is stopped. The threshold file's write gate sits in front of its 64 entry gates on
``clk_core``, so that no clock path passes more than two gates.

An accepted event that never completes keeps busy set, and with it the datapath clock, until the
next start ends it as SHORT_EVENT or a core reset discards it. Until then the block draws about the
idle power it had before the master gate (19.1% of full load, run 7). The idle run starts from a
core reset, so it does not see this.

Flops behind gates include the input registers (gated by ``tower_valid``), the channel and lane
input registers (gated while a pass runs), the statistics and threshold registers, the crossing
holding registers and the APB registers. Large groups such as lane operands and accumulators get
explicit ``clock_gate`` instances. Smaller ones rely on gates that synthesis infers from register
enables.

Full load is what the sustained testbench run sends. With K = 0 the threshold is the region's mean
tower ET rounded down, so every tower survives only if none lies below that. The run therefore
gives all towers of a region the same ET, and changes the values from event to event.

The measured figures of each run, with the activity that produced them, are given in the document
Noise-cut MET unit: power measurement.


Size and lane count
===================

The plan estimated about 83,000 standard cells at L = 16. The first synthesis at L = 16 gave
56,141 cells and 11,587 registers, with 8,338 um2 of cell area (run record First synthesis and
placement). L is already at the top of its range, so we keep L = 16 and take 56,000 cells as the
planned size. The difference comes mostly from the lanes, whose two-stage multipliers and 35-bit
accumulators need fewer cells than the estimate of 0.13 um2 a cell assumed. The design is neither
padded nor cut to reach the old figure. The specification's ``cells`` limit was set from the
first synthesis at RTL freeze to 74,855, and the size check allows 1.5 times that, 112,282 cells
(twice the first synthesis). The sign-off command fits about 110,000 synthesized cells in one
level on this machine, so the block is well inside both.

L can only be 16 or 8. Each cycle of pass 2 reads whole macro words, and the four words of a row
must divide evenly between cycles, which allows 16, 8 and 4 lanes. Pass 2 takes 4096/L cycles and
must fit in a 666-cycle slot, which rules out L = 4. At L = 8 the block still keeps up with one
event per slot and loses about a third of its cells. The rule is that L stays 16 unless the first
synthesis at L = 16 gives more than about 110,000 cells, in which case L = 8 is taken and the lane
and channel plan is redrawn.

Release 1.3 is a derivative at L = 8 for a chip with less room for each unit, with release 1.2's
function. Its first synthesis with the frozen settings gave 35,173 cells with the macros, which
the specification's limits take as its planned size, and the size check allows twice that,
70,346 cells. Its floorplan is drawn in section Floorplan at L = 8.


Floorplan
=========

The outline is a rectangle about 1.5 times as wide as tall, set from 62% utilization. The plan's
estimate (83,000 cells, about 205 x 137 um) was replaced by the first synthesis:

=======================================================  ==================
item                                                     area
=======================================================  ==================
56,141 synthesized cells                                 8,338 um²
eight macros of 16.72 x 42.0 um                          5,618 um²
cells and macros at 62% utilization                      22,509 um²
south-east keep-out, 30 x 30 um                          900 um²
core at about 1.47:1                                     185.3 x 126.4 um
die, with a 1.08 um margin                               187.4 x 128.5 um
=======================================================  ==================

The outline is fixed at RTL freeze from 62% utilization of the synthesized design, and it then
joins the limits. The frozen RTL (run 8, 56,106 synthesized cells) gives a core of 185.112 x
126.360 um and a die of 187.272 x 128.520 um (24,068 um²), and the specification's goal holds the
die area to at most 24,070 um². The macro row (about 170 um, see below) must fit along the north edge with room
for the APB logic. If the outline comes out much narrower than 180 um, the floorplan is redrawn.

From release 1.1 on, the released outline of this configuration (L = 16, RVT and LVT) stands as
committed figures in ``flow/outlines/``: die and core, rows, the place and orientation of each
macro, the pin regions and the keep-out. The floorplan reads them, so a change in synthesis
cannot move the die, and the floorplan check holds the layout to them. Only a configuration
without such a file derives its outline from 62% utilization at 1.5:1. At L = 8 that rule gives
a core of about 165 um, too narrow for the macro row, so the eight-lane derivative has a floorplan
of its own (section Floorplan at L = 8).

::

                        north: APB, pclk, presetn, scan
    +---------------------------------------------------------------+
    | A0 |c0| B0 | A1 |c1| B1 | A2 |c2| B2 | A3 |c3| B3 |  APB and  |
    |    |  |    |    |  |    |    |  |    |    |  |    | crossings |
    +---------------------------------------------------+-----------+
    |  group 0   |  group 1   |  group 2   |  group 3   |           |
    | lanes 0-3  | lanes 4-7  | lanes 8-11 |lanes 12-15 |  result   |
    | threshold and group sums move east ->             |   unit    |
    +---------------------------------------------------+           |
    | tower input, statistics, threshold unit,          |           |
    | threshold file, sequencer                         +-----------+
    |                                                   | keep-out  |
    +---------------------------------------------------------------+
    west edge: clk_core, core_reset_n, towers    east edge: result

The eight macros stand in one row along the north edge in four face-to-face pairs. In pair ``m``,
macro A (buffer 0) is mirrored so that its pins face east, and macro B (buffer 1) keeps its pins on
the west. The channel of about 8 um between them holds the pair's address, enable, write and read
registers and the A/B read multiplexer. All macro pins are on one edge, with the read outputs in its
lower 18 um, nearest the lanes. A pair is 41.4 um wide, and the row is 8 x 16.72 + 4 x 8 = 166 um
plus spacing, about 170 um.

Lane group ``m`` sits directly south of pair ``m``, where each 64-bit read path runs only a few
microns. The threshold enters the lane band from the west and moves east one register per group,
and the group sums move the same way towards the result unit. The tower input and the statistics
sit at the west edge where the towers arrive. The result unit sits on the east edge north of the
keep-out, and the small APB and crossing logic sits at the north-east corner.

The 30 x 30 um keep-out at the south-east corner is reserved for the chip's process and thermal
monitor. It is a hard placement blockage and a routing blockage on M1 to M4, and no rails run
through it.

Pins are placed by side:

=====  ===========================================================  ===========================================
side   ports                                                        placement
=====  ===========================================================  ===========================================
west   ``clk_core``, ``core_reset_n``, ``tower_*`` (132 pins)       below the macro row, next to the input
                                                                    registers
east   ``result_*`` (89 pins)                                       north of the keep-out, next to the result
                                                                    register
north  ``pclk``, ``presetn``, ``apb_*``, ``scan_*`` (100 pins)      east of the macro row, above the APB logic
south  none
=====  ===========================================================  ===========================================


Floorplan at L = 8
------------------

Release 1.3 is the eight-lane derivative. It is laid out from its RTL in an outline of its own,
set by the same rule from its first synthesis at L = 8 with release 1.2's function (35,173 cells).
As for release 1.1, the rule counts each cell by its footprint in the library's LEF:

=======================================================  ==================
item                                                     area
=======================================================  ==================
35,173 synthesized cells                                 5,305.8 um²
eight macros of 16.72 x 42.0 um                          5,617.9 um²
cells and macros at 62% utilization                      17,619.0 um²
south-east keep-out, 30 x 30 um                          900 um²
core at about 1.5:1 (412 rows of 3,083 sites)            166.482 x 111.240 um
die, with a 1.08 um margin                               168.642 x 113.400 um
=======================================================  ==================

The die is 19,124 um². The specification's goal for this configuration holds the die to at most
19,130 um², which is the same rule on the same footprints, so the goal and the rule agree. The
first form of the goal took synthesis's own cell areas (10,809.6 um² with the macros, a die of
about 18,940 um²) and was corrected in release 1.3.1.

The core cannot hold the row of four pairs (172 um with their gaps), and it is only 111 um tall, so
the pairs stand in two rows of two, one along the north edge and one along the south edge, with
a band of 27.24 um between them. The arrangement follows the data flow at L = 8:

- Pass 2 reads each row in two halves, first macros 0 and 1 (channels 0 and 1), then macros 2
  and 3. Group 0 (lanes 0 to 3) takes the words of channels 0 and 2, and group 1 (lanes 4 to 7)
  those of channels 1 and 3. Channels 0 and 1 therefore stand in the north row and channels 2
  and 3 in the south row, pair 0 above pair 2 and pair 1 above pair 3.
- The eight lanes are about 3,150 um² of cells, 61% of the block, while the band between the
  rows has only 2,112 um² of rows along the pairs. Group 0 (about 1,600 um² with its group sum)
  therefore takes the band, between its two channels, and the spare rows of the west strip at
  the band's height. Group 1 stands in the east part of the core, east of pairs 1 and 3, with
  the result unit east of it. Read words run about 30 um to group 0 and 30 to 70 um to group 1,
  from the channel read register to the lane input register a whole cycle later.
- The north row keeps the block's orientations, macro A mirrored (MY) with its pins facing east
  and macro B as drawn (R0) with its pins facing west, so that the read outputs in the lower
  18 um of each macro face the band. The south row is flipped top to bottom (A as R180, B as
  MX): its pins still face the channel, and its read outputs lie in its upper 18 um, again
  facing the band.
- The threshold file, the statistics and the threshold unit stand in a strip of 23.76 um along
  the west edge, beside the tower input registers. The threshold enters group 0 from the west
  and moves one register east to group 1, as at L = 16. The group sums move east in the same
  way to the result unit.
- The towers arrive on the west edge. Each beat's 128 bits go to the write registers of all
  four channels: the even half to channels 0 and 1 and the odd half to channels 2 and 3.
- APB, pclk and presetn sit on the north edge over the east part of the core, where the APB
  registers and the pclk halves of the crossings stand. The keep-out and the result pins stay
  where they are at L = 16, in the south-east corner and on the east edge above the keep-out.

Each channel is 8.0 um wide, as at L = 16, where it routed in every release. A macro has 139
signal pins on its inner edge (64 read, 64 write, 8 address, clock, chip and write enable) on M4
at a 0.288 um pitch, every sixth M4 track, so a channel takes 278 pins from its two macros. It
holds about 140 flops of the pair (the 64-bit write word, two 8-bit addresses, the enables and
the 52-bit read register) and the 52 read multiplexers, about 70 um² of cells in 336 um² of rows.
Out of the channel run about 130 wires, 64 write, 8 address, 52 read and the controls, on the
vertical layers: 8 um holds 166 M5 tracks and 125 M7 tracks, less the supply straps. Pairs stand
2.16 um apart, back to back, with no pins on the facing edges.

The macros stand on the M4 track grid: the north row's lower edge at 70.32 um and the south row's
at 1.08 um, which puts the flipped macros' pins on tracks too. The core's rows stop 1.08 um short
of every macro edge. The south-east pocket between the south row and the keep-out is 26.8 um
wide, wider than the 14 um that a row piece beside a macro needs for its taps.

::

                    north: scan ports              APB, pclk, presetn, scan_en
    +-------+------------------------------------+------------------------+
    |       | A0 |c0| B0 || A1 |c1| B1 |          |  APB registers and     |
    | tower | (first half of each row)           |  crossings             |
    | input,+------------------------------------+                        |
    | stats,|   group 0, lanes 0-3               |  group 1,   | result   |
    | thres-|   threshold and group sum ->       |  lanes 4-7  | unit     |
    | hold  |                                    |  sums ->    |          |
    | unit, +------------------------------------+----------+--+----------+
    | file  | A2 |c2| B2 || A3 |c3| B3 |          |          |  keep-out   |
    |       | (second half of each row)          |          |  30 x 30 um |
    +-------+------------------------------------+----------+-------------+
    west: clk_core, core_reset_n, towers                   east: result

=====  ===========================================================  ===========================================
side   ports                                                        placement
=====  ===========================================================  ===========================================
west   ``clk_core``, ``core_reset_n``, ``tower_*`` (132 pins)       from 15 um to 97 um, beside the strip of the
                                                                    input registers
east   ``result_*`` (89 pins)                                       north of the keep-out
north  ``pclk``, ``presetn``, ``apb_*``, ``scan_en``, chain 7       east of the north row, over the APB logic
north  ``scan_in`` and ``scan_out`` of chains 0 to 6                each over the seventh of the core that its
                                                                    chain covers
south  none
=====  ===========================================================  ===========================================

The outline, the macro places and the pin regions are written by ``scripts/derive_outline.py``
from the first synthesis at L = 8 and committed in ``flow/outlines/``, so that the floorplan and
its check read them as they read release 1.1's. From release 1.3.2 every pin is placed from a
committed table of release 1.3.1's pins instead of its region, because the pin placer's choice
within a region follows the netlist, and a new run would otherwise move the pins.

The lane plan keeps the pipeline of section Pass-2 pipeline and latency: two groups of four lanes,
one register per group in the command, threshold and group-sum chains, and no stage added for
distance. The longest register-to-register wires of the plan are the write words from the tower
input registers to channels 1 and 3, about 150 um, and the read address from channel 0 to
channel 2, about 105 um. Buffered at SS, each takes about 150 to 200 ps of the 674 ps cycle. The
L = 8 column of that section's table therefore stands as drawn: 550 cycles against the bound of
560.

The eight macros draw more than at L = 16 suggests. Each one's Liberty clock power is 2.69 pJ a
cycle, 4.0 mW at 1.483 GHz, with 0.13 mW of leakage, and the ``macro_mw`` limit adds 3 mW, so the
eight draw about 57 mW (90 mA at 0.63 V), half of it along each of the north and south edges. Each
macro row is fed from one side only beyond the outermost M8 line, so the drop is judged by the
sign-off command's IR analysis at the feed points of section Power grid. If it comes near the
limit, the M7 straps over the macro rows are set closer together.

The SRAM's view is typical only. At L = 8 its delays are derated by the ratio of the kit's SS and
TT cell delays as well as by OCV: 1.46 x 1.05 late (218 ps becomes 334 ps) and 0.72 x 0.95 early
(149 ps), in the derivative's constraints. The read register's budget for the A/B multiplexer, the
wire, setup and skew is then 674 - 20 - 334 = 320 ps.

Power grid
==========

Standard-cell rows get rails on M1 and M2. Vertical straps on M5 and horizontal straps on M6 carry
the supply across the core, and the M5 straps cross the macros' M4 supply bars and connect to them.
Vertical straps on M7 are the block's supply pins. M8 and M9 carry nothing of the block, because
they belong to the chip's grid (the specification's ``top_layer`` and ``top_supply_layer``
limits). Signals may use M1 to M7. The keep-out gets no rails and no M1 to M4 routing.

Static IR drop is judged with the supply fed at the points where the chip's M8 straps would cross
the block's M7 straps, at the M8 pitch given in the integration notes. Each SRAM counts 3 mW on top
of its own Liberty power (the ``macro_mw`` limit), all eight active. The drop must stay within the
``ir_drop_pct`` limit on each rail (3%, which is 19 mV at 0.63 V). The eight macros add 24 mW
along the north edge, about 38 mA at 0.63 V.


Clock tree and timing budgets
=============================

The ``clk_core`` pin is on the west edge beside the tower inputs, and its tree spreads east along
the lane band, most of it below the datapath gate. The SRAM clock pins are sinks of the same
register tree, balanced with the flops,
because the channel read registers must capture macro data within the same cycle. Each clock gate
sits next to the register group it feeds. The pclk tree is small and stays in the north-east
corner. Port budgets count from the mean clock arrival at the port registers.

Timing must close at the SS corner (0.63 V, 100 °C) with 5% OCV, and hold also at FF. At most 35%
of cells may be SLVT. The multipliers are therefore split into two stages instead of being sped up
by threshold voltage.

The SRAM read needs the most care. The macro has a typical timing view only, with 218 ps from
clock to read data. Because the same view serves every corner, its delays are derated by the ratio
of the kit's cell delays between the corner and TT as well as by OCV: 1.46 x 1.05 late, so that
the read data leaves 334 ps after the macro clock at SS, and 0.72 x 0.95 early, which gives 149 ps
for hold at FF. This leaves 674 - 20 - 334 = 320 ps, after the 20 ps setup uncertainty, for the
A/B multiplexer, the wire and the setup of the channel read register, including any skew between
the macro clock pin and that register. This figure is an estimate because it rests on a
typical-only model.

The derate acts on the macro's delay arcs only. Its setup and hold checks keep the view's 50 ps at
every corner. That is above the 36 ps that the FF ratio would give, where the macro's input hold is
tightest. At SS, where the ratio would raise them to 77 ps, the paths into the macro have more than
80 ps to spare in both checks.

Releases 1.1 and 1.2 were signed off with the SRAM derated by 10% (240 ps late, 196 ps early, and a
budget of 414 ps). Release 1.4 times release 1.2's layout with the corner ratios (section Releases
and the ECO).

Other stages are sized for 674 ps at the slow corner, which is roughly 12 to 15 levels of simple
gates. A 14 x 14 multiply or a 40-bit add gets a stage of its own, and the 12 x 16 lane multipliers
take two.


Releases and the ECO
====================

Release 1.1 is the frozen design: the RTL, testbench, model and flow in this repository, from
which ``make signoff`` rebuilds its final layout byte for byte. Release 1.2 is release 1.1 with
one functional change, the SATURATED flag (section Result saturation), made as a chip team makes a
late change after tape-in, on the routed database and without a new placement of the cells that
stay.

Every change of the RTL, the model and the testbench stands in one patch, ``eco/saturated_flag.patch``,
which the build applies to a copy of the tree in ``build/eco/tree``. There the patched RTL is
synthesized with the frozen settings. The ECO stage then compares the patched netlist with the
frozen one and finds the registers, clock gates and outputs whose inputs changed. It copies their
fan-in cones into release 1.1's final database, with each new gate in free sites next to the
cells it connects to and each new flop a scan flop, put into the chain of its clock just ahead of
a neighbour behind the same clock gate. Gates that only served the old logic are removed. Only the
nets whose pins changed are routed again, and the post-route repair of the frozen flow follows.

Synthesis restructures logic far from a change, so the two netlists are compared by function. A
net of the new logic is joined to a net of the frozen layout only if both synthesized netlists
build it with the same structure and the layout's own netlist still gives it the same values in
simulation, because the layout's repair can move inverters across inner nets. The sign-off
command's equivalence check then proves the final netlist against the patched netlist.

Release 1.2 has its own sign-off configuration with the same limits. Its frozen check compares the
ECO's layout with release 1.1's final database: ports, pins, outline and every placed cell stay,
except the gates that the ECO removes and the new flops' clock pins, which are listed by name. Its
goals ask that no cell of release 1.1 moves, that at most 200 cells are added, and that the count
of rerouted nets is recorded.

Release 1.4 is release 1.2's layout under corrected SRAM timing (section Clock tree and timing
budgets). The SRAM derate of the corner ratios stands in its own patch,
``timing_eco/sram_derate.patch``, applied after release 1.2's in ``build/timing_eco/tree``, so that
the frozen constraints stay as released. The build there takes release 1.2's netlist and final
files as its routed database and runs the post-route repair of the frozen flow under the patched
constraints. That stage fixes what fails on the routed database, by sizing and buffering in free
sites, without a new placement. Every path met, so it changed nothing and release 1.4's final
files are release 1.2's. Release 1.4 has its own sign-off configuration with the same limits. Its
frozen check compares the layout with the frozen one, release 1.1's final database, with release
1.2's exceptions, so that its goals (no cell moved, at most 200 cells added) bound releases 1.2
and 1.4 together.

Release 1.5 recovers power on release 1.4's routed database. Its stage, ``flow/power_eco.tcl``,
runs in ``build/power_eco/tree`` under release 1.4's constraints and changes only masters: leaf
clock buffers one drive down and to RVT, other cells to RVT where their slack allows, and the larger
flops and hold buffers one drive down. Each change that takes a path below its margin is taken
back, and the nets at the pins of a smaller drive are routed again. Release 1.5 has its own
sign-off configuration with the same limits. Its frozen check compares it with release 1.4's final
database, so that its goals count the power recovery's own changes. It keeps the logic, ports,
pins, placement and clock tree, and lists each resized clock buffer as an exception with its
change. Its goals ask that no cell moves, that at most 200 cells are added, and that the
standard-cell power at full load is at most 19.0 mW by our method (18.85 mW by the sign-off
command's extraction), 5% below release 1.4.

Release 1.6: the tower buffer in four 256x128 SRAMs
===================================================

Release 1.6 is the sixteen-lane block of release 1.2 built from another memory. The platform's
``fakeram_256x128`` holds 256 words of 128 bits in 16.72 x 84.0 um, twice the height of
``fakeram_256x64`` at the same area per bit, so four of them replace the eight 256x64 macros. The
function, the result stream (bit for bit), the latency, the register map with its ID, the ports,
the clocks and the modes are release 1.2's. So are the die, the keep-out and every pin, which lets
the chip's top level take the derivative with no change. The derivative has 16 lanes only, and
its top refuses any other ``LANES``.

Its RTL and bench changes stand in ``derivative/sram128.patch`` and its flow and constraint
changes in ``derivative/sram128_flow.patch``. The build copies the tree to ``build/sram128/tree``
and applies release 1.2's patch and release 1.4's SRAM derate. It then names ``fakeram_256x128``
wherever the copy's flow, constraints, scripts, tool settings and Makefile name
``fakeram_256x64``, so the SRAM derate, the libraries, the macro grid and the SRAM clock checks of
the tree's scripts take the new macro and none is left matching a cell without an instance. The
two patches follow. They hold what a new name cannot change: the RTL, the macro's simulation
model, the bench's probes, the outline, the pin placement and the checks that count macros. The frozen sources of
releases 1.1 to 1.5 stay as they are.

This section replaces, for release 1.6 only, what sections Two-pass event flow (a buffer of four
macros, four towers to a word), Floorplan, Power grid (3 mW for each of eight SRAMs) and Clock
tree and timing budgets say of the macros. The derivative's limits give each SRAM 6 mW on top of
its Liberty power, all four active, which is the same 24 mW in all.

Tower buffer
------------

A buffer is two macros. Macro E holds the even beats of an event and macro O the odd beats, one
beat per word, at address ``a = b/2`` for beat ``b``. Word ``a`` of macro E therefore holds towers
0 to 7 of row ``a`` and word ``a`` of macro O towers 8 to 15, with tower ``i`` of the beat in bits
``16*i`` to ``16*i+15``, as on the port. Bits 15:13 of each tower are reserved, written as they
arrive and dropped at the read register. Region ``r`` still occupies rows ``8r`` to ``8r+7``.

===========  ==============  ============  ===========  ==============================
channel      macro           buffer        beats        towers of row ``a`` in word ``a``
===========  ==============  ============  ===========  ==============================
0 (E)        ``u_macro_a``   0             even         0 to 7
0 (E)        ``u_macro_b``   1             even         0 to 7
1 (O)        ``u_macro_a``   0             odd          8 to 15
1 (O)        ``u_macro_b``   1             odd          8 to 15
===========  ==============  ============  ===========  ==============================

The instances keep release 1.2's names (``g_channel[c].u_channel.u_macro_a.u_macro`` and
``u_macro_b``), with ``c`` of 0 or 1 and the ``sram_256x128`` wrapper in place of
``sram_256x64``. The wrapper holds the chip enable low while ``scan_en`` is 1, as before.

A channel registers its address, enables and 128-bit write word in front of its two macros, as in
release 1.2. Each beat goes to the channel of its parity with the whole 128-bit word. Both channels
see the same write word path, and only the write enable differs. The write reaches the macro two
edges after the beat's framing register, as before, so pass 2 still starts three cycles after the
last beat.

Pass 2 reads both macros of the buffer that holds the finished event, one word each a cycle, which
gives the 16 towers of a row per cycle. Group ``m`` still takes row ``a`` in the cycles of the
pipeline table (section Pass-2 pipeline and latency), ``m`` cycles behind group 0. Channel 0 is
read with group 0's command and channel 1 with group 2's. Each channel's read register takes all
eight towers. The first four (towers 0 to 3, or 8 to 11) go straight to group 0 (or 2). The other
four pass one more register, the skew register, and reach group 1 (or 3) a cycle later, as the
chain of commands expects. The skew register's clock gate takes the read register's enable
delayed by one cycle, reset with the other read controls. Gated by the read register's own enable,
it would miss row 255 of an event that no pass follows, and group 1 would take row 254's towers. For row ``a``, counted as in the pipeline table:

==========================================  ===============  ===============
step                                        channel 0        channel 1
==========================================  ===============  ===============
read address and chip enable registered     3 + a            5 + a
macro clocked                               4 + a            6 + a
read register, eight towers                 5 + a            7 + a
skew register, four towers                  6 + a            8 + a
lane input registers of the first group     6 + a (group 0)  8 + a (group 2)
lane input registers of the second group    7 + a (group 1)  9 + a (group 3)
==========================================  ===============  ===============

Every group therefore sees its towers in the same cycle as in release 1.2, and the latency stays
release 1.2's, 296 cycles against the bound of 304. A pass still takes 256 cycles, and the throughput stays one
result per 666-cycle slot.

At an event boundary a pass on the other buffer can follow the last row with no gap, because the
buffer index travels with every read and selects macro A or B at the read register. The last read
of a buffer leaves channel 1 two cycles after the sequencer issues it, against three for channel 3
in release 1.2. The earliest write into the same buffer (the event after next) comes at least 255
cycles later, so reads and writes never meet in one macro. A dropped event leaves its buffer's old
contents in place, as before.

After a core reset the chip enables, write enables and read controls are 0, so no macro is
accessed until a beat arrives. The macros, the write word and the read and skew registers are not
reset. A pass only starts for an event whose 512 beats were written, so no word from before the
reset reaches a lane.

A channel has 309 flops: the 128-bit write word, two 8-bit addresses, the enables and read
controls, the 104-bit read register and the 52-bit skew register. The derivative has 58 flops more
than release 1.2 (the skew flops, less half of the address and enable registers) and eight clock
gates in its channels against twelve. At the first synthesis we expect about 56,200 cells against
56,141.

Floorplan
---------

The die is release 1.2's 187.272 x 128.520 um with a 1.08 um margin, and the 30 x 30 um keep-out
stands in its south-east corner. Every pin is placed where release 1.2's final layout has it, on
the same layer and with the same shape. The pins are read from a table that
``scripts/pin_table.py`` writes from release 1.2's final DEF, and that table is committed.

The macros stand along the north edge in two face-to-face pairs, each macro's lower edge at
43.44 um, which keeps the pins on the M4 track grid (905 tracks of 0.048 um). Each pair is mirrored
as in release 1.2: macro A (MY) has its pins on the east, macro B (R0) on the west, and the channel
between them holds the channel's registers and read multiplexer. The read outputs lie in the lower
37 um of each macro, facing the lane band.

===========================  ==========  ============  ===================================
item                         x (um)      width (um)    holds
===========================  ==========  ============  ===================================
west strip                   1.08        21.6          tower input, statistics, threshold
                                                       unit and file, sequencer
pair E, channel 0            22.68       43.52         towers 0 to 7, over groups 0 and 1
gap                          66.20       29.92         lane and group-sum logic, crossings
pair O, channel 1            96.12       43.52         towers 8 to 15, over groups 2 and 3
east part                    139.64      46.55         APB registers and crossings (north),
                                                       result unit (east edge)
===========================  ==========  ============  ===================================

A pair is macro A, a channel of 10.08 um and macro B (16.72 + 10.08 + 16.72 um). The lane band
runs under the pairs along the whole south part, 41.28 um tall to the macros' halo, with group
``m`` under the half of pair ``m/2`` that feeds it, and the result unit sits north of the keep-out
at the east edge.

The band alone cannot hold the lanes. It has about 5,900 um² of rows east of the west strip, while
release 1.2's lanes and group sums take about 7,300 um² of placed cells, some 1,800 um² a group,
which at 70% density needs about 10,400 um². The groups therefore also take the rows above the
band: groups 1 and 2 the gap between the pairs (about 2,400 um²), group 3 the east part below the
APB logic (about 3,000 um²), and group 0 the band under pair E, with the statistics and threshold
file moved up the west strip to leave it room. The placer is not fenced, so this budget is judged
at the first global placement by its density map and by a picture of the placement by unit, and at
global route by its congestion map. A read word then runs at most about 60 um, from the channel's
read register to a lane input register a whole cycle later.

::

                      north: scan pins                          APB, pclk, presetn
    +-------+----------------+---------+----------------+-------------------+
    | tower | A0 | ch 0 | B0 |         | A1 | ch 1 | B1 |  APB registers    |
    | input,|    |      |    |  gap    |    |      |    |  and crossings    |
    | stats,|    |      |    |         |    |      |    |          result   |
    | thres-+----------------+---------+----------------+          unit     |
    | holds |  group 0  |  group 1  |  group 2  |  group 3  |               |
    |       |  thresholds and group sums move east ->       +---------------+
    |       |                                               |   keep-out    |
    +-------+-----------------------------------------------+---------------+
    west: clk_core, core_reset_n, towers                      east: result

Each channel has 267 signal pins on each of its two inner edges, on M4 at a 0.288 um pitch, in
three groups over 83.5 um. It holds the 309 flops and 104 read multiplexers, with its taps and
240 to 440 hold buffers about 175 to 195 um² of cells in 665 um² of rows. The macros block M1 to M4 only. The write word arrives from the west
strip over M6 above macro A, and the read words and controls leave the channel southward on M5 and
M7, about 120 wires in a channel that holds 210 M5 and 157 M7 tracks less the supply straps. Rows
stop 1.08 um short of every macro edge, and every row piece in a channel starts and ends with a
tap.

Utilization is measured by the floorplan report from the first synthesis and stated in the run
record. The cells and the macro area are nearly release 1.2's, so it will be close to 62%.

Power grid and clock
--------------------

The grid is release 1.2's: M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M7 straps at
10.88 um as the supply pins, with nothing above M7. Over each macro, M5 straps at a 2.7 um pitch
cross its M4 supply bars and join the core's M6 straps, which run on over the
macros. The M7 straps run over the macros as well. The feed points, where the chip's M8 straps (section
Power grid) cross the block's M7 straps, are written from the derivative's own grid by ``make
sram128-feed-points``, since the straps that pdngen keeps over the macros may differ from release
1.2's. Each macro draws about 4 mW from its Liberty view plus the 6 mW of the ``macro_mw`` limit,
about 40 mW for the four against 56 mW for release 1.2's eight, so each macro takes 14.5 mA
against 10.2 mA before. Only the M6 straps over a macro double, since the M5 and M7 straps that
cross it are set by its width. The drop should still fall: the current per area of macro falls
from 14.5 to 10.3 uA/um², and the north overhang beyond the last feed row carries about 20 mA
instead of 56 mA. The worst point is expected at the north end of a channel. The drop is judged by
the sign-off command's IR analysis at those feed points.

The clock pin of ``fakeram_256x128`` is at the top of its pin edge, 83.6 um above the macro's
lower edge, so each macro's clock enters at the north end of its channel. The macro clock pins
stay sinks of the register tree, balanced with the flops, as in release 1.2. The read register
sits in the lower part of the channel beside the read outputs.

Timing
------

The constraints are release 1.4's. The SRAM's view is typical only and gives the same 218 ps from
clock to read data and the same 50 ps setup and hold as the 256x64 macro, so its delays are
derated by the corner ratios as in section Clock tree and timing budgets: 334 ps late at SS and
149 ps early at FF. The read register's budget is again 320 ps. The skew register is a
flop-to-flop stage of a few microns. The macro inputs need 50 ps of hold at every corner, so the
channel keeps room for hold buffers on the write word and the address. ``make sram128-sram-paths``
lists every macro path of the derivative at SS, TT and FF.

Scan
----

The eight chains and their pins are release 1.2's. The clk_core flops are split into chains 0 to
6 of equal length in order of their x position, as stitched after a first global placement, and
chain 7 holds the pclk flops. The extra flops join the chains of their location. The shift simulation runs through every
chain with four macros, whose chip enables must stay low.

Checks of the derivative
------------------------

The sign-off command checks the derivative on ``signoff/noise_cut_met_sram128.toml``. Our own
checks are release 1.2's, run in the derivative's tree: the bench with its probes (four macros,
each written exactly as the beats require), the probe faults, the scan shift through every chain,
the reset X check, the power ratios and the share of gated flops, the clock report (four SRAM
clock pins), the SLVT share, the floorplan check against the committed outline, the SRAM path
table at SS, TT and FF, and the hand-off views with their check. The derivative is sixteen-lane
only, so the L = 8 bench does not apply. CI runs its flow through detailed routing with the
router and slack checks, the early check of its placement, equivalence and its functional
sign-off checks.

Two own checks hold the derivative to release 1.2. The first compares the pins and the outline of
its abstract with release 1.2's: each pin's name, direction, layer and shape, the die size and the
keep-out. The second runs the bench's cases on release 1.2's RTL and on the derivative's and
requires the two result streams to be equal word for word and cycle for cycle, so a group fed a
cycle late fails it even where the latency bound would still hold. It must be seen to fail with
the skew register bypassed. The bench's behavioural model of ``fakeram_256x128`` replaces the
addressed word on a write and drives X without a chip enable, since the platform's own model ORs
a write into the old word and would corrupt the third event's towers.


Release 1.7: the faster speed grade at 623 ps
=============================================

Release 1.7 is release 1.2's sixteen-lane block at 40 times the 40.079 MHz bunch clock, 1,603.2 MHz
(623.8 ps), signed off with ``clk_core`` at 623 ps. The function, the result stream, the latency
in cycles, the register map with its ID, the ports, the die, the keep-out and every pin are
release 1.2's, so the chip's top level takes it with no change. The port budgets stay at 270 ps in
and 340 ps out, since the requirements give them in picoseconds for the neighbouring logic, and
the bench keeps its 666-cycle slot. Its layout also carries spare cells for later metal-only
fixes, placed before the design's cells.

The build copies the tree to ``build/fast/tree`` and applies release 1.2's patch and release 1.4's
SRAM derate, then ``derivative/fast_flow.patch``. That patch holds the 623 ps constraints, the
threshold flavors, the spare-cell stage, the outline with the pin table, and the checks that
follow. No RTL change is planned, so there is no RTL patch: one is added only where a timing
report of this release shows the need, with that report (see RTL below). The frozen sources of
releases 1.1 to 1.6 stay as they are. The speed grade is signed off on
``signoff/noise_cut_met_fast.toml``, whose limits give each SRAM 3.25 mW on top of its Liberty
power (the 3 mW scaled by 674/623), exactly 16 lanes and a die of at most 24,070 um².

Timing budget
-------------

The start is release 1.4's final layout at SS with the SRAM derated by the corner ratios, at
674 ps. ``make path-groups`` lists every ``clk_core`` endpoint below a cut of setup slack, with
its worst path's startpoint, logic depth and group (``runs/path_groups_release_1_4.txt``). With
the cut at 51 ps, the time that 623 ps takes away, it finds 994 endpoints that would fail with no
change, and with 10 ps kept in hand (a cut of 61 ps) 1,263 endpoints need work. For the same clock on both ends the capture edge moves by 51 ps, and so does a port path
under a fixed budget, since the budget stays and the period shrinks.

===================================  =========  ============  ======  ================================
group (start to end)                 endpoints  worst slack   levels  gain needed at 623 ps, with
                                     < 51 ps    at 674 ps     (max)   10 ps kept in hand
===================================  =========  ============  ======  ================================
lane to lane (multiply, accumulate)  703        +11.7 ps      20      49 ps
lane to group sum                    160        +11.1 ps      16      50 ps
group sum to lane                    24         +30.1 ps      19      31 ps
group sum to group sum               6          +40.5 ps      15      21 ps
result unit (square root, MET)       38         +16.6 ps      20      44 ps
statistics (S1, S2 sums)             45         +26.0 ps      16      35 ps
tower input to statistics            9          +33.4 ps      17      28 ps
threshold unit (radicand)            7          +29.6 ps      16      31 ps
tower input ports (270 ps budget)    2          +34.2 ps      4       27 ps
===================================  =========  ============  ======  ================================

The other groups that bound a faster clock have room already. With the cut at 150 ps (``make
path-groups PATH_GROUPS_CUT_PS=150``) the clock-gate enables from the tower compare start at
+65.4 ps and those from the reset and sequencer at +96.2 ps, so they keep +14 ps or more at 623 ps
without a change; they limited release 1.5 only after its power recovery took their cells to RVT.
The result output ports (340 ps budget) start at +74.1 ps and keep +23 ps. No SRAM read or write
path and no path from the threshold file to the lanes is below 150 ps. The crossings of the two
APB handshakes and the reset pins are bounded by one core period, which falls to 623 ps with the
clock; they start above +450 ps.

Each group gains its time as follows:

- SLVT cells. At SS a two-input NAND of the kit is 18% faster in LVT than in RVT and another 14%
  faster in SLVT (25.1, 20.5 and 17.6 ps at a middle slew and load). Release 1.4 is 54.1% RVT by
  count (34,384 of 63,588 placed cells), but its 13,785 cells with less than 61 ps of setup slack
  are 90% LVT already, so the lever is LVT to SLVT on those cells. With all of them in SLVT, every
  ``clk_core`` endpoint but the tower-input gate below reaches +63.4 ps at 674 ps, with 21.7% of
  the cells SLVT (design review, row N5). The worst lane path gains only 34.5 ps from its own 16
  cells in SLVT, so its side paths must go too. This is the main lever for every group in the
  table.
- The tower-input group's worst endpoint is the enable of the tower input's clock gate, four cells
  from ``tower_valid``. The gate sits at the root of the datapath clock, so its clock arrives
  177 ps ahead of the mean arrival that the 270 ps budget counts from, and the RVT ICGx1 needs
  63.5 ps of setup. All its path in SLVT still leaves -1.8 ps at 623 ps. The speed grade therefore
  frees ICGx1 in LVT, which gives +12.3 ps (row N1), and the flow takes every clock gate whose
  enable misses its margin after setup repair to LVT.
- Synthesis at 623 ps. The netlist is mapped for the new period, so the adders and multipliers
  get faster structures where the clock asks for them, before any placement.
- Sizing and placement. Timing-driven placement and repair at 623 ps, as for release 1.2 at
  674 ps, with the repair's margin kept at 20 ps.
- Clock skew: none planned. The tree keeps release 1.2's settings (LVT buffers, 25 ps skew bound),
  since the port budgets count from the mean clock arrival and a skewed tree would move them.
- RTL: none planned. Section Clock tree and timing budgets sized the stages for 12 to 15 levels of
  simple gates at 674 ps and split the lane multipliers in two; the deepest cones are 16 to 20
  levels of mostly simple cells, and the table needs under 8% of their delay. An RTL change is
  made only if a group still misses after the placement repair of the first run with SLVT, and
  only in the group that a timing report names.

SLVT share
----------

At most 35% of the standard cells may be SLVT, measured by ``scripts/check_vt_share.tcl`` on the
placed, clock-tree and final layouts. Taps, fill and the macros are not counted; the spare cells
are, as RVT cells, since they stand in the layout like any other. Synthesis maps with RVT and LVT
only, as for release 1.2. From placement on, setup repair may also use SLVT, while slew, load and
hold repair may not, so that SLVT goes only to cells on paths that need it. Flops and clock gates
stay RVT or LVT (SLVT flops and gates are barred) and the clock tree LVT. We expect about 22% SLVT,
which leaves about 8,500 cells below the ceiling. If the placed layout is over 35%, the cells of
that layout with SLVT and more than 30 ps of setup slack go back to LVT before the tree.

RTL
---

The RTL is release 1.2's. A change would be a patch applied to a copy of release 1.2's RTL in the
tree, with the timing report that asks for it. The result stream must stay equal to release 1.2's
word for word; an added stage would shift it by one cycle, and the latency must stay within 304
cycles (release 1.2 has 296) with a throughput of one result per slot. The register map and ID do
not change.

Floorplan
---------

Die, core, rows and keep-out are release 1.2's, and every pin is placed from the committed pin
table of release 1.2's final DEF (``flow/outlines/noise_cut_met_sram128_pins.csv``, written by
``scripts/pin_table.py``), as in release 1.6. The eight macros stay where release 1.2 has them,
four face-to-face pairs along the north edge with their read outputs facing the lane band: no SRAM
path is near its limit, and the failing groups are the lanes and group sums, which the pairs feed
from above, and the west strip's statistics and threshold unit, next to the tower pins. Release
1.2 was 62.0% utilized; with faster cells of the same size and some upsizing we expect 63% to 65%,
stated from the floorplan and final reports in the run record.

Spare cells
-----------

Spare cells are placed as islands in a grid over the standard-cell area, before scan stitching and
global placement, and fixed there, so that the design's cells are placed around them. The stage
(``flow/spares.tcl``) derives the places from the rows, macros, halos and blockages. The lane band
gets a grid of six columns and four heights (30.9 x 21.1 um), less the point in the keep-out, and
each macro pair's channel and the east strip above the keep-out get one island, 28 in all. Every
standard cell must be within 30 um of an island along the wires, that is in x plus y, which is
what a metal fix runs (row N6). The farthest site is 25.0 um from one, at the keep-out's west
corner. Each island holds:

=========================  ========  ================================================
kind                       count     cell
=========================  ========  ================================================
inverter                   3         ``INVx2``
buffer                     3         ``BUFx2``
NAND2, NOR2                3 each    ``NAND2x1``, ``NOR2x1``
AND2, OR2                  3 each    ``AND2x2``, ``OR2x2``
AOI21, OAI21               3 each    ``AOI21x1``, ``OAI21x1``
XOR2                       3         ``XOR2x1``
2:1 multiplexer            3         ``AO22x1`` (the kit has no MUX2; with a spare inverter for
                                     the select it makes one)
flop                       2         ``DFFHQNx1``, the design's flop before scan; the design's
                                     resets are synchronous, so no reset pin is needed
clock gate                 1         ``ICGx1``, the design's gate
tie cells                  5         ``TIELOx1``, each driving at most 16 pins
=========================  ========  ================================================

all RVT, 38 cells an island and 1,064 in all, which is 1.78% of the standard cells at the floorplan
and 1.62% once repair and the clock tree have added theirs (row N4, run 26). Every spare is named
``spare_<island>_<kind>_<n>`` (``spare_b11_nand2_1``), so ``get_cells spare_*`` finds them, and its
island's place is in the name. Every input, a flop's clock and a gate's clock, enable and test
enable included, is tied low through the island's own tie cells, none driving more than 16 pins, and
every output is left unconnected. The spares are created after scan insertion, which therefore
leaves their flops without a scan twin and their gate's test enable tied, and the chains are
stitched from the scan flops only, so no spare joins a chain. Their clock pins are on tie nets, so
none is a sink of the clock tree. The spare gates, the spare clock gate and the tie nets are
``dont_touch``, so that no repair buffers or resizes them. The spare flops are not, since the tree
builder stops at a ``dont_touch`` flop (row N2). The floorplan check leaves the spares out of its
registers, whose chains it checks, and the spare check shows that they are in none (row N3).

If the sign-off command's structure check lists their constant outputs, those are listed in the
configuration's ``[[allow]]`` with the reason. If a check refuses them, the reason is read first;
a ``tool:`` row is written only where the command itself is wrong. The structure check judges
constant outputs at ports only, and it passes with the spares, so no entry names them. The hand-off
carries the spare table (name, master, place and island) that the spare check writes.

Power, IR and hold
------------------

Dynamic power scales with the clock, 674/623 = 1.082. Release 1.4's full-load standard-cell
power of 20.06 mW (``make power-ratios``) gives about 21.7 mW, and some upsizing and the added
hold buffers about 22 to 23 mW. SLVT leaks about ten times LVT at TT (10.1 against 1.0 nW for a
NAND2x1), so 10,000 to 20,000 SLVT cells add 0.1 to 0.3 mW. Partial load should stay near
release 1.4's 46% and idle rise from 1.6% to about 2% to 3%, far below 15%. At least 92% of flops
stay gated, as the gates are the RTL's.

The IR drop scales with the total: release 1.2's 77.0 mW gives 2.25% on VDD, and about 84 mW
(cells, the SRAMs' Liberty power at the faster clock and 8 x 3.25 mW) about 2.45%, within 3%. The
grid and its feed points are release 1.2's.

Hold is repaired at FF as before. SLVT cells shorten short paths too, so hold buffers rise, most
at the SRAM inputs, which need 50 ps of hold at every corner. Repair keeps its 20 ps of setup in
hand and its hold margin; the hold buffers are not SLVT.

Checks of the speed grade
-------------------------

The sign-off command judges it with every check at 623 ps. Our own checks are release 1.2's, run
in the speed grade's tree (bench with probes, scan shift through every chain, reset X check,
power ratios and gated flops, clock report, view check, flow result, floorplan), and four more:
the SLVT share; pins and outline against release 1.2's (its abstract, final DEF and the pin
table); the result stream against release 1.2's, word and cycle; and the spare cells (count and
kinds of each island, spread, tie-offs, no spare in a chain or on a clock net). Each is seen to
fail on a bad input.

The bench runs at 623 ps under the sign-off command, except the crossing run, whose
write-1-to-clear replay is recorded at 674 ps and which the bench refuses at any other period, so
the crossing and write-1-to-clear cases are not run at the faster clock. Our own bench and result
stream runs keep the bench's default of 674 ps for the same reason, and the stream of each run is
compared with release 1.2's at the same period, since the crossings' timing in cycles follows the
ratio of the clocks. ``make fast-power-ratios``, ``fast-power-cells`` and ``fast-sram-paths`` give
the measurements beside release 1.4's.


Release 1.8: cut bypass by a metal-only ECO
===========================================

Release 1.8 adds one function to release 1.7, CONTROL bit 1 ``cut_bypass``, and makes it from
release 1.7's spare cells. Release 1.7's base layers are taken as made: every cell, its master and
its place, fill included, stay as they are, and only wires and vias change. The die, the pins, the
clock and the port timing are release 1.7's, so the chip's top level sees no change but the
register map.

Function
--------

An event that runs with ``cut_bypass`` set takes every region's tower threshold as 0. The tower
compare is unchanged, so every unmasked tower survives, masked towers still drop, and the
statistics, Ex, Ey, MET, the scalar sum, the tag and SATURATED follow from the survivors as usual.
The bit is RW, reset to 0 by presetn, and reads back beside ``enable`` in CONTROL bit 0. The ID
becomes 0x4E434D03. The bit crosses to the core in the configuration word with ``enable`` and K,
in the same rounds and with the same delays, and an event takes it where it takes its K, at its
start, into its buffer's event context. One event therefore sees one value throughout, whatever is
written meanwhile, and a write that meets a start is taken by that event or the next, as for K
(interface document, section Crossing delays). A pclk reset clears the pclk register, and the core
keeps the value of its last round until a round delivers the cleared word, again as for K. With
the bit at 0 the result stream is release 1.7's, word for word and cycle for cycle.

Where the threshold is forced
-----------------------------

The threshold unit's last stage registers each region's threshold, and the threshold file writes
it into the event buffer's bank. We force the value after that register, on the file's write
data, and not at its input. At release 1.7's layout the register's inputs have 39 to 166 ps of
setup slack at SS, the shallowest 39 ps, and a spare gate 11 um away and back would cost 35 to
50 ps. Its outputs have 146 to 288 ps of slack to the file's entries. The register's QN output is
the inverted value, so an OR with the bypass bit writes 0. Every QN also feeds the next flop of a
scan chain, directly or through a buffer or an inverter of the file's tree, and every such path
must stay off the forcing (design review, row P1).

RTL patch
---------

``metal_eco/cut_bypass.patch`` applies to a copy on release 1.2's RTL, as release 1.7's tree takes
it. It adds eight registers, each the spare flop that the ECO connects, and the ECO must match them
register for register for the equivalence check:

==================================================  =============================================
register                                            clock and load
==================================================  =============================================
``u_registers.control_bypass``                      pclk; reset by ``apb_reset``, loaded by a CONTROL write
``u_registers.u_config_crossing.hold_bypass``       pclk, at a round start, with ``hold_k_factor``
``u_registers.u_config_crossing.core_bypass``       ``clk_core``, at capture, with ``core_k_factor``
``u_context.bypasses[0]``, ``[1]``                  datapath clock, at an event's start, with that buffer's K
``u_threshold.capture_bypass``                      the threshold unit's capture clock, with ``capture_k``
``u_threshold.root_bypass``                         its root-context clock, with ``root_k``
``u_threshold.threshold_bypass``                    its threshold clock, with ``threshold_value``
==================================================  =============================================

The event context selects the bypass of the region's buffer as it selects K. The file's write data
are ``threshold_bypass ? 0 : threshold_value``. CONTROL reads ``cut_bypass`` in bit 1, and the ID
changes in bit 0 only. The patch counts 8 flops and these gates, in the kit's spare kinds:

=========================  =====  ===========================================================
part                       gates  cells
=========================  =====  ===========================================================
CONTROL register           4      AO22 (load or keep), AND2 (keep and not reset), INV (Q from
                                  QN), BUF (hold margin)
read-back of bit 1         3      OR2, OR2, AND2 on the inverted read data of bit 1
ID bit 0                   1      AND2 on the inverted read data of bit 0
crossing and context       2      INV after the held copy and after the core copy
context select             2      OR2 and OAI21, the K select's own structure
threshold unit stages      5      INV after the capture copy, a NOR2 with joined inputs as the
                                  inverter after the root copy, BUF (hold margin), and two INV
                                  after the threshold copy, one for each side
forced write data          18     15 OR functions: six OR2, six AO22 with both pairs joined, and
                                  three NOR2 with an INV or a NAND2 with joined inputs after it
scan paths                 3      INV from the register's QN to the scan-only inverter of bits
                                  1, 4 and 7
=========================  =====  ===========================================================

46 spares in all: 8 flops and 38 gates. The ECO's decode of CONTROL and ID uses nets of release
1.7's read logic, found by simulating it: the read strobe (``~read``), the address match of
CONTROL (``~(address == 0x008)``), the read of ID (``~(read and address == 0x000)``) and the
CONTROL write (``write and address == 0x008``, with the reset in it).

Cells and islands
-----------------

Only spare cells take new inputs and outputs, and their tie cells lose pins. No cell is added,
removed, moved, resized or given another master. A gate put into a path drives the loads that the
path had, so those loads move to the gate's output by wire: 31 inputs of the design's own cells,
the file's buffers and inverters after the threshold register and the two read-data inverters
(design review, row P3). The table ``metal_eco/connections.csv`` gives every connection, with the
part of the function that it serves; the ECO stage applies it and writes the table of the spares
used.

======  =====================================  ======================================
island  parts                                  spares
======  =====================================  ======================================
e0      CONTROL register, read-back, ID,       2 DFF, 3 AND2, 2 OR2, 1 AO22, 1 INV,
        holding register                       1 BUF
c3      core copy, context of buffer 1         2 DFF, 2 INV
c2      context of buffer 0, context select,   2 DFF, 1 OR2, 1 OAI21, 1 INV
        capture stage
b32     root and threshold stages, 7 bits of   2 DFF, 3 OR2, 3 AO22, 2 NOR2, 1 NAND2,
        forced write data, scan path of bit 7  3 INV, 1 BUF
b31     8 bits of forced write data, scan      3 OR2, 3 AO22, 2 NOR2, 1 NAND2, 3 INV
        paths of bits 1 and 4
======  =====================================  ======================================

Each island is the one nearest the logic that its part joins: e0 is 17 to 20 um from the APB
logic at the east end of the north edge, c3 and c2 are 14 to 17 um below the crossing and the
context of buffer 0, c3 is 40 um from that of buffer 1 since c2's two flops are taken, c2 sits
beside the capture stage, and b32 and b31 are 11 and 18 um east and west of the threshold
register. The bits that go to b32 are those with the least slack and with loads to the east.
After the fix 1,018 spares are free: 48 DFF, 28 ICG, 74 INV, 82 BUF, 82 NAND2, 80 NOR2, 81 AND2,
75 OR2, 84 AOI21, 83 OAI21, 84 XOR2 and 77 AO22, and the 140 tie cells.

The spare flops have no reset pin, and neither has any flop of the design, whose resets are
synchronous. ``control_bypass`` is cleared as ``control_enable`` is: while ``apb_reset`` is high,
each pclk edge loads 0, so presetn clears it within the reset synchronizer's two cycles and holds
it while low. The other seven copies have no reset, like the K copies beside them, and every one is
loaded before an event can use it. The bench reads CONTROL after presetn, and its X check starts
from unknown flops. Each spare flop's clock is a leaf or gated net of its own domain, that of the
register it sits beside in the RTL, so each copy loads on the same enable as its K: the CONTROL
register on ``control_enable``'s pclk leaf, the held copy on ``hold_k_factor``'s gate, the core
copy on ``core_k_factor``'s gate, the contexts on the two buffers' K gates, and the three stages on
the threshold unit's capture, root-context and threshold gates.

The eight new flops stay out of scan. Spare flops have no scan twin, and each would need a spare
mux, a cut in a chain and a new chain length, which the test program would then take. They are
listed as unscanned in the hand-off. The chains keep release 1.7's flops, order, inverters and
parities: where a register's next scan input hangs on a buffer or inverter of the file's tree
(bits 1, 4, 6, 7 and 8), that load stays on the register's QN or takes a spare inverter of its own
(row P1). In a capture cycle the threshold copy is unknown to the tester, so the forcing hides
about half the stuck-at faults of the 15 write-data nets and their trees, as well as those of
the new flops and gates (row P6).

Routing and layers
------------------

The nets whose pins change lose their wires and are routed again by an incremental global and
detailed route, on the flow's signal layers M2 to M7; the router moves only the neighbours that it
must, and ends with 0 violations. A net that gains a pin is rebuilt whole, because a trial that
kept the old wire of such a net left it open (hundreds of opens after 12 minutes). The nets that
change run on every signal layer (in the trial, 38 reach M6 and 11 reach M7), and every new or
rebuilt connection lands on a cell's M1 pin through a V1 via, whose M1 enclosure is drawn on M1.
So the fix changes M1 to M7 and V1 to V6, 13 masks, and leaves V0 inside the cells, the chip's
grid layers V7, M8, V8, M9 and V9, and Pad as release 1.7 drew them. Only the spares' own pins
could have kept M1, and even they need new vias. The ECO's change list gives each changed net
with its layers; the layers that it names are the mask count of the fix.

Timing
------

The fix must keep setup at SS at 623 ps with OCV, and hold at FF, TT and SS, at 0 or more, from
release 1.7's +4.4 ps and +4.9 ps. The new loads are a spare flop on each of eight clock nets
(one each, 2 to 21 sinks before) and a spare input on 11 signal nets, none on a path under
100 ps of setup slack, besides the 15 threshold registers' outputs. The file's write data lose
about 80 ps of their slack (138 ps to 60 ps at SS in the flow's timing of a trial), which is why
the threshold copy's QN drives only two local inverters. The shortest new paths are the
register-to-register hops on the new flops: the context copies take the core copy with about
27 ps of clock skew between the configuration gate and the K gates, and keep +12 to +14 ps at
FF. The hops into the CONTROL register and into the threshold copy get a spare buffer for hold.
Hold fixes use spare buffers only, and no repair runs. The stage times both modes at SS, TT and FF
with the flow's own extraction; the sign-off command's figures are those that count.

Crossing
--------

The configuration crossing's entry takes the held copy (``spare_e0_dff_2``) and the core copy
(``spare_c3_dff_1``), clocked by the gates of ``hold_k_factor`` and ``core_k_factor``. The
constraints of the crossing are by clock, so they cover the new path with no change.

Checks of release 1.8
---------------------

The sign-off command judges release 1.8 with every check of release 1.7 and a frozen check: base
layers, pins and outline against release 1.7's final DEF, V7 to M9 unchanged, and no cell added,
removed, moved or resized. Equivalence compares the layout with the patched RTL's synthesis at
623 ps. Our own checks are release 1.7's (bench with probes, scan shift, reset X check, power
ratios, clock report, view check, SLVT share, pins and boundary) and three more, each seen to fail
on a bad input: the table of spares used against the layout, the change list, and the result
stream with the bit at 0 against release 1.7's. ``make metal-eco-power-ratios`` and the clock
report give the measurements beside release 1.7's, and ``make metal-eco-clock-leaves`` the clock
nets that took a spare flop, with their skew before and after.


Configuration after a core reset
================================

Releases 1.3.2, 1.6.1 and 1.8.1 hold the configuration sender idle while the pclk side sees a core
reset. Its request stays low and no round starts, so the first round after the reset loads CONTROL
and K_FACTOR as they are when the pclk side sees the reset end. A write that completes during the
reset is therefore in the first word that the core takes, and the core stays not ready until that
word arrives. Earlier releases keep the sender running through a core reset. The core then takes
the word of a round that was loaded before the reset or during it, and a write made during the
reset reaches the core one round later.

A round that was open when the reset began must be dropped before the core leaves its reset, or
the core would still capture it. The pclk copy of the core reset is set at most 20 ns after the pin
falls (the first or second pclk edge samples it, and the second flop follows one edge later). The
request falls at the next edge, within 30 ns, and the core sees it low two or three ``clk_core``
edges later, within 32 ns. The core leaves its reset two or three edges after the pin rises, at
least 41 ns after the fall, so the 40 ns minimum leaves about 9 ns.

The core becomes ready one round start after the pclk side sees the reset end, about 30 ns after
the pin rises. The status round that brings ``core_ready`` back takes longer, so STATUS shows it
75.3 ns after the pin rises in the bench's gate run, as in release 1.2, against the bound of
150 ns. With no core reset the sender
runs as before, so the 75 ns from a write to its use holds. With a pclk reset alone, the sender
behaves as before, and with both resets together no round starts until both have ended, whichever
ends first.

The change is one more term in the sender's idle condition (``sender_idle``, the OR of the pclk
reset and the pclk copy of the core reset), in ``crossing_fix/sender_reset.patch`` for the copies
of releases 1.3.2 and 1.6.1, laid out by new runs of their flows, and in
``crossing_fix/sender_reset_metal.patch`` for release 1.8.1. Release 1.8.1 is made by release 1.8's
metal-only ECO on release 1.7's layout with one more spare cell: ``spare_c3_and2_1`` ANDs the
inverted pclk reset and the inverted pclk copy of the core reset, and drives the two inputs that
took the inverted pclk reset alone in the sender (the request's next value and the holding
register's clock-gate enable). The other loads of the inverted pclk reset stay on it. The bench's
trials are given under Verification.


Verification
============

The reference model in ``model/`` implements the arithmetic above bit-exactly. It writes the test
inputs and expected results into ``tests/cases``, where each case has its beats and one expected
result word per event, with K in place of the tag. The cases cover full load, partial load, random
data and K, flat regions whose thresholds change at every region boundary, a K change between two
events and malformed streams. In release 1.2 each case also marks whether each result is clamped
or saturated, and a further case holds results at and past the limits of the clamps.

The self-checking testbench is written from the interface document. It compares every result with
the model bit by bit and checks ``apb_rdata`` and ``apb_slverr`` in every pclk cycle. Probes bound
to the SRAM macro and to the kit's clock-gate cell let it check two rules of this document as well.
The sign-off command's bench may not reach inside the design, so the probes and their checks are
compiled only into our own runs (``make bench-probes`` at L = 16 and ``make bench-lanes8``), and
``make bench-probes-fault`` shows that they refuse an accumulate gate held open, a drain counter
that never empties and a write enable stuck at 1, which no port shows.
Every macro must be written exactly as the written beats require (section Two-pass event flow).
The datapath clock must run for the 64 cycles after the last beat and busy and then stop, and it
must stay stopped after a core reset that no beat follows (section Power plan). The statistics' running sums may take at most seven edges per region,
because the sums of a region's last beat go straight into S1 and S2. The lane input registers may take at most
4096/L edges per pass, and four more for the pipeline of their enable.

Its runs include ``+test=review`` for the design review's cases, ``+test=resets`` (each reset alone
and both together at the minimum length, in mid-traffic and with an access in the first cycle after
it), ``+test=gate`` for the cases of the datapath clock gate's review (the first beat after idle,
a core reset, a configuration change and a pending error while the gate is closed), ``+test=apb``,
``+test=malformed`` and ``+test=sustained``. The sustained run sends one event
in each slot with beat gaps from none to the most a slot allows, and reports results per slot, the
worst latency and the lane count. These feed the ``bench_min_results_per_slot``,
``latency_over_bound_cycles`` and ``bench_lanes`` limits. The sustained, partial and idle runs also
give the activity for the power ratios.

In release 1.2 every run compares SATURATED with the model, which marks each result that is clamped
or saturated. ``+test=review`` sends results that clamp Ex alone, Ey alone or the scalar sum alone,
and one that sits on all three limits unclamped, and polls the flag after each against the 112 ns
bound, while ``+test=apb`` and ``+test=resets`` check that it holds until a 1 is written to bit 11,
survives a core reset and is cleared by presetn. The bench of release 1.2 reads its cases from the
folder that ``+cases=DIR`` names, so that the sign-off command can run it from the project root
on the patched copy of the tree.

Two runs are directed at single rules. ``+test=overrun`` sends four events with 0, 1 and 2 idle
cycles before the third start and checks the OVERRUN flag, the results and the tag gap that the
arithmetic above predicts. ``+test=crossing`` measures the delay from a CONTROL write to the first
accepted start at ten round phases. Each delay must stay within the 75 ns of the interface document
(section Crossing delays). It must also be at least one pclk period and two clk_core periods,
because the request rises at the pclk edge after the write at the earliest and then passes its
synchronizer. The longest must last at least one four-phase round (four pclk periods). The same
run then clears STRAY_BEAT at the pclk edge that sets it, one edge before and one edge after, and
does the same for SATURATED after a saturated result (release 1.2).
Because the status rounds run freely, each of these trials starts from both resets at the same
phase of both clocks, so that the rounds repeat. The two tests share a run because the sign-off
command takes at most twelve.

The sign-off command runs the bench of releases 1.1 and 1.2 at L = 16. ``make bench-lanes8`` runs
their sustained, random, review, malformed and overrun runs at L = 8, and ``make ci`` includes it.
The derivative of release 1.3 is built with L = 8 as the top's default, so the sign-off command
runs its bench, coverage, mutants, gate-level simulation and equivalence at L = 8, and its own
probe runs (``make -C build/lanes8/tree LANES=8 bench-probes``) take all twelve runs at L = 8.

Release 1.3's bench adds two checks, made for mutants that the sign-off command's mutant check
left at L = 8. ``+test=apb`` requires STATUS busy to read 1 in the tail of a pass, from its last
read until the result leaves. A stray beat sampled two cycles before the last read and a saturated
result bracket the status words of that tail, and the run moves the event against the status
rounds until two trials have read a word from it, failing if none of twelve does. The probes also
count the edges of each lane's operand, multiplier and accumulator gates, which may pass at most
4096/L edges in each pass, and its probe fault run adds a widened enable to each of these gates.

Release 1.8's bench keeps the twelve runs and adds the bypass to three of them. The model takes
the bit per event, and the case ``bypass`` pairs eight events, each pair with the same beats and K
and the bit set in one, with K changed once while the bit stays set and once together with it.
``+test=review`` runs that case after its own events, with the bit and K written 40 cycles after
each start. ``+test=apb`` checks the read-back of both CONTROL bits, that the bit survives K,
STATUS and erroring writes and a core reset, that an event after a core reset is still bypassed,
and that presetn clears the pclk register, also in the middle of a bypassed event, which still
completes with its bypassed result. ``+test=crossing`` writes the bit in 14 trials from 100 ns
before a start to 35 ns after it: a start less than one pclk and two core periods after the write
must take the old value, one more than 75 ns after it the new one, and one between them either,
as one whole word. The reset X check reads CONTROL and K_FACTOR as 0 after every reset.

The benches of releases 1.3.2, 1.6.1 and 1.8.1 add two sweeps to ``+test=resets``. In each trial a
write completes 18 ns into a 60 ns core reset and an event starts 20, 30, 40, 50 or 60 ns after the
pin rises, with the reset moved one pclk period further in each trial over seven phases. After
K_FACTOR is written (14 trials, event 0 of the case ``kchange``, whose result differs between the
old and the new K) the bench reads EVENT_COUNT during the event, and a taken start must give the
new K's result. One more start, 160 ns after the rise, must be taken. After CONTROL = 0 is written
(7 trials) every start must be ignored.

Sign-off is ``make signoff`` from a clean checkout, which signs off every release side by side,
each with its own configuration. Besides the sign-off command it runs, for each, our
own scripts for a scan shift simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, and the targets that the command does not measure, the
power ratios among them. Measured figures are recorded in ``runs/``. This document states none, and
every figure in it is a plan or an estimate.
