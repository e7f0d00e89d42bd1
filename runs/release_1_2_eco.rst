==========================
Release 1.2 functional ECO
==========================

Run 12 is ``make signoff`` as one command from a fresh clone with an empty build folder, at the
pinned thread counts. It rebuilt release 1.1 from the frozen sources and signed it off, and it
made release 1.2 from release 1.1's final database by the functional ECO and signed that off with
its own configuration. The change is one sticky flag, SATURATED in STATUS bit 11, and the version
field of ID (specification, section Result saturation).

What the patch touched
======================

The patch changes four RTL files. The result unit registers a clamp-or-saturate flag beside the
rounded fields (``field_saturated``, behind the field gate, from a ``scalar_saturated`` bit behind
the capture gate) and raises ``result_saturated`` with ``result_valid``. The registers take it as a
fourth error pulse, and the status crossing carries it in a fourth pending bit and a 158th bit of
the status word. STATUS bit 11 reads the new sticky flag, bit 11 of the write data clears it, and
ID reads 0x4E434D02. The rest of the patch is the testbench, the reset X check, the model, its
tests and the case files that the model writes.

The patched RTL synthesizes with the frozen settings to 55,915 cells (release 1.1: 56,114). The
synthesizer restructured far more than the change: compared by structure, the cones of 7,311
registers, all 32 bits of ``apb_rdata`` and ``apb_slverr`` differ, and its inferred clock gates are numbered and
grouped afresh (the five or six status-word registers under each gate shift by one behind the new
bit). Compared by function, which the cone copy does, only these differ:

::

    registers, clock gates and macros with a changed input: 8
        clockgate$_5: ENA
        clockgate$_63: ENA
        u_registers.error_flags[0..2]: D
        u_registers.u_status_crossing.pending_errors[0..2]: D
    registers added: 8
    outputs changed: 3 apb_rdata[0] apb_rdata[11] apb_rdata[1]
    new gates copied from the patched netlist: 138

The two clock gates are those of the error flags and of the pending bits, whose enables now take
the new bit. The D inputs behind them are copied too, because synthesis simplified them for the
old enable.

The ECO stage
=============

``scripts/eco_cones.py`` simulates both netlists and the database's own netlist on 16,384 patterns
from the Liberty functions, and writes the edits. ``flow/eco_function.tcl`` puts them into release
1.1's final database, and the frozen post-route repair follows, with a changes file that buffers
single hold endpoints. It took three attempts on the development build to get there, each judged
by the sign-off command's equivalence check against the patched netlist:

- The first attempt joined new logic to any frozen net with the same simulated values. It differed
  at ``apb_rdata[1]``, ``apb_rdata[11]``, ``error_flags[2]`` and ``pending_errors[3]``, and
  ``apb_wdata[11]`` met logic with no input buffer. Equal values in 16,384 patterns do not prove
  equal functions. Three changes went in together: a new net is joined to a frozen one only where
  both synthesized netlists build it with the same structure, registers behind a gate whose
  enable changed take D from the patched netlist (synthesis may simplify D for the old enable),
  and a port that nothing read gets an input buffer at its pin.
- The second attempt differed at ``pending_errors[0]`` to ``[3]`` and ``result_saturated``. The
  layout's repair had rebuffered the core reset with inverters (``rebuffer1363``), so the frozen
  net ``_021930_``, the inverted ``u_core_reset.stage2`` in synthesis, carried another function in
  the layout. Each candidate net is now also simulated in the database's own netlist and kept only
  where its values there are still the frozen ones. The repair of this attempt also met one hold
  endpoint 3.1 ps under the 5 ps margin, where a new flop on a three-flop leaf net had delayed the
  others, and hold repair padded the block with 1,205 buffers. The changes file now buffers such
  an endpoint alone, which took the 1,205 buffers down to one.
- The third attempt passed the equivalence check. The clamp detection into ``field_saturated``
  then met setup by 0.1 ps in the flow's timing with the patched synthesis's RVT gates, so every
  new gate takes its LVT twin, which gave that path 67 ps. No hold endpoint was then under the
  margin, and the frozen repair found nothing to do.

::

    cells added 147
    cells removed 31
    new gates swapped to LVT 85
    scan chain insertions 8
    nets rerouted 317
    cone copy 42 s, edits, placement and routing 9 s

The repair after routing found nothing under its margins and took about 20 s more, with the GDS
another 12 s, so release 1.2's final database stood 72 s after the patched netlist. The sign-off
command's frozen check counts 385 nets whose wiring differs from release 1.1's, where the stage
took up the wires of 317.

