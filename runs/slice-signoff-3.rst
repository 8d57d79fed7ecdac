slice-signoff-3: the top's third whole run, and every check in groups
=====================================================================

``signoff run signoff/l2s_slice.toml -j 8 --record --out build/signoff/slice_full3``
at commit 433e948, on the routed top of slice-route-2 with the bank of
bank-route-2 (the bank of bank-signoff-4). Only the top's ECO route ran
beside it, marked to be stopped first. The run gave no verdict again. Its
main process held 8 to 10 GB for 20 minutes, grew to 24 GB while the drop
analysis and the first DRC windows ran, and then to 44.7 GB within a minute,
31 minutes in::

   Out of memory: Killed process 31961 (python3) total-vm:52788848kB, anon-rss:44719540kB

By then lock, size, design, structure, coverage, bench, equiv, crossings,
placement, gatesim (24 of 24), rtl, mutants, power, parasitics and corners
had passed, and slack and electrical had failed under their pending rows.

The remaining checks then ran with ``--only`` in groups. Two groups grew past
the machine in the same way, each with its main process at least ten times
the size of any other group's:

================================================ ========== ============ =========================================
Group (``--only``)                               Cores      Largest      Result
================================================ ========== ============ =========================================
drc                                              10         3.8 GB       FAIL, 3 of 19 (4,121 s)
grid, macros (with the next four)                4          small        PASS, PASS
lvs, clocks, sdc, constrained, exceptions ...    4          39.1 GB      stopped by the kernel in clocks
lvs, clocks, levels                              4          37.5 GB      stopped by the kernel in clocks
lvs, levels                                      2          46.6 GB      stopped by the kernel in lvs
sdc, constrained, exceptions                     2          see below
================================================ ========== ============ =========================================

Both times the clocks check stopped while its audit session wrote one line
for each of the top's 26,696 data pins. The lvs check grew by about 1 GB a
minute from its start and was stopped at 46.6 GB, after the DRC group had
finished, with only the 0.6 GB group of sdc, constrained and exceptions
beside it. So the command cannot run lvs and
clocks on the top on this 48 GB machine, and its whole run cannot finish.
That stands in ``signoff/pending`` as ``tool:`` rows. The routing check's
trace (0 opens in 52,808 signal nets, 267 shorts, slice-signoff-2) stands in
for lvs, and the clock reports of ``make targets`` stand in for clocks
(final-checks-2).

DRC ran on 302 of the die's 1,508 windows. Most markers lie in rules that
stock blocks break too (169,239 in 14 rules, the supply vias narrower than
their straps among them), and those are not judged. Sixteen rules fail
beyond them, all from the router's unfinished spots::

   fail rule/M4.AUX.3: 391 of 'M4 may not bend' at (318.87, 152.54) in l2s_slice, ...
   fail rule/M4.S.1: 316 of 'Min. vertical spacing between M4 : 24nm' at (318.92, 153.12) in l2s_slice, ...
   fail rule/M4.S.2: 176 of 'Min. horizontal spacing between M4 : 40nm' at (320.46, 147.28) in l2s_slice, ...
   fail rule/V4.S.1-2-3: 89 of 'Min. spacing between V4 : 33nm' at (318.28, 144.73) in l2s_slice, ...
   fail rule/V1.S.3: 65 of 'Min. corner-to-corner spacing between two V1 instances ...' at (209.13, 164.45) ...

The rest are M5.S.2 30, V2.S.1 20, V5.S.1-2-3 17, V3.S.2 9, M6.AUX.3 8,
V6.S.1-2-3 5, M6.S.2 4, and M2.S.6, M3.W.1, M5.AUX.3 and M5.S.1 with 2 each.
The GDS matches the database (``gds/wires`` and ``gds/cells`` pass).
