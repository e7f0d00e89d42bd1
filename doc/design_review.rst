=============
Design review
=============

The plan was reviewed once before any design work, by working concrete cases through it. Each
finding below was shown with a failing case, and the plan was changed to fix it before the
specification was written. Rows A to D are faults found in the plan after that review. Each of them
held and was fixed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 17 31 7 24 17

   * - row
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A synchronous reset never reaches flops behind a closed clock gate.
     - presetn held five pclk periods with no APB traffic leaves CONTROL's gate closed and enable at
       1. A core reset during a gap in ``tower_valid`` leaves the beat counter at 300, and the next
       212 beats complete a stale event.
     - high
     - ``clock_gate`` ORs its domain's synchronized reset into the enable. Each reset is held at
       least 40 ns.
     - test=resets (resets with ``tower_valid`` low and no APB traffic), four-state reset
       simulation (``make xcheck``)
   * - 2
     - Per-event settings are used after the next event has started.
     - Event N's last beat at slot cycle 665, K raised from 32 to 64, next start at 666. Region 31
       of event N gets the new K (with mean 400 and RMS 128, threshold 164 instead of 132), and the
       threshold bank and tag follow the newer event.
     - high
     - K and tag are captured per buffer at each accepted start, and the buffer index travels with
       beats, regions and rows.
     - test=review (K change between beat 665 and the start at 666, checked bit-exact)
   * - 3
     - A reset of one domain alone leaves the APB view of the core undefined.
     - core_reset_n low for 2 us while STATUS still reads core_ready 1 and old counts. After presetn
       alone the first read returns a count of 0 while the core runs on.
     - high
     - The core reset is synchronized into pclk and clears a mirror-valid bit. While it is clear,
       core_ready reads 0 and the mirror registers answer PSLVERR.
     - test=resets (each reset alone in mid-traffic, with an access in the first cycle after it)
   * - 4
     - A write-1-to-clear can erase an error that occurs after the clear was written.
     - Clear written at W, a stray beat at W + 40 clk_core cycles, the clear reaches the core at
       W + 75 cycles and erases the new error.
     - medium
     - The flags are sticky in pclk, where a set wins over a clear. The core reports errors and
       never clears them on request.
     - test=apb (an error in each phase of a clear's round), test=crossing (the error's flag set at
       the clear's own pclk edge)
   * - 5
     - A LAST_RESULT read over three words can tear.
     - Reads of 0x020, 0x024 and 0x028 across a mirror update return word 0 of result N and the tag
       of result N+1.
     - medium
     - The LAST_RESULT0 read copies bits [87:32] into a holding register for the other two words.
     - test=apb (a result read starting one pclk cycle before a mirror update)
   * - 6
     - Back-to-back passes at L = 8 collide in the group sums.
     - Last beats at cycles 665 and 1,177. The group-sum chain reads lane accumulators that already
       hold the next event's first products.
     - medium
     - Lane totals move into group-sum registers on a pass's last accumulate, and a pass's first
       accumulate is a load.
     - test=review at L = 8 (two events with last beats 512 cycles apart), run by
       ``make bench-lanes8``
   * - 7
     - The kit's SRAM model ORs each write into the old word.
     - Event 0 writes 0x0F0 and event 2 writes 0x00F to one word. Pass 2 reads 0x0FF.
     - medium
     - Our own behavioural model, in which a write replaces the word, is used in every simulation.
     - test=sustained (every buffer word rewritten with data that clears bits)
   * - 8
     - The planned size doubled the estimate on top of the size check's own factor.
     - A ``cells`` limit of 166,000 let 249,000 synthesized cells pass, far more than sign-off fits
       on this machine.
     - medium
     - ``cells`` is now the planned size of 74,855, set from the first synthesis (56,141 cells),
       so the bar is 112,282, twice that count. L = 8 is taken if synthesis exceeds about 110,000
       cells.
     - first synthesis cell count (56,141), run record First synthesis and placement
   * - 9
     - Static IR drop was not judged under the stated conditions.
     - No SRAM power was set, so the macros counted only their Liberty power, and a feed along every
       M7 strap drops less than 1% whatever the grid.
     - medium
     - 3 mW per SRAM on top of its Liberty power (``macro_mw``), fed where the chip's M8 straps
       cross the block's M7 straps, at the pitch in the integration notes.
     - sign-off ir check with those feed points, run record First whole sign-off
   * - 10
     - A register chain cannot give four lane groups one threshold in the same cycle.
     - A flat region at ET 100 (threshold 100) followed by one at ET 40. With unskewed data, group
       ``m`` judges its towers in the first ``m`` rows of the new region against the old threshold,
       24 towers at each boundary.
     - high
     - Group ``m`` runs ``m`` cycles behind group 0 for address, read, threshold and sums. The
       measured latency is 296 of 304 cycles.
     - test=review (flat regions, checked bit-exact), latency figure of test=sustained
   * - 11
     - The throughput goal measured the wrong figure.
     - Ten events in bursts at 666-cycle spacing give 680 cycles per event from first start to last
       result, and results are 512 to 820 cycles apart. Neither figure shows a dropped event.
     - medium
     - The goal is results per 666-cycle slot, at least 1.0, from a run whose beat gaps range from
       none to the most a slot allows.
     - test=sustained (``FIGURE results_per_slot``)
   * - A
     - The threshold's noise term was 32 times too small, because K was divided by 32 twice.
     - Mean 400, RMS 128 and K = 128 must give a cut of 228. The old formula
       ``floor((1024*mean + K*RMS) / 4096)`` gave 104.
     - high
     - ``floor((32*mean + K*RMS) / 128)`` with K taken raw, and a 15-bit threshold.
     - test=review
   * - B
     - An APB write just after presetn was acknowledged while the registers were still in reset,
       and was lost.
     - A CONTROL write in the first cycle after presetn rises completes while the synchronized reset
       is still active, and enable stays 0.
     - high
     - ``apb_ready`` is held low while the pclk domain's synchronized reset is active.
     - test=resets (an access in the first cycle after each reset)
   * - C
     - Errors arriving during a status round were cleared by that round's acknowledge without being
       reported.
     - A stray beat after the status word was loaded and before its acknowledge sets a pending bit,
       which the acknowledge then clears.
     - medium
     - Pending errors move into the status word when a round starts, and the acknowledge clears
       nothing.
     - test=apb (an error in each phase of a status round)
   * - D
     - It was undefined whether beats that follow an ignored start set STRAY_BEAT.
     - A start while disabled, followed by its other 511 beats.
     - medium
     - Every start, accepted or not, opens a frame. Beats of an ignored or dropped event set no
       flag, and beats before the first start after reset are dropped silently.
     - test=malformed

Rows E1 to E6 come from the review of the datapath clock gate, a change made to the design after
the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 17 31 7 24 17

   * - row
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The edge at which the gate opens for the first beat after idle was not stated.
     - If the enable were set from the registered valid, the first ``datapath_clock`` edge would
       come two edges after the one that samples the start. At the edge between, the port registers
       take beat 1 over the start, so all 512 beats are dropped or flagged as stray, and a single
       stray beat after idle is never seen.
     - high
     - None needed, the RTL already samples the ``tower_valid`` pin. The specification was silent
       and now states that the first ``datapath_clock`` edge is the one after the edge that samples
       the beat (section Power plan).
     - test=gate (events after 200 idle cycles with back-to-back beats and with a gap behind the
       start, checked bit-exact with their tags, and a stray beat after idle)
   * - E2
     - A core reset while the gate is closed was not stated to reach the registers behind it, or
       to make the core ready without a beat.
     - A 40 ns core reset 100 cycles after the last result. Without the reset term in the gate's
       enable, the tag, ``result_data`` and the first-start state keep their old values. With
       ``core_ready`` behind the gate, STATUS never shows it while idle.
     - medium
     - None needed, the RTL already behaved as required. The specification was silent and now
       states that the master gate ORs in the core reset and that ``core_ready`` is on the free
       ``clk_core`` (section Power plan).
     - test=gate (core_ready within 150 ns with no beat sent, counts and LAST_RESULT0 at 0, no
       flag for a beat before the first start, and tag 1 for the next event)
   * - E3
     - The core's copies of enable and K were not stated to be on the free ``clk_core``.
     - K_FACTOR written from 32 to 64 while idle, and the next start 75 ns later captures 32. An
       enable written from 0 to 1 while idle leaves the core's copy at 0, so the next event is
       ignored.
     - medium
     - None needed, the RTL already behaved as required. The specification was silent and now
       places the whole core side of both crossings on ``clk_core`` (section Power plan).
     - test=gate (an event 75 ns after each write, checked at the new K, and accepted after the
       enable)
   * - E4
     - A pending error bit could outlast the 64-cycle hold-over, because a status round takes up
       to 104 cycles.
     - A stray beat followed by idle, where the next round starts after the gate has closed. The
       pending bit is never cleared, so the flag is set again after every write-1-to-clear. A
       SHORT_EVENT from a start while disabled behaves the same way.
     - medium
     - None needed, the RTL already keeps the pending bits on ``clk_core``. The specification was
       silent and now states it (section Power plan).
     - test=gate (each error moved over one round in steps of one pclk period, its flag cleared
       and read again 200 ns and 600 cycles later)
   * - E5
     - The list of ``clk_core`` loads left out the threshold file, and the paragraph on gated
       registers had lost its place.
     - The list named four loads, and the next sentence put the threshold file's write gate on
       ``clk_core`` as a fifth. The paragraph that followed then read as if the threshold file
       contained the input registers.
     - low
     - The specification was rewritten (section Power plan). No test, because nothing in the RTL
       changed.
     - none
   * - E6
     - An accepted event that never completes keeps the datapath clock running.
     - A start accepted and 300 beats sent, then nothing. Busy stays 1 and the gate stays open
       until the next start or a core reset, so an idle power run that followed such a run would
       measure the power from before the gate.
     - low
     - Stated in the specification (section Power plan). The idle run starts from a core reset.
     - test=idle

Rows S1 to S5 cover the one change of release 1.2, the sticky SATURATED flag (specification,
section Result saturation). The flag takes the path of the other error flags, so each row asks
whether a case that those flags already pass also holds for the new bit. None of them found a
fault. Release 1.2's bench is the patched testbench, and every run named here is one of its twelve.

.. list-table::
   :header-rows: 1
   :widths: 4 17 31 7 24 17

   * - row
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The saturated pulse crosses from ``clk_core`` to pclk through the status word.
     - A result that clamps Ex, and a STATUS read 112 ns later that shows nothing because the pulse
       missed the round, or a flag that comes after the next result has left.
     - high
     - The pulse is the fourth error pulse: registered, kept pending, moved into the status word at
       a round start and ORed into the sticky flag on the pclk side.
     - test=review (Ex, Ey and the scalar sum each clamped alone, and one result on all three
       limits unclamped, each polled against 112 ns), every bit-exact run (the flag against the
       model after each result)
   * - S2
     - A status word that sets the flag and a write-1-to-clear of bit 11 meet at one pclk edge.
     - The clear is written at the edge that captures the word carrying a saturated result. If the
       clear won, the result would never be reported.
     - medium
     - The set wins, as for the other flags.
     - test=crossing (the clear one edge before, at, and one edge after the setting edge, from both
       resets at a fixed phase, reading 1, 1 and 0)
   * - S3
     - Writes to STATUS clear the wrong bits.
     - A write of 0x700 clears SATURATED, or a write of 0x800 clears STRAY_BEAT as well.
     - medium
     - Bit 11 of the write data clears SATURATED and nothing else.
     - test=apb (0x700 and 0xFFFFF7FF leave the flag set, 0x800 clears it alone, and the flag holds
       over four later results without saturation)
   * - S4
     - The resets treat the new flag unlike the other flags.
     - A core reset that clears SATURATED, a presetn that keeps it, or a first access after a
       reset that reads it wrong.
     - medium
     - A core reset discards only a pulse still pending in the core, and presetn clears the flag.
     - test=resets (core reset, presetn and both together, each with STATUS as the first access
       after it, and core resets 5, 40, 80 and 130 ns after a saturated result)
   * - S5
     - Software cannot tell whether a block has the flag.
     - A driver reads bit 11 as 0 on release 1.1 and takes it for no saturation.
     - low
     - ID reads 0x4E434D02 in release 1.2.
     - every run that reads ID (random, apb, resets)

Rows D1 to D3 come from a review of the eight-lane derivative's plan (specification, section
Floorplan at L = 8) before its floorplan scripts were written. The review was kept apart from the
drafting of the plan, took only the requirements and the plan, and worked concrete cases through
it: macro pin access and channel capacity, the read,
threshold and write wires against 674 ps at SS with OCV, IR drop with the SRAMs in the smaller
die, the keep-out's share of the core, and the power ratios at L = 8. Channel capacity (about 140
wires against some 500 vertical tracks in 8 um), the keep-out (4.9% of the core, with a south-east
pocket of 26.8 um) and the power ratios (the survivor-dependent work per event is the same 4,096
lane cycles at both lane counts, and the channel registers' longer passes cost about 1% of full
load) showed no fault. The review also corrected the plan's longest
register-to-register wire: the write words to channels 1 and 3 run about 150 um, not 110, and
still take only 150 to 200 ps buffered.

