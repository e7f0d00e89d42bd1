==============================
Noise-cut MET unit: interface
==============================

The unit receives towers on the west edge and sends one result word per event on the east edge,
both on ``clk_core``. An APB3 slave on ``pclk`` and the scan ports sit on the north edge. The
arithmetic, the clocks and the minimum reset length are given in the document Noise-cut MET unit:
specification. This document covers everything that can be seen at the ports and registers.


Ports
=====

================================  ===  =====  ============  =====  =============================================
port                              dir  width  clock         edge   budget and notes
================================  ===  =====  ============  =====  =============================================
``clk_core``                      in   1                    west   core clock
``core_reset_n``                  in   1      asynchronous  west   active low
``tower_valid``                   in   1      clk_core      west   input delay 270 ps
``tower_start``                   in   1      clk_core      west   input delay 270 ps, ignored while
                                                                   ``tower_valid`` is 0
``tower_data``                    in   128    clk_core      west   input delay 270 ps
``result_valid``                  out  1      clk_core      east   output delay 340 ps, one-cycle pulse
``result_data``                   out  88     clk_core      east   output delay 340 ps, 0 after core reset
``pclk``                          in   1                    north  APB clock
``presetn``                       in   1      asynchronous  north  active low
``apb_sel``, ``apb_enable``       in   1      pclk          north  input delay 4.5 ns
``apb_write``                     in   1      pclk          north  input delay 4.5 ns
``apb_addr``                      in   12     pclk          north  input delay 4.5 ns, byte address
``apb_wdata``                     in   32     pclk          north  input delay 4.5 ns
``apb_rdata``                     out  32     pclk          north  output delay 4.5 ns
``apb_ready``, ``apb_slverr``     out  1      pclk          north  output delay 4.5 ns
``scan_en``                       in   1      shift only    north  0 in func, 1 in shift
``scan_in``                       in   8      shift only    north  chains 0 to 6 on clk_core, 7 on pclk
``scan_out``                      out  8      shift only    north  as ``scan_in``
================================  ===  =====  ============  =====  =============================================

The delays are counted from the mean clock arrival at the port registers. In shift mode every port
has 2 ns of input or output delay at a 10 ns period. Every port is driven by a ``BUFx2_ASAP7_75t_R``
and loaded with 5 fF. The reset pins must each be held low for the minimum length that the
specification gives (section Clocks and resets).


Tower stream
============

The stream has no backpressure. A beat is a cycle with ``tower_valid`` high, and beats may come in
every cycle or with gaps of any length. ``tower_data`` carries eight towers, and tower ``t`` uses
bits ``[16t+15:16t]``:

======================  =====  ==================================================================
bits of tower ``t``     field  notes
======================  =====  ==================================================================
``16t+11 : 16t``        ET     unsigned, 0.5 GeV per count
``16t+12``              mask   1 removes the tower from the projection but not from the statistics
``16t+15 : 16t+13``     none   ignored
======================  =====  ==================================================================

The ring and φ of each tower follow from the beat number, as given in the specification (section
Function and arithmetic). An event is exactly 512 beats, and its first beat has ``tower_start``
high.

A start is accepted when the core's copy of CONTROL.enable is 1 and the core is ready
(STATUS.core_ready). Every start, accepted or not, opens a frame of 512 beats, counting the start
beat. A beat without a start belongs to the open frame. An accepted event whose 512th beat arrives
completes and produces exactly one result. The other cases are:

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - case
     - outcome
     - flag
   * - start inside the frame of an accepted event that has not been dropped
     - the partial event is dropped with no result, then the new start is handled as any start
     - SHORT_EVENT
   * - start inside the frame of an ignored or dropped event
     - the new start is handled as any start
     - none
   * - beat without a start, no frame open, after the first start since core reset
     - beat dropped
     - STRAY_BEAT
   * - beat without a start before the first start since core reset
     - beat dropped
     - none
   * - accepted start while its write buffer is still in pass 2 or waiting for it
     - event dropped with no result, but counted in EVENT_COUNT and given a tag. Its beats belong
       to its frame.
     - OVERRUN
   * - start while disabled or not ready
     - event ignored, not counted, no tag. Its beats belong to its frame.
     - none

