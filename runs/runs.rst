Runs
====

Every run that decided something, in order. Placement runs are timed at the SS
corner with scan flops, clock gates, 5% derates and the specification's
uncertainty, with an ideal clock (so hold is reported before the clock tree
and is not a result). No run has reached global or detailed routing yet, so
overflow and DRC are not measured. Figures that rest on the SRAM's
typical-only timing view are estimates.

=================== ========= ========= =========== ======== ========= ========= ======== ===== =============== ==========================
Run                 Commit    Level     Stage       WNS (ps) TNS (ps)  Hold (ps) Overflow DRC   Die (um2)       Outcome
=================== ========= ========= =========== ======== ========= ========= ======== ===== =============== ==========================
bank-depth-sweep    3e2853c   l2s_bank  synthesis   n/a      n/a       n/a       n/a      n/a   n/a             DEPTH kept at 4
bank-place-1        3e2853c*  l2s_bank  placement   -0.5     -1.5      -58.9     n/a      n/a   12,892          51.7% utilization, missed
slice-place-1       3e2853c*  l2s_slice placement   -199.2   -188,686  -128.9    n/a      n/a   n/a             scan paths timed in func
slice-place-2       3e2853c*  l2s_slice placement   -19.0    -47.2     -58.0     n/a      n/a   n/a             within -47 ps
bank-depth2-bench   51d4f03*  l2s_slice bench       n/a      n/a       n/a       n/a      n/a   n/a             splits run hangs
bank-floorplan-2    51d4f03   l2s_bank  floorplan   n/a      n/a       n/a       n/a      n/a   n/a             macro row did not fit
bank-place-3        a6bda6b   l2s_bank  placement   +1.0     0.0       -58.6     n/a      n/a   12,272          55.8% utilization, met
=================== ========= ========= =========== ======== ========= ========= ======== ===== =============== ==========================

A star marks a run made on the working tree before that commit: the RTL of
the commit with flow scripts that the next commit then recorded. The record
of each run is in the file of the same name.