.. list-table::
   :header-rows: 1
   :widths: 4 17 31 7 24 17

   * - row
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The band between the macro rows cannot hold the eight lanes.
     - The band has 2,112 um² of rows along the pairs, and the eight lanes are about 3,150 um² of
       cells, 61% of the block. Both groups in the band would fill it to 100 to 149% before the
       group sums and clock buffers, so the placer would spread them and congest the band, while
       the east part of the core held little more than the result unit and APB.
     - high
     - Group 0 takes the band and the west strip's spare rows at the band's height, and group 1
       stands in the east part of the core, east of pairs 1 and 3, with its read words running 30
       to 70 um.
     - run 13: placement by unit (group 0 in the band, group 1 in the east part), global route with
       no overflow left and its tightest spot at 93% of capacity, placed setup +30.8 ps
   * - D2
     - The plan's IR budget counts 24 mW of SRAMs, all on the north edge.
     - The SRAM view's clock power is 2.69 pJ a cycle, 4.0 mW at 1.483 GHz, and 0.13 mW of
       leakage, so with the 3 mW of the ``macro_mw`` limit the eight draw about 57 mW (90 mA), half
       of it on each of the north and south edges, where a macro row is fed from one side beyond the
       last M8 line. A grid model gave 6 to 21 mV at the worst point, against 19 mV.
     - high
     - The plan states 57 mW on both edges, and the sign-off command's IR analysis at the block's
       feed points judges the drop, with denser M7 straps over the macro rows if it came near the
       limit.
     - run 13: the sign-off command's IR check with 57 mW of SRAMs, 1.57% on VDD and 2.19%
       (15.3 mV) on VSS, its worst point at the north edge over the north row, 28 um from the last
       VSS feed row
   * - D3
     - The SRAM's 10% derate is too small for a typical-only view.
     - The kit's SS/TT cell delay ratios are 1.36 to 1.46, so the 218 ps clock-to-output is about
       318 ps at SS, 334 ps with OCV, against the plan's 240 ps. At FF the same view overstates
       the early delay, 218 ps against about 149 ps.
     - low
     - The derivative's constraints derate the SRAM by 1.46 x 1.05 late and 0.72 x 0.95 early, and
       the read register's budget is 320 ps. Release 1.4 times release 1.2's sixteen-lane layout
       with the same factors, and releases 1.1 and 1.2 keep the 10% with which they were signed
       off.
     - run 13: the sign-off command's slack check with the derivative's constraints, setup
       +15.9 ps at SS and hold +8.6 ps at FF; run 15: every path into and out of the sixteen-lane
       block's SRAMs at SS, TT and FF in both modes, read data setup +208.7 ps at SS and hold
       +119.6 ps, macro input hold +8.6 ps at FF; runs 16 and 17: the sign-off command's slack check
       of release 1.4, setup +11.1 ps at SS and hold +6.8 ps at FF, as for release 1.2

