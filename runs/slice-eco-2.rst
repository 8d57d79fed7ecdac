slice-eco-2: the top's timing ECO on the route of slice-route-6
================================================================

``make slice-gds SLICE_ECO_END_ITER=10 -o build/l2s_bank/6_final.gds`` in the
main checkout after slice-route-6 (``-o`` keeps make from finishing the bank
of the main build again, whose views the top was built on), with eight
threads on cores 6 to 13. The stage now opens the global router's incremental
mode before its repair, and takes its parasitics from ``flow/extract.tcl``,
run in a session before it (948fc46). A first start of this stage still ran
the older script, which extracted in the ECO's own session and so would have
met the router markers of bank-eco-1. It was stopped in its pin access and
started again on 948fc46.

Repair
------

From the stage's report::

   routed: SS: worst setup slack -207.7 ps, TNS -1373.0 ps; worst hold slack -28.2 ps
   routed: FF: worst setup slack -45.8 ps, TNS -45.8 ps; worst hold slack -39.9 ps, TNS -2584.8 ps
   after repair_design: SS: worst setup slack -101.3 ps, TNS -1160.3 ps
   after repair_design: FF: worst setup slack 150.3 ps
   after repair_timing: SS: worst setup slack -93.8 ps, TNS -481.3 ps; worst hold slack 10.1 ps
   after repair_timing: FF: worst setup slack 153.5 ps; worst hold slack 8.0 ps
   cells new, resized or moved: 1787; nets routed again: 3606

A setup miss at FF on the route means at least one net with a slew far beyond
any table, and repair_design removed it. The repair met hold at both corners
with its margin, and left -93.8 ps of setup at SS, which is about the
writeback arbiter's -74.9 ps of the global route plus the route's loss on the
same paths (slice-route-6 gives the path).

Route of the changed nets
-------------------------

The router ran the eleven rounds that ``SLICE_ECO_END_ITER=10`` allows, 27
minutes for each of the first three and about 5 for the later ones::

   19,271  2,308  1,852  906  828  819  809  802  781  777  776

After the second round, 488 of the markers were M2 shorts and 485 M6 shorts;
the M6 ones lie over the banks, as in slice-route-6. There were 36 M1 and 222
M2 spacing markers, the kind that the tree's non-default rules gave in the
bank's ECO (bank-route-9). Its fix, taking the rules off before the route,
was added to ``flow/slice_eco.tcl`` after this run started and has not run at
the top.

Extracted after that route, the stage's report gives::

   routed again: SS: worst setup slack -319.6 ps, TNS -27980.0 ps; worst hold slack 9.6 ps
   routed again: FF: worst setup slack -88.8 ps, TNS -397.3 ps; worst hold slack -11.4 ps
   run time 5811 s

So with 776 markers left the ECO made setup worse than the route it started
from (-207.7 ps), with a setup miss at FF again, which points at the detours
and shorts of the unfinished nets.

The stage then failed at its very end. Its last reports were written at
07:29:08, and openroad returned an error without flushing its log (which
stops at the last extraction lines), so it went down on its way out. make
then deleted ``5_3_eco.odb`` (``.DELETE_ON_ERROR``), and the final stage,
the GDS and the top's sign-off checks could not run this session.

Not done: the ECO's route did not finish, and its database is lost. The top's
sign-off checks of the current flow were not made.
