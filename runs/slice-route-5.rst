slice-route-5: the top with scan chains restitched by clock leaf, and hold repair in its own session
=====================================================================================================

``make slice-grt SLICE_THREADS=8 SLICE_CORES=6-13`` in a worktree of commit
7e68cc8 (flow of 583266e and the restitching of 7e68cc8), on early bank views
written by ``flow/abstract.tcl`` from the global-route database of the bank of
376106e (``VIEW_STAGE=5_2_grt``, 275.4 ps mean register insertion at SS,
164.7 ps at FF). Every figure here is an estimate. Synthesis to global route
took about 45 minutes: placement 5, clock tree 6, global route 16.

What changed against slice-route-4:

* setup repair aims 25 ps above zero at placement and in the clock stage
  (583266e), for the loss seen between those stages and extraction;
* after the tree is balanced, chains 32 to 39 are stitched again by clock
  leaf (``flow/scan_restitch.tcl``, 7e68cc8), as the bank's chains already
  were. On the balanced tree this cut the scan inputs that miss hold from 866
  to 96 at SS and from 1,583 to 255 at FF before repair.

==================================== ======================== ======================================
Figure (SS unless named)             slice-route-4            this run
==================================== ======================== ======================================
Placement WNS                        -121.1 ps                -102.6 ps (scan inputs), -65.9 ps (arbiter)
Hold buffers after the clock stage   not recorded             820
Clock tree WNS / hold SS / hold FF   -137.0 / -1.8 / -2.6 ps  -78.7 / -1.5 / -4.7 ps
First global route WNS               -38.0 ps                 -61.7 ps
Hold at first global route, SS / FF  -27.4 / -23.7 ps         -20.3 / -27.6 ps
After hold repair and a second route -110.1 ps                -65.2 ps (TNS -1.9 ns)
Hold after repair, SS / FF           -18.0 / -33.2 ps         -29.1 / -31.7 ps
Overflow after repair                92                       425 (M7 315, M6 91)
==================================== ======================== ======================================

Setup after the repair is 45 ps better than in slice-route-4, because the
hold repair no longer buffers most scan links. Its worst endpoints are the
response merge registers along the spine (48 endpoints), the writeback
arbiter's entry data (28) and the issue registers (``acc_wdata``, 23). The
overflow sits in the north pin band (y = 253 to 255 um), among the request
and response pins of port 1, and not in the spine.

The hold repair in this stage did almost nothing::

   [INFO RSZ-0046] Found 452 endpoints with hold violations.
       final |       0 |       3 |            0 |    +0.0% |   0.009 |   0.000 | acc_wdata[728]_reg/SI
   [INFO RSZ-0032] Inserted 3 hold buffers.

It reported the endpoints met after three buffers, in the session that had
just run the global route. The misses left are interface paths at FF: request
inputs into the ingress registers (about 220 endpoints, whose port buffers
drive a repair buffer and so were not made delay cells) and the bank's
``rd_data`` into the response capture registers (about 180). The worst, from
``req1_wdata[116]`` into ``u_ingress1.entry_wdata[116]_reg``, has 326 ps of
setup slack, so there is room for the delay. Read back from the written
database in a new session, the same ``repair_timing -hold`` inserted 709
buffers and met hold at both corners:

============================================== ============ ============ ============
Hold repair of the global-route database       setup SS     hold SS      hold FF
============================================== ============ ============ ============
as written by the stage                        -65.2 ps     -29.1 ps     -31.7 ps
repaired in a new session                      -65.2 ps     +0.9 ps      0.0 ps
then routed again from scratch                 -88.2 ps     -5.9 ps      -20.7 ps
then only the 1,412 changed nets routed again  -65.2 ps     +0.9 ps      -10.4 ps
============================================== ============ ============ ============

So the stage became two sessions (f7a9ad3). The first route also left 152
pins over the slew limit (up to 0.66 ns, mostly scan links and weak drivers of
long spine nets), and a slew and setup repair in the same fresh session took
setup from -65.2 to -43.4 ps, after which the hold repair again inserted only
4 buffers. Each repair therefore runs as the first of its own session
(19afd90), tested on the same database with one thread:

================================================= ============ ============ ============
Step of ``flow/slice_grt_repair.tcl``             setup SS     hold SS      hold FF
================================================= ============ ============ ============
first route                                       -65.2 ps     -29.1 ps     -31.7 ps
``REPAIR_STEP=setup``, changed nets routed again  -44.1 ps     -29.1 ps     -31.7 ps
``REPAIR_STEP=hold``, changed nets routed again   -44.1 ps     +0.9 ps      -10.4 ps
================================================= ============ ============ ============

The setup step took 5.5 minutes and the hold step 1.7. The stage has not yet
run through make with them.

Detailed route
--------------

``make slice-route SLICE_ROUTE_END_ITER=3`` on the global route above (eight
threads, cores 6 to 13), so four rounds and a database within the session::

   round 0   27,002 markers   25 minutes
   round 1    4,102 markers   31 minutes
   round 2      164 markers   15 minutes
   round 3                     9 minutes
   [INFO DRT-0267] cpu time = 09:52:24, elapsed time = 01:19:39, memory = 17445.98 (MB), peak = 21336.14 (MB)

The report after the last round holds 164 markers: 58 end-of-line keep-outs,
47 shorts, 18 to recheck, 17 metal spacing, 15 end-of-line spacing and 9 cut
markers. slice-route-2 had 3,299 after three rounds of 40 minutes each, so the
markers now fall by an order of magnitude a round, and the route was started
again without a round limit. The capped route was finished by hand in a
separate folder (``flow/slice_final.tcl`` and ``scripts/stream_gds.py``, as
the make targets run them) for a first look at its timing and drop: setup
-110.3 ps at SS and hold -30.6 ps (SS) and -33.9 ps (FF), extracted, on the
early bank views.

The route without a round limit
-------------------------------

``make slice-route`` with ``SLICE_ROUTE_END_ITER`` empty, on the same global
route, eight threads. The first rounds went otherwise than in the capped run
(the router's schedule depends on the last round), and it stopped after 53
rounds and 100 minutes (01:39:31 elapsed in the router)::

   27,002  5,564  4,102  164  54  46  46  19  19  19  19  16 ... 14

All 14 markers left are shorts on M6, where request data nets
(``req0_wdata[71]``, ``req1_wdata[50]``, ``req1_wdata[70]`` and others) run
over the north banks next to the channel between banks 1 and 2, across the
bank's M6 supply straps, which are the bank's pins there::

   srcs: net:req1_wdata[50] inst:u_bank2
   bbox = (292.6800, 232.8960) - (293.6110, 232.9280) on Layer M6
   srcs: net:req1_wdata[50] net:VDD

The top keeps obstructions on M1 to M5 over each bank, but M6 is left to the
router between the bank's straps, and in these 14 places it found no way out.
An M6 blockage over each bank outline, leaving the top's buses to M7 there,
is the next step. The final stage and sign-off checks of this route are in
slice-signoff-5.