Rows T1 to T4 come from a review of the sixteen-lane block's timing with the SRAM at its corner
ratios (run record Release 1.4), after the measurement and before release 1.4's configuration was
run. The review took the measured paths and the plan that followed from them, that no path
misses and release 1.4 is release 1.2's layout unchanged, and worked through hold at FF, the
registers next to the macros, the scan shift mode, the frozen check and the reasons for leaving
the macro's check arcs as they are. Its own timing of release 1.2's netlist with the sign-off
parasitics came within 0.1 to 4.6 ps of the measurement. It found that the early derate reaches
the FF read hold as intended (149.1 ps of clock-to-output), that only the read rows move under the
corrected derate, that the read data reaches the 208 channel read registers and nothing else, and
that the macro's minimum period (157 ps) has over 500 ps to spare. It found no path that misses.

.. list-table::
   :header-rows: 1
   :widths: 4 17 31 7 24 17

   * - row
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The sign-off command's frozen check cannot judge a layout that the ECO stage left as it was.
     - Release 1.4's ``final.def`` is release 1.2's byte for byte, and the frozen check stops with
       "frozen.start is the final layout itself", so the goals ``cells_moved`` and ``cells_added``
       get no figure and the verdict cannot be PASS.
     - high
     - The frozen check and its two goals stand in ``signoff/pending`` as tool rows, and
       ``make timing-eco-frozen`` compares the two DEFs' outline, pins in their order and every
       placed cell instead, with the goals' bounds. Release 1.4.1 moved the frozen start to release
       1.1's layout, against which the check can judge release 1.4, and removed the tool rows and
       the stand-in comparison.
     - run 16: 0 cells moved, resized, added or removed; ``tests/frozen_compare_faults.sh`` (a
       moved cell, a taller die, two swapped pins)
   * - T2
     - The measurement read the input registers' clock at their outputs.
     - For ``wd_in[41]`` of channel 2's macro B at FF, the table gave 274.7 ps for the register
       ``write_word[41]``, its QN arrival, where its clock pin sees 221.1 ps against the macro's
       224.5 ps. The record claimed the input registers are clocked 33 to 121 ps after the macro.
     - medium
     - ``flow/sram_paths.tcl`` reads the clock at each register's CLK pin. The record gives 12.6 ps
       before to 6.2 ps after the macro, and the hold margin at FF comes from clock-to-output and
       wire.
     - run 15, repeated with the fix
   * - T3
     - The paths from ``scan_en`` to the chip enables were timed in neither mode.
     - ``ce_in`` is the channel's enable gated by ``scan_en``, which the functional mode holds at 0
       and the shift mode at 1, so no pass of the measurement reached it.
     - medium
     - A third pass times them under the functional constraints with ``scan_en`` free, as the flow
       does.
     - run 15: setup +133.9 ps at SS, hold +23.5 ps at FF, the same under both derates
   * - T4
     - The table of the measurement could not fail on a constant functional pin or on lost paths.
     - Every functional ``ce_in`` row set to "constant 0" and the read path count cut from 52 to 12
       still gave "every path meets".
     - medium
     - The table expects 52, 8, 64, 1 and 1 paths per pin group and a constant only for ``ce_in``
       in shift mode.
     - ``tests/sram_paths_faults.sh`` (seven damaged tables, each refused with its message)


