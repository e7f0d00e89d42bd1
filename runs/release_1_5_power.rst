=====================================================
Release 1.5: power recovery on release 1.4's layout
=====================================================

Release 1.5 takes back some of the power that closure spent on release 1.4's routed layout. Cells
get the RVT twin of their LVT master or a smaller drive where the slack allows it, and nothing is
added, moved or removed. The function, the placement, the ports and the constraints are release
1.4's.

Measurement
===========

Every figure in this section is from release 1.4's final layout (run 17's build), on the full-load
run (``test=sustained``, the window 1056.8 to 5096.1 ns, 5,993 cycles of ``clk_core``) at TT, with
the method of ``make power-ratios``: the flow's extraction, propagated clocks and the bench's
activity on every pin. ``make power-cells`` measures it cell by cell, and its totals equal the
method's to the last digit.

============================  ========  =======
group                         mW        share
============================  ========  =======
clock network                 5.574     27.8 %
registers                     7.869     39.2 %
combinational                 6.573     32.8 %
leakage                       0.042     0.2 %
standard cells                20.058
============================  ========  =======

By unit, the lanes draw 12.42 mW (62 %), the clock tree buffers 5.28, the buffer channels 0.74, the
region statistics 0.61, the group sums 0.45, the tower input 0.23 and the threshold units 0.19. The
rest are below 0.06 mW each. A cell that the RTL does not name is given the unit of most of the
registers that it reaches, and 99.0 % of that power sits in cells that reach one unit only.

By origin, the clock tree's 1,585 buffers draw 5.275 mW. All are LVT, and the 836 leaf buffers take
4.02 mW of it, most in BUFx6f (1.56 mW) and BUFx12f (1.34 mW). The registers' clock pins take 4.98
mW of the registers' 7.87. The cells added by repair draw 0.271 mW (2,536 cells), the hold buffers
0.214 mW (3,843, all RVT, BUFx2 and BUFx4), and the port buffers 0.008 mW. Leakage is 0.2 % of the
whole, so a Vt swap gains only through the lower internal power and input capacitance of the RVT
cell.

``make cell-margins`` gives every cell's worst setup slack at SS (the SRAM at the corner ratios)
and worst hold slack at FF, one corner to a session with the sign-off command's parasitics. Its
worst figures equal the sign-off command's within 1 ps. 44,242 of the 55,091 synthesized cells
have at least 50 ps of setup and 10 ps of hold, but the worst paths are the clock gates' enables:
the gates sit high in the tree and their enables start at the leaves, so every picosecond added
below a gate comes off them. The clock pins see at most 42.2 ps of slew at SS and 25.2 ps at FF,
and the leaf latency spreads over 30.1 ps at SS.

What each kind of change could reach, with every cell changed and timing left aside, on the same
activity:

=====================================================  =========
change                                                 power
=====================================================  =========
every LVT cell outside the clock tree to RVT           -0.37 mW
every buffer, inverter, flop and 2-input gate one      -0.20 mW
drive down (XOR and XNOR x1 load their drivers more
than x2, so they stay)
every clock tree buffer to RVT                         -0.20 mW
every leaf clock buffer one drive down, after that     -0.57 mW
=====================================================  =========

The sum is about 1.3 mW, or 6.7 %, and timing takes most of it. On release 1.4 itself, every clock
buffer to RVT but those that clock the datapath enable's flop took setup at SS to -25.7 ps and hold
at FF to -2.5 ps. On top of 12,597 data cells already at RVT, every clock buffer to RVT gave -47
ps, and every leaf one drive down after that -15 ps of hold at FF. Less than 5 % was within reach
on this measurement, as the attempts below confirm.

The sign-off command's ``power_mw`` of release 1.4, 77.01 mW, is 19.897 mW of standard cells and
57.109 mW of SRAMs (33.109 mW from their Liberty view and the 3 mW per macro that the
specification adds). Its standard-cell figure is 0.161 mW below ours because its extraction
carries 10 % less wire capacitance (39.1 against 43.5 pF). The activity, window, corner and clocks
are the same.

Plan
====

The stage (``flow/power_eco.tcl``) runs on release 1.4's final files under release 1.4's
constraints, with both modes at the slow and the fast corner (four scenes) and four threads. It
changes masters in classes, in this order: each leaf clock buffer one drive down, each leaf clock
buffer to RVT, each other clock buffer to RVT, every other cell to RVT in three steps of falling
slack (100, 50 and 25 ps), the larger flops to SDFHx1, and the BUFx4 hold buffers to BUFx3. The
clock gates stay.

