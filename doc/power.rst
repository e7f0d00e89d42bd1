=======================================
Noise-cut MET unit: power measurement
=======================================

The power targets of the noise-cut MET unit are ratios of standard-cell power. Idle power must be
at most 15% of full-load power, and partial-load power at most 50%. Full load is one event in
every 666-cycle slot with every tower surviving. Partial load has the same event rate with about
10% of the towers surviving, and idle has both clocks running and no events. The SRAMs are left
out of every ratio. This document gives the figures measured on the routed layout of run 8, and
the activity that produced them.


Method
======

The testbench's sustained, partial and idle runs are simulated on the routed netlist, with the
kit's cell models and no timing. Each run prints its steady-state window, which opens after the
block is configured and, for the load runs, on the second event start. A second simulation dumps
every cell pin of the block inside that window alone, so the dump's first and last time stamps are
the window's edges. The power of each window is then computed at the typical corner, with the
parasitics extracted from the routed layout and the clocks propagated through the tree.

The measurement refuses a dump that does not span the window of its bench log, a bench log that
did not pass or gives no window, a load run whose dump shows no event start, a case description
that does not give K, survivors and masked towers for each of its events, and a figures file that
lacks one of its figures. It also requires at least 95% of the pins to take their activity from
the dump, and that all three runs use the same layout and parasitics. ``make power-ratios-fault``
feeds it eight doctored inputs and fails unless each is refused with its own message: the
full-load dump as the idle run's activity, the idle log without its window, the full-load case
without one event's survivor count, a load case given to the idle run, and the idle figures
without their power split, with another layout, with a split that does not add up to the cell
power, and with half the pins annotated.

Every figure below comes from ``make power-ratios`` on the run 8 layout (``final.odb`` and
``final.spef``). The starts and the beat share are counted from the dumps at ``tower_start`` and
``tower_valid``. K, survivor and masked shares are those of the events whose starts the window
holds, taken from the case descriptions that the reference model writes into ``tests/cases``.
The idle run's K is the value that the testbench writes. Run 9 rebuilt that layout byte for byte from a clean checkout, and its
``make power-ratios`` gave the same figures.


Workload
========

The load runs play ten events from their case, one in each slot, with beat gaps that vary from
slot to slot but always fit 512 beats into the slot. The window runs from the second start for
nine slots less one cycle, so it holds the starts of events 1 to 9 and the second passes of
events 0 to 8. The idle run writes K = 40 and enables the block before its window opens, and then
drives no beat for 4,000 cycles. The beat share is the fraction of ``clk_core`` cycles in which
``tower_valid`` is asserted.

=========  =================  ======  ======  ===========  ========  =========  ======
run        window (ns)        cycles  starts  beat cycles  K         survivors  masked
=========  =================  ======  ======  ===========  ========  =========  ======
sustained  1056.8 to 5096.1   5,993   9       76.9%        0         100.00%    0.00%
partial    1077.1 to 5116.3   5,993   9       76.9%        56 to 76  9.80%      1.99%
idle       627.5 to 3323.5    4,000   0       0.0%         40        none       none
=========  =================  ======  ======  ===========  ========  =========  ======

Both load runs start an event every 666 cycles, which is the full-load event rate. The sustained
run gives every tower of a region the region's ET, so with K = 0 every tower survives. The
partial run puts noise on a pedestal with a few hot clusters, and K is chosen per event for a
survivor share near 10%.


Activity
========

Every one of the 238,770 pins took its activity from the dump in all three runs. The table gives
the toggle rate of each clock domain. The output figure is the mean number of toggles of a
register output in one cycle of its clock, and the clock figure is the share of the clock's
edges that reach a register's clock pin, which the clock gates bring down. The memories are not
counted.

=========  ========  =========  ==============  ===================
run        domain    registers  output toggles  clock edges reached
=========  ========  =========  ==============  ===================
sustained  clk_core  11,349     6.837%          25.36%
sustained  pclk      248        1.197%          17.52%
partial    clk_core  11,349     2.460%          10.90%
partial    pclk      248        1.527%          17.42%
idle       clk_core  11,349     0.001%          0.18%
idle       pclk      248        1.077%          17.42%
=========  ========  =========  ==============  ===================

At idle the datapath clock is stopped, so only 0.18% of the ``clk_core`` edges reach a register.
The pclk registers see about the same share of their clock in every run, because the APB side
does not depend on the tower stream.


Power
=====

Power is split into the clock network (tree buffers and clock gates), the registers, the
combinational logic and the leakage of all three. The dynamic figures are internal plus switching
power. All figures are in mW at the typical corner on the run 8 layout.

=================  ==========  ==========  ==========
group              sustained   partial     idle
=================  ==========  ==========  ==========
clock network      5.572       3.784       0.239
registers          7.865       3.346       0.042
combinational      6.573       2.118       0.001
leakage            0.041       0.042       0.041
standard cells     20.051      9.289       0.323
SRAMs (estimate)   33.107      33.112      1.031
=================  ==========  ==========  ==========

=================  ==========  ==========
ratio              measured    limit
=================  ==========  ==========
partial / full     46.33%      50%
idle / full        1.61%       15%
=================  ==========  ==========

At partial load the registers and the combinational logic fall to less than half of their
full-load power. This is what the survivor flag's gates on the lane operand registers are for,
since a multiplier whose operands hold still does not toggle. The clock network falls less,
because the statistics, the channel reads and the compares run for every tower whatever the
survivor share. At idle the clock network is three quarters of what remains.
``make power-ratios`` also counts 11,564 of the 11,597 flops (99.72%) behind a clock gate,
against the specification's limit of 92%.


Estimates and limits of the measurement
=======================================

The SRAM figures are estimates, because ``fakeram_256x64`` has only a typical Liberty view and
its power comes from that view alone. They are left out of the ratios. At idle the SRAM figure is
leakage only, since their clock stops with the datapath clock. The 3 mW per SRAM that
the static IR analysis adds is in none of these figures. The standard-cell figures rest on the
SRAM's typical view only through the slew on its read-data nets.

The simulation has no timing, so glitches in the combinational logic are not in the dumps, and
the combinational power is a lower bound. The kit's cell models cover RVT only, and the LVT cells
are simulated with the RVT models, which have the same logic. Power was computed at the typical
corner alone, and neither the slow nor the fast corner was run. The workload is the bench's own
cases, and no other data was measured.


Hand-off
========

``make power-handoff`` runs the measurement and, when every ratio passes, places these files in
``build/noise_cut_met/handoff/power/`` (``HANDOFF_DIR`` moves the folder):

=========================  ============================================================
file                       contents
=========================  ============================================================
``RUN.vcd.gz``             the run's windowed dump of every cell pin, compressed
``RUN.power.rpt``          the annotation counts and the power report, typical corner
``RUN.summary.txt``        workload, window, annotation, toggle rates, split and ratio
``ratios.txt``             the output of ``make power-ratios``
=========================  ============================================================

``RUN`` is ``sustained``, ``partial`` or ``idle``. The dumps are scoped at the block
(``power_window/bench/dut``), and time is in ps.