Rows P1 to P11 come from a review of release 1.5's plan and of its first trial on release 1.4's
layout, before the configuration of release 1.5 was run (run record Release 1.5). The review timed
the trial one corner at a time with both extractions, ran the sign-off command's clock, slack and
electrical checks and its frozen check on it, and measured its partial and idle power with release
1.4's activity. It found no fault in the Liberty limits (no slew or load violation at any corner),
the clock-pin slew at TT (41.6 ps of 60), the port rule (17.8 ps of 33.7 at SS), the scan chains
(the same connections, only masters changed), the partial-load and idle ratios (45.86% and
1.58%), the IR drop (the changes lower every cell's power) or the power goal's derivation.

.. list-table::
   :header-rows: 1
   :widths: 4 17 31 7 24 17

   * - row
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The stage resized the leaf buffers that clock the SRAMs.
     - The trial fails the sign-off command's hold check at FF in both modes by 0.52 ps, at
       ``wd_in[26]`` and ``wd_in[31]`` of channel 3's macro B: the SRAM clock arrives 6 to 18 ps
       later. Run 20, the third attempt, failed the same way by 1.2 ps.
     - high
     - The clock cells on the way to each SRAM are found from the macros' clock pins and left out
       of every clock class.
     - run 21: the sign-off command's slack check
   * - P2
     - The stage's margins rest on its own extraction, which reads the SRAM inputs' hold 4 ps
       better than the sign-off command's, and nothing stopped the stage after rerouting.
     - Release 1.4, ``wd_in[26]`` at FF: 15.67 ps in the stage's extraction, 11.63 ps in the
       sign-off command's. The trial's eco.rpt (FF hold +2.2 ps) passed ``check_flow_result.py``.
     - high
     - P1 keeps the SRAMs' clocks. After extraction the stage fails below 0 ps of setup or 1 ps of
       hold in any scene. The stage still times on its own extraction, and the sign-off run judges
       the result.
     - run 21: eco.rpt and the sign-off command's slack check
   * - P3
     - The stage did not time TT.
     - The trial's hold at TT fell from 11.7 to 4.0 ps in the sign-off command's timing.
     - medium
     - Both modes have a TT scene.
     - run 21: eco.rpt, TT rows
   * - P4
     - The port budgets followed a reference register chosen before the changes.
     - The reference register's leaf was resized, and it ends 4.8 ps (SS) to 2.7 ps (FF) from the
       mean clock arrival that the sign-off command finds afresh.
     - medium
     - The constraints are read again after each step, which chooses the reference anew, and the
       step is settled again.
     - run 21: the sign-off command's clocks and slack checks
   * - P5
     - The frozen check dropped the clock tree.
     - With the clock tree kept, the trial's only frozen failures are 818 clock buffers whose
       master alone changed.
     - medium
     - The clock tree is kept, and ``scripts/power_except.py`` lists each resized clock buffer
       with its change. The start stays release 1.4's final database, so that the goals count
       release 1.5's own changes.
     - run 21: the sign-off command's frozen check
   * - P6
     - The 5% target is out of reach of this plan.
     - The trial gives 19.48 mW, 0.48 mW short, and the bounds left come to 0.76 mW with timing
       ignored, while setup is spent.
     - medium
     - The target stays in the configuration and its miss stands in ``signoff/pending`` with the
       best figure and what limits it.
     - runs 20 and 21 (run record Release 1.5)
   * - P7
     - The settle loop undid a whole class over paths that it could not explain.
     - In the trial, one -1.7 ps path without a changed cell on it or its nets undid all 23,822 Vt
       swaps of the data cells.
     - medium
     - A miss is also traced through its registers' clock nets and the endpoint's fan-in cone, and
       a step that still misses is undone alone.
     - run 21: 13,282 data cells kept
   * - P8
     - The plan's -47 ps and -15 ps came from a start that already held 12,597 data swaps.
     - From release 1.4 itself, every clock buffer but those of the datapath enable's flop to RVT
       gives -25.7 ps of setup and -2.5 ps of hold at FF.
     - low
     - The run record gives both.
     - run record Release 1.5
   * - P9
     - Resizing the hold buffers gains almost nothing, and two of the drive steps load the driver
       more.
     - The trial's 1,028 hold buffer changes save 0.010 mW and account for about 2,000 rerouted
       nets. BUFx3 and BUFx6f have larger inputs (0.630 and 1.203 fF) than BUFx4 and BUFx8 (0.539
       and 0.852 fF).
     - low
     - The hold buffer class is gone, and the steps x4 to x3 and x8 to x6f are left out.
     - run 21: changes list
   * - P10
     - The stage timed ``scan_en`` paths that the sign-off command never times.
     - With ``scan_en`` free in the functional mode, ``clockgate$_24/SE`` missed by 7.3 ps and
       blocked the clock trunk class.
     - low
     - ``scan_en`` is held as the sign-off command holds it, since the stage inserts no buffer.
     - run 21: 640 trunk buffers kept
   * - P11
     - A refused swap would have counted as a change.
     - ``swapMaster``'s result was not read.
     - low
     - A refused swap stops the stage.
     - run 21

Rows M1 to M9 come from a review of release 1.6's plan (specification, section Release 1.6: the
tower buffer in four 256x128 SRAMs) before its RTL was written. The review was kept apart from the
drafting of the plan and worked cases through it from release 1.2's RTL and routed layout: the
read of rows ``a`` and ``a+1`` for each group cycle by cycle, back-to-back passes, the writes of
the event after next, a dropped event and reset, the pins of release 1.2 against the new macro
places, the tracks out of a channel, the SRAM derate at the corner ratios, the current into each
macro and the scan chains. The read schedule (every group loads row ``a`` in cycle ``6 + m + a``,
as before), the latency (296 cycles), the event boundaries (the next write into a buffer comes
255 cycles after its last read), the pins (each clear of the macros, on the M4 grid) and the
channel's tracks (about 125 wires south against some 340 free M5 and M7 tracks, and 490 free M6
tracks for the write word) showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 17 31 7 24 17

   * - row
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The lane band under the pairs cannot hold the lanes.
     - The band has 5,913 um² of rows east of the west strip and 898 um² under each half-pair.
       Release 1.2's lanes and group sums take 7,272 um² of placed cells, about 10,400 um² of rows
       at 70% density.
     - high
     - The plan gives an area budget by region: groups 1 and 2 also take the gap, group 3 the east
       part, and the statistics and threshold file move up the west strip.
     - the first global placement's density map and unit picture, and global route's congestion
       map (run record Release 1.6)
   * - M2
     - Release 1.4's SRAM derate and the SRAM clock checks name ``fakeram_256x64``.
     - With the 256x64 Liberty still loaded, the derate matches a cell with no instance: read
       data at SS would be timed at 229 ps, not 334, and hold at FF at 207 ps, not 149. The clock
       tree's SRAM check and the clock report would select no pin.
     - high
     - The derivative's copy names ``fakeram_256x128`` wherever the tree names the 256x64 macro,
       and loads only its Liberty.
     - ``make sram128-sram-paths`` (334 ps and 149 ps) and the clock report's four SRAM pins
   * - M3
     - Many flow, check and bench files assume eight 256x64 macros.
     - The macro grid, the floorplan check, the SRAM path table, the GDS merge, the views, the
       bench probes and the scan shift bench all name the 256x64 macro or count eight.
     - medium
     - The rename above, a committed outline with the four places, and the patches for the
       counts.
     - CI's run of the derivative's flow and checks
   * - M4
     - The plan named no simulation model for the new macro, and the platform's model ORs a write
       into the old word.
     - Event 1 writes 0x0F0 to a tower and event 3 writes 0x00F to the same word: the macro then
       holds 0x0FF, and results are wrong from the third event on.
     - medium
     - ``tb/models/fakeram_256x128.sv`` replaces the word on a write and drives X without a chip
       enable. The sign-off configuration names it.
     - the result stream check, over many events
   * - M5
     - The plan departed from the block's first architecture without saying where.
     - Sections Two-pass event flow and Power grid still say a buffer is four macros and that each
       of eight SRAMs counts 3 mW.
     - medium
     - The plan names the sections that it replaces for release 1.6 and the derivative's limits
       (6 mW for each of four SRAMs).
     - specification, section Release 1.6
   * - M6
     - The plan listed no check for the targets that the sign-off command does not measure, and
       compared result words only.
     - A group fed a cycle late gives the same words, and the latency would still meet its bound
       (296 measured against 304).
     - medium
     - Every own check is listed, and the stream check compares each word with its cycle.
     - the stream check, seen failing with the skew register bypassed
   * - M7
     - The skew register's clock enable was not given.
     - Gated by the read register's enable, row 255 of an event that no pass follows gives
       groups 1 and 3 row 254's towers.
     - low
     - The skew register's gate takes the read enable delayed by one cycle, reset with the other
       read controls.
     - the bench's isolated events (the probes and the stream check)
   * - M8
     - Some figures of the plan were wrong.
     - A macro's 267 pins span 83.5 um in three groups, not 77 um. A channel has 309 flops, not
       330, and the block gains 58, not 100. Chains are of equal length by x, not sevenths of the
       width.
     - low
     - Corrected in the plan.
     - specification, section Release 1.6
   * - M9
     - The plan's reason for a lower IR drop was wrong.
     - Only the M6 straps over a macro double. Each macro draws 14.5 mA against 10.2 mA.
     - low
     - The plan gives the current per area (14.5 to 10.3 uA/um²) and the north overhang's
       current (20 mA against 56 mA), and names the north end of a channel as the worst point.
     - the sign-off command's ir check on release 1.6

