ci-dry-run-2: the CI script on a clean clone, all branches passing
==================================================================

``bash .ci/run`` with an empty HOME in a fresh clone of commit a5fc5ba under
/var/cache, with the locked limits beside it, took 19 minutes::

   ci: 3 passed, 0 failed
   exit 0

========================= ==========================================================
Branch                    Result
========================= ==========================================================
bank function             lock, design 14 of 14, bench 15 of 15, mutants 27 of 30
                          (90%) and 20 of 20 (100%), SIGNOFF PARTIAL
slice function            lock, design 14 of 14, bench 16 of 16, mutants 29 of 30
                          (96.7%) and 18 of 20 (90%), SIGNOFF PARTIAL
flow                      bank synthesis through placement with its checks,
                          check_floorplan.py 13 of 13, early checks SIGNOFF PARTIAL
                          on the placed bank (sdc 20 of 20) and on the top's netlist
                          (sdc 21 of 21)
========================= ==========================================================

The bench figures of this run: ``bench_sustained_gbps`` 67.84, latency 9 on
every bank, 12.8 s of RTL simulation for the twelve runs. Survivors: slice 7,
92 and 96, bank 0, 8 and 23 (records slice-mutants-1 and bank-mutants-2).