OVERRUN occurs at L = 8 when at most one idle cycle in all lies between the last beat of event N
and the start of event N+2. Since every accepted
start takes a tag, a dropped accepted event shows as a gap in the tags of the results.


Result
======

=========  ======  ==============================================================================
bits       field   format
=========  ======  ==============================================================================
``19:0``   ex      two's complement
``39:20``  ey      two's complement
``59:40``  MET     unsigned
``79:60``  scalar  unsigned, saturated sum of survivors' ET
``87:80``  tag     accepted starts since core reset, this event included, modulo 256 (the first
                   accepted event after a core reset has tag 1)
=========  ======  ==============================================================================

``result_data`` is a register. It changes at the clock edge that raises ``result_valid`` and holds
until the next result, and ``result_valid`` is high for that one cycle. Results leave in the order
in which their events completed, each within the latency bound given in the specification
(section Pass-2 pipeline and latency). After a core reset ``result_data`` is 0 until the first
result.


Registers
=========

The APB3 slave uses 12-bit byte addresses and 32-bit words. ``apb_ready`` is 1 at all times except
while the pclk domain's synchronized reset is active, when it is 0, so no access completes while
the registers are in reset. There are no other wait states. ``apb_rdata`` is 0 except in the access
phase of a read with ``apb_ready`` high, and ``apb_slverr`` is 0 except in the access phase of an
erroring access with ``apb_ready`` high. Unused bits read 0 and writes to them are ignored.

======  ============  ==========  ==============  ================================================
offset  name          access      reset           contents
======  ============  ==========  ==============  ================================================
0x000   ID            RO          0x4E434D03      block identifier and version (0x4E434D02 in releases 1.2
                                                  to 1.7, 0x4E434D01 in release 1.1)
0x004   PARAMS        RO          L               lane count in [4:0] (0x10, or 0x08 in release 1.3)
0x008   CONTROL       RW          0 (presetn)     enable in [0], cut_bypass in [1] (release 1.8;
                                                  reads 0 before)
0x00C   K_FACTOR      RW          0 (presetn)     K in [7:0], unsigned 3.5 format
0x010   STATUS        RO, W1C     0               see below
0x014   EVENT_COUNT   RO, mirror  0 (core reset)  accepted starts since core reset, 32 bits,
                                                  wrapping
0x018   RESULT_COUNT  RO, mirror  0 (core reset)  results sent since core reset, 32 bits, wrapping
0x020   LAST_RESULT0  RO, mirror  0 (core reset)  bits [31:0] of the last result. The read also
                                                  copies bits [87:32] into a holding register.
0x024   LAST_RESULT1  RO, mirror  0 (presetn)     holding register bits [63:32]
0x028   LAST_RESULT2  RO, mirror  0 (presetn)     holding register bits [87:64] in [23:0]
======  ============  ==========  ==============  ================================================

STATUS has these fields:

===  ===============  ==========  =====================================================================
bit  field            access      meaning
===  ===============  ==========  =====================================================================
0    ``core_ready``   RO, mirror  the core has received a configuration word since its last reset
1    ``busy``         RO, mirror  an accepted event is open (one dropped for OVERRUN included, until
                                  its frame ends), a pass is pending or running, or a result is on its
                                  way
8    SHORT_EVENT      W1C         sticky, see Tower stream
9    STRAY_BEAT       W1C         sticky
10   OVERRUN          W1C         sticky
11   SATURATED        W1C         sticky: a result has left the block with Ex or Ey clamped or the
                                  scalar sum saturated (release 1.2; reads 0 in release 1.1), set
                                  when a clamp changed a value: a sum above 1,048,575, or a rounded
                                  ex or ey outside -524,288 to 524,287