Rows N1 to N6 come from a review of release 1.7's plan (specification, section Release 1.7: the
faster speed grade at 623 ps). The review was kept apart from the drafting of the plan. It worked
cases through the plan on release 1.4's routed layout with the sign-off command's SS and FF
parasitics. For the four worst endpoints of each path group, it swapped the cells of the worst
path to LVT and then to SLVT and timed the endpoint again. It took every cell whose output has
less than 61 ps of setup slack at 674 ps (10 ps in hand at 623 ps) to SLVT and timed setup at SS,
hold at FF and leakage at TT. It added a tied spare flop, clock gate and NAND2 to the database and
ran check_setup, and it read the sign-off command's audit, structure and equivalence checks. It
also worked the island grid against release 1.2's rows, keep-out and channels, and grepped the
tree and the derivative's patch for 674, 0.674 and 337. Several cases showed no fault. Hold at FF
went from +6.9 to +5.2 ps with the 13,785 setup-critical cells in SLVT, and the SRAM inputs did
not move (64 pins under 20 ps, the worst at +8.6 ps). Their leakage at TT rose by 0.10 mW. The IR
drop comes to 2.45% at 84 mW. The result ports keep +23 ps. The sign-off command's audit skips
clock pins tied to a constant, so the spares need no entry. Its structure check judges constant
outputs at ports only, and TIELOx1 has no max_capacitance in Liberty. Release 1.2's gated share
(11,571 of 11,605 flops) stays above 99% with the spare flops counted. The patch moves the
period, the crossing and reset bounds, the view scripts, design.json and the power period to
623 ps. The 337 ps scan-port delays that are left are stricter than half of 623 ps. The
crossing run stays at 674 ps through its own plusarg, because the bench's replay allows no other
period.

