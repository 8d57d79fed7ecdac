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

The remaining checks then ran with ``--only`` in groups:

=================================================== ====== ======== ==========================================
Group (``--only``)                                  Cores  Largest  Result
=================================================== ====== ======== ==========================================
drc                                                 10     3.8 GB   FAIL, 3 of 19 (4,121 s)
grid, macros, lvs, clocks, sdc, constrained, ...    4      39.1 GB  grid and macros PASS, then stopped by the kernel
lvs, clocks, levels                                 4      37.5 GB  stopped by the kernel
lvs, levels                                         2      46.6 GB  stopped by the kernel
sdc, constrained, exceptions                        2      1.0 GB   PASS, PASS, PASS (2,545 s)
levels                                              2      small    OPEN: the bank's run says OPEN
clocks                                              3              started at the end of the session
=================================================== ====== ======== ==========================================

Every group that held lvs was stopped by the kernel, and no other group grew
past 4 GB. Alone, lvs grew the main process by about 1 GB a minute from its
start, while it traced the layout's shapes (``routing/shapes.tsv``), until it
was stopped at 46.6 GB, after the DRC group had finished and with only the
1 GB group of sdc, constrained and exceptions beside it. So the command
cannot run lvs on the top on this 48 GB machine, and its whole run cannot
finish. That stands in ``signoff/pending`` as ``tool:`` rows. The routing
check's trace (0 opens in 52,808 signal nets, 267 shorts, slice-signoff-2)
stands in for lvs.

The clocks check is slow rather than large. With slack and electrical it ran
58 minutes at 0.7 GB without finishing before we stopped it (it writes an
audit line for each of the top's 26,696 data pins, as the sdc group does in
20 minutes at 1 GB), and in the other groups it went down with lvs.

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
