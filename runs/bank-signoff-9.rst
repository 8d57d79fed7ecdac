bank-signoff-9: the bank with its ECO
=====================================

``signoff run signoff/l2s_bank.toml -j 6`` in the worktree of bank-route-9 on
commit d448abe's flow (the ECO with the tree rules off), after ``make
bank-gds bank-views`` had run the ECO, the final stage, the GDS and the views.
It took 11 minutes::

   SIGNOFF FAIL l2s_bank (not signed off): 28 passed; failed: slack; not applicable: frozen,
   antenna, rebuilt, levels, faults
   fail pending/*: nothing fails under the pending row l2s_bank:slack: remove the row

Every item of every check passed, and slack failed only because its pending
row had nothing left to hold. The row was removed (b8b6712), and the next
whole run is bank-signoff-10.

=============================== ======================== ========================
Check                           bank-signoff-8 (route)   this run (ECO)
=============================== ======================== ========================
setup, func SS                  +13.4 ps                 +13.2 ps (``acc_sector[1]`` to ``wr_hold``)
hold, func and shift SS         +16.8 ps                 +21.6 ps
hold, func and shift FF         -2.2 ps (1 endpoint)     +7.2 ps (``data.lookup_wdata[200]`` into an SRAM input register)
output hold, FF                 not recorded             +34.7 ps
static drop VDD / VSS           0.387% / 0.372%          0.387% / 0.372%
DRC, judged rules               0 in 36 windows          0 in 36 windows
routing, lvs                    0 opens, 0 shorts        0 opens, 0 shorts
slew (limit 0.32 ns)            pass                     0.3145 ns worst at SS
clock slew (limit 60 ps)        pass                     24.0 ps worst at TT
port skew at SS (limit 47.2 ps) pass                     33.8 ps
power, sustained workload       70.5 mW                  70.5 mW
mutants                         28 of 30, 20 of 20       28 of 30, 20 of 20
=============================== ======================== ========================

The mutant check's note says that the design's own bench alone catches 90.0%
of the 30, which is what counts at a release.