.. list-table::
   :header-rows: 1
   :widths: 4 18 34 26 18

   * - row
     - finding
     - failing case
     - fix
     - covered by
   * - N1
     - The worst tower-input endpoint cannot be closed with the plan's levers.
     - It is ``u_input.u_input_gate.u_cell/ENA``, four cells from ``tower_valid`` and not nine
       levels. The gate's clock arrives at 215 ps at SS, 177 ps ahead of the 391.6 ps mean arrival
       that the 270 ps budget counts from, and the RVT ICGx1 needs 63.5 ps of setup. With the
       port buffer and all three cells in SLVT, the slack goes from +34.2 to +49.2 ps at 674 ps,
       which is -1.8 ps at 623 ps. The dont-use list bars ICGx1 in LVT and SLVT, so "clock gates
       stay RVT or LVT" is not open to the flow.
     - The speed grade frees ICGx1 in LVT in its dont-use list (+63.3 ps at 674 ps, +12.3 ps at
       623 ps for this gate), and the flow takes every clock gate whose enable misses its margin
       after setup repair to LVT. The plan's table gives the real depth.
     - ``make fast-path-groups`` after placement, and the sign-off command's setup check at SS
   * - N2
     - Spare flops that are ``dont_touch`` stop the clock tree builder.
     - The plan makes every spare ``dont_touch``. That is 38 flops in 19 islands. The sign-off
       command's notes on this kit record ODB-0370 from the tree builder for a ``dont_touch``
       spare flop, so the first run would stop at the tree stage. This was not rerun here.
     - Only the gates, the clock gate and the tie nets are ``dont_touch``. The spare flops are
       left free. The spare check holds every spare to its master, its island and a fixed place.
     - the tree stage of the first run, and ``make fast-spares``
   * - N3
     - The floorplan check fails on the spare flops.
     - ``scripts/check_floorplan.tcl`` counts as a register every core cell with a CLK pin that
       is not an ICG. Its targets ``scan-flops`` and ``scan-coverage`` want each such cell to be
       a scan flop in a chain, so the 38 DFFHQNx1 spares fail both. The patch does not change
       ``is_register``.
     - The check leaves cells named ``spare_*`` out of its registers. The spare check shows that
       no spare is a scan flop or on a chain or scan-enable net.
     - ``make fast-floorplan``, and ``tests/spare_faults.sh``, whose spare flop swapped to its scan
       twin on ``scan_en`` the spare check refuses
   * - N4
     - The grid gives fewer than 1% spare cells.
     - The plan's grid has 19 islands: 15 in the lane band less the one in the keep-out, 4 in the
       channels and 1 in the east strip. An island ties 51 input pins, so at 16 pins a tie it
       needs 4 TIELOx1, not 2, and holds 27 cells. That is 513 cells, 0.81% of release 1.4's
       63,588 placed cells (0.91% of 56,106 synthesized). With the plan's 25 cells an island it
       is 475 cells, 0.75%.
     - A finer grid (six columns and four heights in the lane band, 28 islands in all) and three
       of each gate kind with five tie cells, 38 cells an island. That is 1,064 spares, 1.78% of
       the standard cells at the floorplan and 1.62% of the routed layout's (run 26). The share
       counts the layout's standard cells, spares included.
     - ``make fast-spares``, which counts against the placed cells
   * - N5
     - The plan's figures for the SLVT lever are off.
     - 13,785 cells have less than 61 ps of slack at 674 ps. 12,437 of them are LVT already and
       1,348 RVT, so RVT to LVT is hardly open. With all of them in SLVT, every ``clk_core``
       endpoint but N1's is at +63.4 ps or more at 674 ps, with 21.7% SLVT, not 10% to 20%.
       1,263 endpoints need work, not 994. Release 1.4 is 54.1% RVT (34,384 of 63,588), not 57%.
       The worst lane endpoint (``sine_low_p6[20]``) gains 34.5 ps, not 49, from its own path's
       16 cells in SLVT. Its side paths must go too.
     - The plan puts the lever as LVT to SLVT on about 14,000 cells (about 22%, with 8,500 cells
       below the 35% ceiling) and counts the endpoints at the 61 ps cut.
     - ``scripts/check_vt_share.tcl`` on the placed layout, and ``make fast-path-groups``
   * - N6
     - The spread figure ignores the keep-out and the routed distance.
     - A 40 x 28 um grid cell leaves 34 um of wire (20 + 14) from its middle to the island. With
       the columns spread evenly (37 um) and the keep-out's island dropped, the corner at
       (157.1, 1.2) um is 29.8 um from the nearest island in a straight line and 40 um along the
       wires.
     - The stage and the spare check measure the distance along the wires (x plus y), which is
       what a metal fix runs. The grid point in the keep-out is dropped, and with the finer grid
       the keep-out's west corner is 25.0 um from the nearest island.
     - the spare stage's report and ``make fast-spares``

