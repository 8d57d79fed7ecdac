slice-eco-3: the top's ECO again on slice-route-7's route
========================================================

``make slice-gds -o build/l2s_bank/6_final.gds`` with eight threads
(``SLICE_THREADS=8``, cores 6 to 13), on the clean route of slice-route-7
and the signed bank's views. Figures rest on the SRAM's typical-only view and
on the bank's views, so they are estimates until the sign-off run.

What changed in the ECO, from slice-signoff-6's causes
-------------------------------------------------------

* A second round can follow the first, as a stage and a session of its own
  (``SLICE_ECO_ROUNDS=2``, ``5_4_eco`` on ``5_3_eco``), where the first
  round's new nets are extracted and no longer estimated. The final stage
  reads the last round. The second round was not run in this run, because the
  attempts below took the time, so one round stays the default.
* Hold buffers stay off the port nets: those nets are marked do-not-touch
  for the hold repair only. In slice-route-7 the hold buffers on request
  inputs moved those nets off their straight M7 routes.
* Clock leaf drivers are made one size larger, pass by pass, until every
  register's clock pin reads 70 ps or less at SS on the extracted route
  (``upsize_clock_leaves`` in ``flow/eco_procs.tcl``).
* The repair's new nets are estimated with the resistance and capacitance of
  M2 and M3, as in the clock stage, not with the platform's average.
* ``SLICE_ECO_END_ITER`` is 20 by default, the limit that slice-route-7's
  ECO ran with, so that ``make signoff`` runs the same stage.

Attempts that did not finish
----------------------------

* The first two starts stopped a minute in with ``EST-0104 inconsistent
  parasitics state``. The first called the resizer's ``replace_cell`` on a
  clock leaf driver, and the second used the database's ``swapMaster``. Both
  ran after the placement estimate had been made. The drivers are now judged
  and changed on the SPEF alone, before the estimate is made.
* The third start also gave the banks' arcs an early derate of 0.88 in the
  repair, in place of the SDC's 0.95. This was a hold margin for the 11.4 ps
  by which the bank's views overstate hold on paths out of a bank
  (slice-signoff-6). Hold repair at FF then started from TNS -4,734 ps, not
  -1,381 ps, and put in 347 hold buffers, not 53. The round changed 2,444
  cells and 4,590 nets. Its router stopped in its third round, 43 minutes in,
  with ``DRT-1231 Pin u_response.capture_data[134]_reg/SE does not have
  access point``. That is a scan enable pin among the top's capture
  registers, where the new hold buffers had gathered. The derate was taken
  out again, and the flat hold miss that it was meant to cover stays open.
* A fourth start, without the M2 and M3 estimate, was stopped by us in its
  router, to add the derate of the third start.

The run
-------

The fifth start ran to the end on the stage's script as committed with this
record. From its report::

   routed: SS: worst setup slack -43.8 ps, TNS -123.9 ps; worst hold slack 0.8 ps
   routed: FF: worst setup slack 160.2 ps; worst hold slack -20.2 ps, TNS -1381.4 ps
   clock leaf drivers made larger: 1
   after repair_timing: SS: worst setup slack 3.2 ps, TNS 0.0 ps; worst hold slack 12.1 ps
   after repair_timing: FF: worst setup slack 160.2 ps; worst hold slack 8.0 ps
   cells new, resized or moved: 1529; nets routed again: 3034
   routed again: SS: worst setup slack 5.6 ps, TNS 0.0 ps; worst hold slack 12.4 ps, TNS 0.0 ps
   routed again: FF: worst setup slack 160.1 ps, TNS 0.0 ps; worst hold slack 1.5 ps, TNS 0.0 ps
   run time 3069 s

The slew repair put in 139 buffers (123 in slice-route-7's ECO, on the
average estimate) and the hold repair 55 (282). The route of the changed nets
finished clean in six rounds (8,104, 878, 762, 29, 1, 0). So the
route now gains 2.4 ps of setup against the repair's estimate, where it lost
37 ps before, and hold at FF ends at +1.5 ps, not -3.3 ps. The final stage
(2 minutes) and the GDS followed, and the final report gives the same
figures. These are the flow's own extraction; the sign-off run on this
database is slice-signoff-7.

A second round, as a trial
--------------------------

After the sign-off run had started, ``make slice-eco SLICE_ECO_ROUNDS=2`` ran
the second round on this run's first round (51 minutes on a machine shared
with the sign-off run, flat timing and a CI dry run). Its report::

   routed: SS: worst setup slack 5.6 ps; worst hold slack 12.4 ps
   routed: FF: worst setup slack 160.1 ps; worst hold slack 1.5 ps
   clock leaf drivers made larger: 2
   cells new, resized or moved: 90; nets routed again: 180
   routed again: SS: worst setup slack 5.6 ps, TNS 0.0 ps; worst hold slack 12.4 ps, TNS 0.0 ps
   routed again: FF: worst setup slack 160.0 ps, TNS 0.0 ps; worst hold slack 4.5 ps, TNS 0.0 ps

Its route was clean. Its slew repair found 126 violations within its 20%
margin and put in 5 buffers, and its hold repair put in 42 hold buffers. Five pins still read over
0.32 ns at SS in its own extraction, the same five as in sign-off:

* two request inputs whose port nets reach their input or hold buffer at the
  ingress (``req0_wdata[38]`` into ``hold29971``, ``req1_wdata[28]`` into
  ``input26861``);
* three loads of two nets driven by the first round's ``wire`` buffers
  (``wire31227``, ``wire31258``).

The second round gains 3 ps of hold at FF and does not remove these slews. It
also made two clock leaf drivers larger again, and their nets were routed
again. That is the cause of the clock slew miss in slice-signoff-7. The final
stage was not run on it, and no sign-off run was made on it. The default stays
at one round, the database that slice-signoff-7 judged.