===  ===============  ==========  =====================================================================

The mirror registers show the last status word received from the core. A mirror-valid bit in the
pclk domain is cleared by presetn and for as long as the pclk side sees a core reset, and it is set
by the first status round that started after both had ended. A word whose request was already
waiting while the pclk side was held idle is captured (its error bits reach the flags), but it
does not set the bit, because it may be older than the reset. While it is 0, core_ready and busy read 0
and reads of the five mirror registers (EVENT_COUNT, RESULT_COUNT and LAST_RESULT0 to 2) fail. The
sticky flags do not depend on the mirror. Writing 1 to a flag clears it, and a presetn clears all
of them.

To read a whole result, read LAST_RESULT0 first and then LAST_RESULT1 and LAST_RESULT2. The holding
register is loaded at the edge that completes the LAST_RESULT0 read, from the same mirror value
that the read returns, so the three words always belong to one result. The holding register
changes on no other event: presetn clears it, and a LAST_RESULT0 read that fails leaves it as it
was.

An access answers with PSLVERR in these cases, and in no other:

=============  ==========================================================================
access         condition
=============  ==========================================================================
read or write  any offset not in the map, unaligned offsets included
write          ID, PARAMS, EVENT_COUNT, RESULT_COUNT, LAST_RESULT0, LAST_RESULT1, LAST_RESULT2
read           EVENT_COUNT, RESULT_COUNT, LAST_RESULT0, LAST_RESULT1, LAST_RESULT2 while the
               mirror is not valid
=============  ==========================================================================

A failed write changes nothing, and a failed read returns 0. A write to STATUS is always legal, it
clears the flags whose bits are 1 in [11:8] ([10:8] in release 1.1) and ignores the other bits.

CONTROL.cut_bypass is for commissioning and noise studies. An event that starts while the core's
copy of the bit is 1 takes every region's tower threshold as 0. The compare is the usual one, so
every unmasked tower survives and masked towers still drop, and the statistics, Ex, Ey, MET, the
scalar sum, the tag and SATURATED follow from the survivors as for any event. For example, with
the bit set, an event whose unmasked towers all hold 1 GeV sums every one of them, where a
threshold of a few GeV would have cut them all. With the bit at 0 the block behaves exactly as
release 1.7, except after a core reset (section Requests that meet).


Crossing delays
===============

Configuration and status pass between the clocks in free-running handshake rounds. The delays
that follow from them are upper bounds:

==========================================================================  ======================
delay                                                                       bound
==========================================================================  ======================
one handshake round                                                         at most 7 pclk periods
CONTROL (enable or cut_bypass) or K_FACTOR write until the core uses it      at most 75 ns
age of a mirrored value when it is read                                     at most 100 ns
error in the core, or ``result_valid``, until the registers show it         at most 112 ns
saturated result's ``result_valid`` until SATURATED reads 1 (release 1.2)    at most 112 ns
presetn rising until ``apb_ready`` is 1                                     2 or 3 pclk edges
presetn rising until the mirror is valid                                    at most 130 ns
core_reset_n rising until STATUS shows core_ready                           at most 150 ns
==========================================================================  ======================

The status word is one unit, so the fields read in one access come from one word. Two separate
reads (EVENT_COUNT and RESULT_COUNT, say) can come from different words.


Resets
======

Either reset can be applied alone, at any time, and the other domain keeps working. While a domain
is in reset no port of it accepts a transfer.

A pclk reset returns CONTROL and K_FACTOR to 0, clears the flags, invalidates the mirror and holds
``apb_ready`` at 0. The core keeps its configuration until the next round brings enable 0,
cut_bypass 0 and K = 0. Until then it may still accept starts, and events already accepted complete
with their results, each with the K and cut_bypass that it took at its start.