Rows P1 to P7 come from a review of release 1.8's plan (specification, section Release 1.8: cut
bypass by a metal-only ECO), kept apart from the drafting of the plan. The review traced the nets
of the connection table in release 1.7's layout netlist and in a trial of the ECO stage. It ran a
gate-level bench of its own on both netlists (ID and CONTROL reads, events with the bit at 0 and
1, a pclk reset and a core reset in the middle of an event), traced the scan chains of the trial
netlist with ``scripts/scan_chains.py`` and simulated a shift of chain 2, and timed both layouts at
SS, TT and FF in both modes. Several cases showed no fault. The context copies load on the same
gated edges as K (buffer 0 on ``k_factors[0]``'s gate, buffer 1 on ``k_factors[8]``'s), and the
context select has the K select's polarity, so a write that meets a start goes to that event or
the next, as K does. A pclk reset in the middle of an event leaves the event bypassed and the core
copy at 1 until the first round after the reset; a core reset drops the event, and the next one
still takes the core copy, as for K. ``control_bypass`` loads 0 while ``apb_reset`` is high (the
keep term is the AND of ``~CONTROL write`` and ``~apb_reset``, the load term has the reset in it).
All eight clocks match their RTL enables, the read-back has the read strobe in it, and the forcing
has the right polarity on QN. Events with the bit at 0 gave release 1.7's results and latency.

