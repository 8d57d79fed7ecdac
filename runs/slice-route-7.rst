slice-route-7: registered queue counts, pins off the M7 straps, on the signed bank
==================================================================================

``make slice-grt`` and then ``make slice-route``, with
``SLICE_THREADS=8 SLICE_CORES=6-13 SLICE_BANK_VIEWS=true``, from synthesis on
commit 8b2a0ab, in the main checkout. The top was built for the first time on
the views of the signed bank (bank-route-9 with its ECO, the database of
bank-signoff-10 and bank-eco-2). The SRAM has a typical-only view, so every
figure here is an estimate.

Changes against slice-route-6
-----------------------------

* Writeback arbiter (25c476f, Design review row i). slice-route-6 missed
  setup from each bank's ``wbq_count`` through about 200 ps of spine wire
  and 15 cells of grant logic (-102.8 ps extracted). The arbiter now
  registers the counts at the spine centre and subtracts the grants of the
  last two edges. The old and new grant rules were checked by an independent
  review and by the testbench (``wb_rate_one_bank`` 0.53 to 0.47, every run
  passes).
* North and south M7 pins skip every slot within 0.1 um of an M7 strap
  (25c476f). In slice-route-6, 207 pins lay beside a strap, and the global
  router sent some of their nets sideways in the die's top margin and over
  the bank on M6, where the detailed router left its last 32 shorts. The grid
  stage now fails when an M7 pin lies within 0.1 um of an M7 strap. On the
  floorplan of slice-route-6 it stopped with
  ``106 M7 straps, 207 M7 pins within 0.1 um of one``.
* The arbiter's control registers are moved to the spine centre after global
  placement (8b2a0ab). The first placement on 25c476f put the new count
  registers and their compare gates beside the banks, which brought the spine
  wire back into the grant path::

     -41.0  25 u_wb_arbiter.wbq_grant[7]_reg/QN u_wb_arbiter.last_bank[1]_reg/D

  A placement region for those registers made the placer diverge
  (``GPL-0304``, the region's utilization read -0.022%), and placing their
  fan-in cones again in incremental mode diverged too (``GPL-0305``). Moving
  the 65 registers after global placement, and leaving the legalizer and the
  repair to follow, took the arbiter out of the worst paths.
* The arbiter prepares both outcomes of a pop and lets ``wb_ready`` select
  last (8b2a0ab). That path read -34.2 ps at placement. The old and new
  module were proven equivalent by Yosys (``equiv_simple -seq 2`` and
  ``equiv_induct``, 4,342 cells, "Equivalence successfully proven").

The first start of the placement stage on 25c476f failed at its end
(``STA-0341 incomplete command at end of file``), because its script was
edited while it ran. It was started again on 8b2a0ab.

Placement to global route
-------------------------

Synthesis to the end of the global route stage took 33 minutes.

================================= ====================== ======================
Figure (SS unless named)          slice-route-6          this run
================================= ====================== ======================
Placement WNS (ideal clock)       -175.0 ps              -144.3 ps (scan inputs
                                                         into banks 3 and 7)
Clock stage WNS / hold SS / FF    -86.9 / +2.9 / -2.1 ps -40.9 / -0.7 / -3.8 ps
First global route WNS, hold FF   -78.6, -34.4 ps        -13.4, -31.3 ps
After the setup step              -74.9 ps               +3.3 ps, then -22.7 ps
                                                         after the changed
                                                         nets' route
After the hold step, SS / FF hold +0.8 / -1.2 ps         +2.5 / -0.4 ps
Global route overflow             394                    0
================================= ====================== ======================

The worst setup endpoints after the hold step are ``scan_out[14]``
(-22.7 ps, the ``func`` mode's output budget on a scan output) and two
``wb_data`` outputs (-2.5 and -0.9 ps), and TNS is -26.1 ps. No arbiter path
is among them.

Detailed route
--------------

The router finished clean in seven rounds and 80 minutes (01:20:12 elapsed in
the router), with eight threads, against 56 rounds, 128 minutes and 32 shorts
in slice-route-6::

   27,288  5,794  4,485  166  14  8  0

So the pins beside the M7 straps were the cause of slice-route-6's shorts and
of most of its long tail of rounds. The top's aim of two and a half hours of
detailed routing is met.

ECO and final stage
-------------------

``make slice-gds SLICE_ECO_END_ITER=20 -o build/l2s_bank/6_final.gds`` on
the clean route, with eight threads. From the stage's report::

   routed: SS: worst setup slack -43.8 ps, TNS -123.9 ps; worst hold slack 0.8 ps
   routed: FF: worst setup slack 160.2 ps; worst hold slack -20.2 ps, TNS -1381.4 ps
   after repair_timing: SS: worst setup slack 3.2 ps, TNS 0.0 ps; worst hold slack 12.1 ps
   after repair_timing: FF: worst setup slack 160.2 ps; worst hold slack 8.0 ps
   cells new, resized or moved: 1496; nets routed again: 2978
   routed again: SS: worst setup slack -34.0 ps, TNS -649.1 ps; worst hold slack 11.8 ps
   routed again: FF: worst setup slack 161.0 ps; worst hold slack -3.3 ps, TNS -4.2 ps
   run time 2806 s

The route of the changed nets finished clean in eight rounds (11,887, 990,
821, 71, 7, 6, 6, 0), and the stage ended without the exit failure of
slice-eco-2. The route lost 37 ps of setup against the repair's estimate
again, now on the issue registers (``acc_valid[5]_reg/D`` -34.0 ps,
``acc_wdata[1350]_reg/D`` -31.8 ps). The final stage and the GDS ran after
it, and the final report gives the same -34.0 ps and -3.3 ps at FF.

Not done: no sign-off run of the top was made on this database, so its
drop, DRC, lvs and the sign-off timing on it are not measured, and flat
timing was not run. The routed top's picture was not drawn again.