A core reset drops every event in the core without a result or flag, clears EVENT_COUNT,
RESULT_COUNT, the tag counter and ``result_data``, discards errors not yet carried to the pclk side
and clears core_ready. The tower ports ignore everything during the reset. After it, starts are
ignored until core_ready is set by the first configuration word, and beats before the first start
are dropped silently. The pclk registers keep their values, and APB accesses continue without wait
states.


Requests that meet
==================

Where two requests meet on one register, flag or buffer, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - W1C of a flag and a status word setting that flag, at the same pclk edge
     - the flag stays set
   * - W1C of a flag, and an error that happened in the core before the write but arrives after it
     - the flag is set again when the error arrives. Errors are reported late, never lost.
   * - an error in the core in the cycle in which a status round starts
     - it stays pending and is reported with the next round
   * - several errors of one kind before a round
     - one flag. Errors are not counted.
   * - LAST_RESULT0 read and a mirror update at the same edge
     - the read returns the word from before the update, and the holding register takes bits
       [87:32] of that word
   * - LAST_RESULT1 or LAST_RESULT2 read and a mirror update
     - no effect, these read the holding register
   * - APB access while the pclk synchronized reset is active
     - the access waits with ``apb_ready`` at 0 and completes in the first cycle after the reset,
       on registers in their reset state
   * - APB access completing between presetn falling and its synchronized reset (up to 3 pclk edges)
     - carried out, then undone by the reset
   * - APB access in the first cycle after a pclk reset
     - completes normally. STATUS reads 0, mirror reads fail, CONTROL and K_FACTOR writes take
       effect and go to the core with the next round.
   * - APB access during a core reset or in the first cycle after it
     - no wait state. Once the pclk side sees the reset (up to 3 pclk edges after core_reset_n
       falls) and until a status word after the reset has arrived, STATUS reads core_ready 0 and
       busy 0 and mirror reads fail. Writes to CONTROL and K_FACTOR take effect and reach the core
       with its first round after the reset, so a start after the reset is either ignored or takes
       the written word. Releases 1.1, 1.2, 1.3.1, 1.4, 1.5, 1.6, 1.7 and 1.8 can instead hand the
       core an older word in that round, and the write follows one round later.
   * - start while a pass runs on the other buffer
     - handled as any start
   * - accepted start while its own write buffer is in pass 2 or waiting for it
     - OVERRUN (see Tower stream)
   * - event completing while the previous pass runs
     - queued. Its pass starts in the cycle after the running pass has issued its last read, and
       the latency bound still holds.
   * - K_FACTOR write during an event
     - the event keeps the K captured at its accepted start. Later starts use the new value once it
       has reached the core, and a start within the crossing delay after the write may use either.
   * - CONTROL write during an event
     - the event completes with its result, because the enable is checked at starts only. A start
       within the crossing delay after the write may see either value.
   * - cut_bypass write during an event
     - the event keeps the cut_bypass that it took at its accepted start, with its K. Later starts
       use the new value once it has reached the core, and a start within the crossing delay after
       the write may use either. Enable, K and cut_bypass cross in one word, so every start takes
       all three from the same round.
   * - start while an event is open
     - as listed in Tower stream (SHORT_EVENT, or no flag for an ignored or dropped event)
   * - start in the cycle after an event's 512th beat
     - an ordinary start, no flag
   * - beats without a start
     - as listed in Tower stream (STRAY_BEAT, or dropped silently before the first start)
   * - core reset during a status round
     - the pclk side may or may not capture that round's word, which is intact in either case. The
       mirror turns invalid once the pclk side sees the reset, and set flags keep their values.
   * - pclk reset during a configuration round
     - the core may or may not capture that round's word, which is intact in either case, and it
       keeps what it has until the next round
   * - both resets together
     - everything returns to reset, and the core becomes ready with the first configuration round
       after both have ended