.. list-table::
   :header-rows: 1
   :widths: 4 17 31 7 24 17

   * - row
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Five links of scan chain 2 pass through the forcing gates.
     - The table moved every load of a threshold register's QN but its scan input. For bits 6
       and 8 the next flop's scan input follows a hold buffer on QN, and for bits 1, 4 and 7 an
       inverter of the file's tree, so those loads went through the forcing too. The chain trace
       stopped at bit 8, and a shift of chain 2 with the threshold copy at 1 gave 101 mismatches.
     - high
     - The hold buffers stay on QN (``keep`` rows), and the scan-only inverters after bits 1, 4
       and 7 are driven from QN by a spare inverter each, with the chain's polarity unchanged.
       The stage refuses a scan input whose buffer path meets a used spare other than an
       inverter, and was seen to refuse the table without the ``keep`` row.
     - ``make scan-shift`` in the copy (chain lengths, inverters and parities equal to release
       1.7's), and the stage's own check
   * - P2
     - The model and bench have no case with the bit set.
     - The patches of the model and bench were empty when the plan was read, so the bench still
       expected ID 0x4E434D02 and CONTROL bit 1 reading 0, and no run set the bit.
     - high
     - The bench and model patches add the bypass cases, the ID, the read-back, the reset and
       the writes that meet a start, written from the interface document.
     - the sign-off command's bench, gatesim, coverage and mutants checks
   * - P3
     - The plan's layers did not match the trial.
     - M1 changes wherever a rerouted net lands on a pin, also on the design's own cells, and the
       frozen check with M1 fails on 93 nets. 38 nets reach M6 and 11 reach M7, not six and one.
       31 input pins of the design's cells (the file's tree, ``_093429_``, ``_063488_``) move to
       new nets, which any inserted gate needs.
     - medium
     - The plan states the layers that change (M1 to M7 and V1 to V6) and those that do not (V0,
       V7, M8, V8, M9, V9, Pad), which the frozen check holds. It reads "only spare cells change
       connections" as no existing cell taking another master, place or cell, with the inserted
       gates' loads moving by wire.
     - the frozen check and the change list
   * - P4
     - The stage's timing covered SS and FF in the functional mode only.
     - No TT hold and no shift mode, and its figures (+2.3 ps setup, +7.4 ps hold) are the
       flow's extraction, not the sign-off command's. The shortest new paths are the context
       copies (+12.1 and +13.6 ps at FF), from about 27 ps of skew between the configuration gate
       and the K gates, not the two buffered hops.
     - low
     - The stage times both modes at SS, TT and FF and says that its extraction is the flow's.
       The plan names the context copies as the shortest paths.
     - the sign-off command's slack check in both modes and every corner
   * - P5
     - Long wires and weaker drivers.
     - Island c3 is 40 um from buffer 1's contexts. The context copy's QN (a DFFHQNx1) drives
       42 um with a 101 ps slew, the capture copy's inverter 61 um and the core copy's 45 um.
       Bits 7 and 8 were upsized to SDFHx2 for their loads, which now hang on an AO22x1 and a
       NAND2x1, with 162 ps of slew. The two smallest clock nets moved their sinks by +6.6 and
       +4.5 ps.
     - low
     - Kept, since every path has room: the write data keep +59.6 ps at SS in the flow's timing
       and every slew is within the Liberty limits. The clock nets' shifts are listed by ``make
       metal-eco-clock-leaves``.
     - the sign-off command's electrical and clocks checks, ``make metal-eco-clock-leaves``
   * - P6
     - The new flops are not controllable by scan.
     - In a capture cycle the threshold copy is unknown, so ``OR(QN, X)`` hides about half the
       stuck-at faults on the 15 write-data nets and their trees (some 60 cells before 720 file
       entries), beyond the new flops and gates themselves.
     - medium
     - Listed as a loss of scan coverage, with the eight flops as unscanned in the hand-off and
       the reason. Not measured, since the project has no fault simulator of its own.
     - the hand-off's list of unscanned flops; open
   * - P7
     - Documents and counts.
     - The interface document still gave the old ID and CONTROL, and the plan's counts of the
       threshold stages' gates (5, not 4), the forcing (18, not 17) and the signal nets that take
       a spare input (11, not 14) were off.
     - low
     - Corrected.
     - reading
