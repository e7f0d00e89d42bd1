====================
First whole sign-off
====================

Run 7 rebuilt the block from synthesis after the LAST_RESULT holding register got its reset, and
the whole sign-off command ran on its routed layout in both modes at the slow, typical and fast
corners (``signoff run signoff/noise_cut_met.toml --record``, 38 minutes on four jobs, at most
7.9 GB). A first attempt on run 6 had failed three checks, which are fixed here:

==========  =============================================  ==========================================
check       failure on run 6                               fix
==========  =============================================  ==========================================
structure   21 unread inputs: ``apb_wdata[31:11]``         listed under ``[[allow]]``: no register
                                                           field lies above bit 10
crossings   173 crossings with no ``[[crossing]]`` entry   the handshake synchronizers, both reset
                                                           pins and the two held words are listed
record      no row in ``runs/signoff.csv``                 this run was made with ``--record``
==========  =============================================  ==========================================

The verdict of run 7::

    SIGNOFF PASS noise_cut_met: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures (``runs/signoff.csv``):

=============================  =========================  ===========================
figure                         run 7                      limit
=============================  =========================  ===========================
setup slack, SS, func          +25.2 ps                   0
hold slack, FF, func           +8.5 ps                    0
clock-pin slew at TT           27.7 ps                    60 ps
clock skew                     14.4 ps
port register offset           7.8 ps                     30 ps (5% of the period)
static IR drop                 2.51% (17.6 mV)            3%
router violations              0                          0
DRC, rules not broken by       0                          0
stock blocks
synthesized cells              56,375                     166,000
latency                        296 cycles                 304
results per slot               1.0                        at least 1.0
mutants caught                 28 of 30, 19 of 20         26 of 30, 14 of 20
=============================  =========================  ===========================

Power from the sustained run's steady state is 78.9 mW in all, of which 57.1 mW are the eight
SRAMs with their 3 mW each. The IR drop is judged from the 68 feed points of each rail at the
crossings of a 30 um M8 pitch, and the chip's own grid adds its drop on top.

The SRAM has a typical timing view only, so paths through it carry a 10% derate and are estimates.
The DRC deck ran on 50 of the die's 247 windows, and 24,471 markers fell in 13 rules that stock
blocks break too. The rtl check proved all but 1,375 of 35,490 compare points, in the lanes'
second multiply stage, and those rest on 20,000 random cycles. Three mutants survive: an enable of
the statistics accumulate gate and the configuration acknowledge synchronizer, which change only
when a clock reaches registers that nothing reads, and a write enable of channel 2 held high,
which rewrites the same word with the same data.

The project's own power measurement missed on this layout: idle standard-cell power was 4.03 mW,
19.1% of the 21.10 mW full load, against 15%, because about 3.3 mW of idle power is the clock tree
ahead of the 568 clock gates. That led to the master clock gate (run record Datapath clock gate).