The 147 cells are 8 scan flops, 138 gates and one input buffer for ``apb_wdata[11]``, which nothing
read before. 83 of them, with six of the flops, lie in the APB corner of the north-east (x 150 to
182 um, y 102 to 127 um), next to the registers and the status crossing. The other 64, with
``field_saturated`` and ``scalar_saturated``, lie beside the result unit (x 112 to 150 um, y 46 to
91 um). Every new flop went into the chain of its clock just ahead of its nearest neighbour behind
the same gate: chains 4 and 6 grew by one and five flops and chain 7 by two, and the scan shift
simulation ran through the new lengths.

.. image:: eco_cells.png
   :alt: The cells that the ECO added, flops and gates in two colours, over the macro row


Worst paths through the new cells
=================================

From the ECO stage's report on extracted wires (the flow's timing, scan_en free):

::

    setup  u_result.capture_ey[0]        -> u_result.field_saturated            67.0 ps
    setup  u_result.root_step[0]         -> u_result.result_saturated          337.5 ps
    setup  g_group[3].u_group.sum_scalar[23] -> u_result.scalar_saturated      385.0 ps
    hold   u_registers.u_status_crossing.mirror_word[156] -> u_registers.error_flags[2]   7.9 ps
    hold   u_result.result_saturated     -> u_registers.error_pulses[3]          9.4 ps
    hold   u_result.ex[1]                -> u_result.field_saturated            13.5 ps

The clamp detection of ``field_saturated`` is the longest new path: it reads the 40-bit totals and
passes 13 new gates, all LVT.

Before and after
================

From run 12's two sign-off runs and own checks, release 1.1 rebuilt from the frozen sources and
release 1.2 made by the ECO from it:

=====================================  ============  ============
figure                                 release 1.1   release 1.2
=====================================  ============  ============
verdict of the sign-off command        PASS (28)     PASS (29)
setup slack, SS, func                  +11.1 ps      +11.1 ps
setup slack, SS, shift                 +450.0 ps     +449.8 ps
hold slack, worst corner               +7.4 ps       +6.8 ps
synthesized cells                      56,106        55,907
placed cells (without fill)            63,472        63,588
cell area                              9,924.6 um²   9,936.9 um²
wire length                            283,471 um    284,670 um
timed endpoints                        48,852        48,884
static IR drop                         2.25%         2.25%
partial / idle power, of full load     46.33% /      46.35% /
                                       1.61%         1.63%
flops behind clock gates               11,564 of     11,571 of
                                       11,597        11,605
mutants caught (control logic)         28 (19)       28 (19)
=====================================  ============  ============

The frozen check of release 1.2 passed with its 39 exceptions, each named in the configuration:
the 31 removed gates, and the 8 new flops as clock-tree leaves. Its figures are 147 cells added,
31 removed, none moved or resized, and 385 nets rerouted. The hold slack moved by 0.6 ps because
the new flops load leaf nets of the status registers' clock gates.

In the bench of release 1.2 the flag was seen set at most 106.2 ns after a saturated result (the
review run at L = 8, where the poll before it, at 86.2 ns, still read 0), inside the 112 ns bound,
and at most 87.4 ns at L = 16.

After run 12
============

On run 12's build, ``make eco-fault`` refused both damaged inputs, each with its own message
(``changed register clockgate$_5 of the patched netlist is not in the database``, and ``register
u_registers.error_flags[0]$_DFFE_PP_ has no partner in the patched netlist``). With the clone
brought to commit 5d5f4ba, which adds this record and release 1.2's figures in
``runs/signoff.csv``, ``make eco-handoff`` wrote the 25 hand-off files, ``make eco-check-views``
passed with the same table as run 12's own check (7.2 minutes), and ``signoff run
signoff/noise_cut_met_eco.toml --release`` gave::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS noise_cut_met_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 45.5 minutes. CI passed on a fresh clone of 5d5f4ba in 18.9 minutes.

What went unchecked
===================

- The cone copy's matching rests on simulation and structure. The sign-off command's equivalence
  check is what proves the ECO's netlist equal to the patched netlist. The first attempt was
  caught there, and no own check would have caught it before the sign-off run.
- The damaged inputs of ``make eco-fault`` cover a missing changed register and a renamed
  register. A patch that adds a clock gate, or removes a register, is refused by the stage and was
  not tried.
- The ECO's new flops went into the chains ahead of a neighbour, which leaves chain 6 five flops
  longer than the shortest chain. The scan shift simulation passed through every chain, and no
  ATPG was run.
- The hold buffer of the changes file was needed in an earlier attempt but not in run 12, so run 12
  does not exercise it. The repair's DRT-1231 retry was not exercised either.
