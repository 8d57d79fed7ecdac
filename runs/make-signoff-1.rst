make-signoff-1: the first make signoff from a clean checkout
============================================================

We ran ``make signoff`` on a clean clone of commit 8d76fa8 with an empty
build folder, on this machine alone (15 cores, 48 GB). The build folders
of earlier sessions were gone, so every stage ran from the sources. The
commit runs independent steps side by side: the bench from the start, the
bank's sign-off beside the top's flow, and the hand-off views, scan shift,
reset simulation and clock reports beside the top's sign-off. The bank's
stages take 12 threads on cores 0 to 11 and the top's routes 12 threads.

Figures on SRAM paths rest on the macro's typical-only view, and the top's
figures rest on the bank's views, so both are estimates.

Stage times
-----------

Times are wall-clock minutes from the start of ``make signoff`` (21:12).

=============================== ======== ======== ================================================
Step                            Start    Minutes  Outcome
=============================== ======== ======== ================================================
bench (cores 12 to 14)          0        7        12 of 12 runs pass
bank synthesis to global route  0        7        SS setup +31.7 ps, FF hold +3.7 ps at global route
bank detailed route             7        75       clean in 12 rounds, as bank-route-9
bank ECO, final, GDS, views     82       11       FF hold -2.2 to +7.2 ps, setup +21.7 ps
bank sign-off run (-j 6)        93       about 30 SIGNOFF PASS, beside the top's flow
top synthesis to global route   93       38       SS setup -0.4 ps, FF hold -0.1 ps after repair
top detailed route              131      62       clean in 6 rounds (router 60.8 min)
top ECO                         193      TOPECO   TOPECORESULT
=============================== ======== ======== ================================================

TOPREST

Bank
----

The bank's route came out as in bank-route-9 at six threads: clean in 12
rounds (14,113, 3,641, 3,412, 172, 25, 8, 7, 7, 1, 1, 1, 0 markers), and the
same slack before and after its ECO. At 12 threads the router took 75
minutes against 115. The bank's whole sign-off run gave::

   SIGNOFF PASS l2s_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable because the clone lay outside the project
folder, where the command finds no locked limits to compare. The clone for a
release run must sit beside the project's checkout, so that the check runs.

What was not run
----------------

NOTRUN
