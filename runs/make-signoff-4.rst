make-signoff-4: make signoff on the arbiter's select copies
===========================================================

We ran ``make signoff`` on a fresh clone of commit 4485921 beside the
project's checkout, with ``build`` linked to an empty folder under
``/var/cache``. The commit carries the writeback arbiter's select copies
(slice-trials-2) and the clock, channel and ECO fixes of slice-trials-1. The
run started at 15:33 and had reached the top's sign-off run when the session
ended, so the top's verdict, the hand-off views, flat timing, the scan and
reset simulations and the targets of this run were not recorded. Figures on
SRAM paths rest on the macro's typical-only view, and the top's rest on the
bank's views, so both are estimates.

A first start of the same make target, 23 minutes earlier on 859dcfa, was
stopped by a ``pkill -f`` of ours whose pattern matched the recipe's command
line. Its bank route kept running on cores 0 to 11 until we found and stopped
it at 16:17. This run's bank placement, clock tree, global route and the first
30 minutes of its bank route therefore shared those cores with it, and both
runs wrote to the same log file. The bank's stage times below are longer than
the flow needs for that reason. The bank's results do not depend on it: its
final netlist and report are identical to make-signoff-3's.

Stage times
-----------

============================== ===== ======= ===================================================
Step                           Start Minutes Outcome
============================== ===== ======= ===================================================
bank synthesis to global route 15:33 14      as make-signoff-3
bank detailed route            15:47 98      clean (69 minutes in make-signoff-3, cores shared)
bank ECO, final, GDS, views    17:25 14      netlist and final report as make-signoff-3
bank sign-off run (-j 6)       17:39 14      SIGNOFF PASS, 29 passed, lock and record included
top synthesis to power grid    17:39 4
top placement                  17:43 12      -214.9 ps at SS (scan inputs into banks 7 and 3)
top clock tree                 17:55 8       0 register clock pins over 60 ps at SS
top global route and repair    18:04 15      156 overflow (one M7 column); -72.2 ps after repair
top detailed route             18:19 82      clean (30,500, 6,479, 4,483, 199, 14, 2, 2, 0)
top ECO                        19:42 44      routed -40.6 ps (9 endpoints); clean route of 3,017 nets
top final and GDS              20:26 4       -40.6 ps SS setup, +5.8 ps FF hold
top sign-off run (-j 8)        20:30 n/a     not finished when the session ended
============================== ===== ======= ===================================================

The top's placement, clock tree and global route gave the same figures, to
the picosecond, as slice-trials-2 did at 3 threads, so those stages repeat at
either thread count.

Top timing through the flow
---------------------------

Each line is the stage's own report at SS (setup) and at FF (hold), against
make-signoff-3 on 639a242.

======================================= ====================== ======================
Top                                     make-signoff-3         make-signoff-4
======================================= ====================== ======================
global route, after the repairs         -53.2 / -15,425.1 ps   -72.2 / -438.2 ps
detailed route, extracted               -52.4 ps               -22.0 / -139.1 ps
ECO, estimate after repair_timing       -75.4 ps               -5.1 / -9.3 ps
ECO, routed and extracted               -54.6 ps               -40.6 / -78.5 ps
hold at FF after the ECO                +4.9 ps                +5.8 ps
slew misses before the ECO              n/a                    34 pins (20 port buffers)
======================================= ====================== ======================

The writeback arbiter is no longer on the worst paths. The ECO's setup repair
improved its estimate this time (-22.0 to -5.1 ps), where in make-signoff-3 it
had made it worse. Its routed result was worse again, -40.6 ps at SS on one
issue register's write data (``acc_wdata[1732]_reg``, from an ingress head),
then -11.4 ps on the clock-gate enable of bank 0's issue register and seven
endpoints between -7.7 and -0.6 ps (TNS -78.5 ps, against -3,332.2 ps in
make-signoff-3). After the ECO 14 slew items were still over the limit in the
flow's report, mostly port output buffers up to 0.346 ns. We did not look
at the ``acc_wdata[1732]`` path before the session ended. The global route's
overflow stayed in detailed routing as
in slice-trials-2, and the route was clean after eight rounds.

The bank's release run
----------------------

``signoff run signoff/l2s_bank.toml --release`` on this run's bank (the same
bank as make-signoff-3's) gave SIGNOFF PASS with 29 passed in 27 minutes at
``-j 3``. The ``v1.0`` tag was not set, because the top has no verdict from
this run.

What was not run
----------------

The top's sign-off run, the hand-off views, the scan shift and clock
reports, flat timing and the targets, all of which come after the top's flow
in ``make signoff``. The reset simulation on this run's netlists finished
and passed (``make reset-sim``, exit 0). ``runs/signoff.csv`` was not written again.