After each class and step, every path below 2 ps of setup or 3 ps of hold in any scene, and every
net over a slew or capacitance limit, gets the changed cells of that class back: first those on
its data path with the clock buffers that lead to only one of its registers (the launching one for
setup, the capturing one for hold), else those that load its nets or its registers' clock nets,
else those of the endpoint's fan-in cone. A class that still misses 1 ps of setup or 2 ps of hold
after 40 rounds is undone. A Vt twin has the outline and pins of its master, so its wires stay. A
smaller drive keeps its lower left corner, and every net at its pins is routed again
incrementally. The stage stops if any cell moved, was added or was removed.

Attempts
========

Each attempt ran the stage on release 1.4's final files, and its power was measured by the method
on the same activity with the stage's own extraction.

=======  ================================================  ==========  ==========  ===================
attempt  classes and order                                 full load   change      setup SS, hold FF
=======  ================================================  ==========  ==========  ===================
1        data cells first, then the clock classes          19.858 mW   -1.0 %      +1.1 ps, +4.6 ps
2        clock classes first, then the data cells; a       19.482 mW   -2.9 %      +1.9 ps, +2.2 ps
         miss is taken back on its path and nets only
3        as 2, also through the registers' clock nets      19.289 mW   -3.8 %      +0.0 ps, +1.9 ps
         and the fan-in cone, with accepted margins
4        as 3, after the review (rows P1 to P11): TT        19.318 mW   -3.7 %      +0.3 ps, +2.5 ps
         timed, SRAM clocks kept, constraints read
         again after each step, no hold buffer class
=======  ================================================  ==========  ==========  ===================

In the first attempt the data cells took the setup slack, and every clock class was undone. In
the second, the leaf changes took setup from 7.4 to 2.1 ps, and the data class was undone as a
whole because a few paths that it made miss had no changed cell on them or their nets. Those were
paths whose capturing clock nets carry flops of the class. The third attempt looks further, and
keeps 13,060 data cells changed. Slack figures are the flow's, after extraction, where the
sign-off command reads setup about 4 ps better.

In every attempt the clock trunk class was undone. The port budgets count from the mean clock
arrival, so a slower trunk moves the tower inputs' budget later, while the clock gates that they
enable sit near the root and move little: the tower-valid enable of the input gate missed by 11
ps with nothing of the class on its path to take back.

The third attempt is run 20. Its sign-off run failed hold at FF by 1.2 ps at the write data of
channel 3's macro B, whose leaf buffer the stage had resized, and it was stopped there. The fourth
attempt is release 1.5 (run 21).

Review
======

The plan and the second attempt were reviewed, independently of the plan, before release 1.5's
configuration was run. The findings are rows P1 to P11 of the design review. Two were
high: the SRAMs' leaf buffers had been resized, which fails the sign-off command's hold check at FF
by 0.52 ps at two write-data pins, and the stage's extraction reads the SRAM inputs' hold 4 ps
better than the sign-off command's, with no check after rerouting. The stage now leaves the clock
cells of the SRAMs alone, times TT in both modes, holds ``scan_en`` as the sign-off command does,
reads the constraints again after each step so that the port budgets follow the tree, undoes a
step that it cannot settle rather than its whole class, and fails after routing below 0 ps of
setup or 1 ps of hold. The frozen check keeps the clock tree, and ``scripts/power_except.py`` lists
each resized clock buffer with its change. The hold buffer class, which saved 0.010 mW for about
2,000 rerouted nets, is gone.

Release 1.5
===========

The stage ran in ``build/power_eco/tree`` on run 14's build of release 1.4 (``make
power-eco-final`` at commit 2961c87), in about 9 minutes on four threads, and came out byte for
byte as the fourth attempt. The CI trial's clone built the same ``final.def`` (20dfd918…). From its report:

::

    clock_leaf_drive    718 cells changed,     63 changed back,    655 kept
    clock_leaf_vt       821 cells changed,     82 changed back,    739 kept
    clock_trunk_vt      733 cells changed,     93 changed back,    640 kept
    data_vt           14016 cells changed,    734 changed back,  13282 kept
    flop_drive          403 cells changed,     52 changed back,    351 kept

    after (final.odb, final.spef)
    func  slow     setup WNS   0.3 ps   hold WNS   7.5 ps
    func  fast     setup WNS 173.5 ps   hold WNS   2.5 ps
    func  typical  setup WNS 116.4 ps   hold WNS   7.8 ps
    cells resized 15067, cells inserted 0, cells removed 0, cells moved 0, nets rerouted 2062
    router violations 0

Of the 15,067 resized cells, 1,442 are clock buffers, and 2,062 nets were routed again for the
cells whose drive changed. The picture shows the resized cells, the data cells (the most, spread
over the lanes) and the clock buffers and flops (the longer marks) in colours of their own, over the
eight macros.

.. image:: power_eco_cells.png
   :width: 600

``make power-ratios`` on release 1.5's own netlist and runs (run 21):

==============================  ===========  ===========  ===========
figure                          release 1.4  release 1.5  limit
==============================  ===========  ===========  ===========
full load, standard cells       20.058 mW    19.318 mW    19.0 mW
clock network                   5.574 mW     5.050 mW
registers                       7.869 mW     7.800 mW
combinational                   6.573 mW     6.444 mW
leakage                         0.042 mW     0.025 mW
partial load                    9.296 mW     8.923 mW
partial / full                  46.35 %      46.19 %      50 %
idle / full                     1.63 %       1.54 %       15 %
flops behind clock gates        99.7 %       99.7 %       92 %
==============================  ===========  ===========  ===========

The full load fell by 0.740 mW (3.7 %), short of the 19.0 mW target by 0.318 mW, which stands
pending with what limits it: setup slack (the leaf changes took the worst setup at SS from 7.4 to
2.1 ps in the flow's timing), the clock gates' enables, and the port budgets that follow the mean
clock arrival. The partial load fell almost as much as the full load, since a third of it is
clock, so its share stays near 46 %.

Sign-off
========

Run 21 is ``signoff run signoff/noise_cut_met_power_eco.toml --record`` on that build (commit
eed114b, 51 minutes), followed by every own check on the layout. From its report:

::

    PASS  frozen       8 of 8 items passed, 331 s
            note: clock_tree: frozen.except allows 1442 changes
    PASS  slack        36 of 36 items passed, 948 s
    PASS  power        4 of 4 items passed, 1480 s
    PASS  ir           2 of 2 items passed, 2288 s
    PASS  clocks       16 of 16 items passed, 2632 s
    PASS  mutants      2 of 2 items passed, 3037 s
    OPEN  goals        8 of 9 items passed, 0 s
            fail cell_power_mw: 19.154 (at most 18.85) [open: ...]
    SIGNOFF OPEN noise_cut_met_power_eco (not signed off): 28 passed; open: goals

Setup at SS is +2.5 ps (shift +451.8), hold +1.7 ps at FF, +7.4 at TT and +7.1 at SS. The stage's
own extraction had read +0.3 ps and +2.5 ps. The power check gives 76.26 mW, of which 19.15 mW
are standard cells (19.90 in release 1.4), 3.7 % less, as by our method. IR drop is 2.25 %, clock-pin
slew at TT 40.8 ps and port skew 23.5 ps. The frozen check found 0 cells moved, added or removed
and 15,067 resized. Every own check passed: the bench with its probes at 16 and 8 lanes, the scan
shift through all eight chains, the four-state reset check, the power ratios, the clock report,
the view check (largest pessimism 14.1 ps, APB hold at SS), the SLVT share (0 %, 14,543 LVT and
49,045 RVT cells), the floorplan and scan targets, and the flow report.

The release run (run 22, 54 minutes) allows no pending row, so it fails on the power goal alone:

::

    FAIL  goals        8 of 9 items passed, 0 s
            fail cell_power_mw: 19.154 (at most 18.85)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL noise_cut_met_power_eco (not signed off): 29 passed; failed: goals

Hand-off
========

``make power-eco-handoff RUN=run21`` wrote release 1.5's 25 files, with the power dumps and a
manifest that adds the hashes of the constraint patch and of release 1.4's final database, and
``make power-eco-check-views`` passed with the table of the integration notes (largest pessimism
14.1 ps, APB hold at SS). The LEF's pins are release 1.4's, and only its obstructions of the
rerouted nets differ.
