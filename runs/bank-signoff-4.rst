bank-signoff-4: the whole bank run on the RTL with one start-up module
=====================================================================

``signoff run signoff/l2s_bank.toml -j 5 --record`` at commit 5e992e1, on the
routed bank of bank-route-2 (the bank under the top of slice-route-2), into
the default folder ``build/signoff/l2s_bank`` so that the top's levels check
finds it. Five cores, 42 minutes, beside the top's ECO route::

   SIGNOFF OPEN l2s_bank (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run repeats bank-signoff-3 on the RTL in which the nine copies of the
start-up counter for the simulation checks became one module
(``l2s_check_start``). The synthesized netlist is unchanged, and gatesim
passes 24 of 24 with the new module::

   PASS  gatesim      24 of 24 items passed, 2371 s
   PASS  mutants      2 of 2 items passed, 2490 s

The record wrote the same 37 figures, so ``runs/signoff.csv`` did not change.
Every open check carries the figure of bank-signoff-3: setup -43.8 ps at SS
(23 endpoints), slew up to 0.346 ns, clock slew 65.7 ps at one pin at TT,
737 shorts, drop 1.85% and 1.72%, and the rule markers of the unfinished
route.
