slice-route-6: the top with M6 closed over the banks, and the global route repair in two sessions
==================================================================================================

``make slice-route SLICE_THREADS=8 SLICE_CORES=6-13 SLICE_BANK_VIEWS=true``
from synthesis on commit a556492, in the main checkout, on the views of
bank-route-8 (written from that bank's final database, one session a corner:
275.3, 205.4 and 165.5 ps mean register insertion at SS, TT and FF). Every
figure here rests on those views and on the SRAM's typical-only view, so it is
an estimate.

What changed against slice-route-5:

* M6 is blocked over each bank outside its signal pin band, after the power
  grid is built (a556492). The 14 markers that slice-route-5's route left were
  M6 shorts of request and response data nets with the bank's supply straps
  over banks 1 and 2.
* The global route stage now runs as three sessions (19afd90): the route, a
  slew and setup repair, and a hold repair, each legalizing only new and
  resized cells and routing only the changed nets again. This is its first run
  through make.

Synthesis to the end of the global route stage took 23 minutes.

================================= ====================== ===============================================
Figure (SS unless named)          slice-route-5          this run
================================= ====================== ===============================================
Placement WNS (ideal clock)       -102.6 ps              -175.0 ps (``starve_limit`` into banks 3 and 7)
Clock stage WNS / hold SS / FF    -78.7 / -1.5 / -4.7 ps -86.9 / +2.9 / -2.1 ps
Hold buffers in the clock stage   820                    970
First global route WNS, hold FF   -61.7, -27.6 ps        -78.6, -34.4 ps
After the setup step              -44.1 ps (test)        -74.9 ps (TNS -363 ps)
After the hold step, SS / FF hold +0.9 / -10.4 ps (test) +0.8 / -1.2 ps
Overflow after repair             425                    394 (M6 172, M7 157, M4 36, M2 29)
================================= ====================== ===============================================

The setup step took 162 s (469 cells new, resized or moved, 1,010 nets routed
again) and the hold step 78 s (760 and 1,515). The hold step met hold at both
corners, and the changed nets' route left -1.2 ps at FF, so the hold repair
in a session of its own works as the test in slice-route-5 showed.

The worst setup paths after the repair are all in the writeback arbiter, from
the banks' ``wbq_count`` into ``u_wb_arbiter.last_bank``, ``valid_q``,
``outstanding`` and ``wbq_grant`` (about 10 endpoints)::

   u_bank3/wbq_count[2] (l2s_bank)        534.6   909.7 ^
   wire27929..wire27926 (BUFx12f, 4)     198.5  1208.6 v
   ... 15 cells of the arbiter's grant logic
   u_wb_arbiter.last_bank[1]_reg/D                1554.6 ^
   slack (VIOLATED)                               -74.9

The bank's own arc from its clock pin to ``wbq_count`` is 534.6 ps, the wire
from bank 3 to the spine centre takes about 200 ps through four repeaters,
and the grant logic another 330 ps. Sizing does not close 75 ps here. The
choices are a register for the queue counts at the spine centre, which adds a
cycle to the grant loop and so is a change to the architecture that needs its
review, or a shorter bank arc.

Detailed route
--------------

The router ran to its end, 56 rounds and 128 minutes (02:08:09 elapsed in the
router), with eight threads::

   29,065  5,752  4,188  206  92  84  83  83  74 ... 49 ... 38 ... 34 ... 32

All 32 markers left are M6 shorts on seven nets (``rsp1_rdata[54]``,
``rsp1_rdata[66]``, ``req1_wdata[67]``, ``rsp0_rdata[56]``, ``[60]``,
``[71]``, ``req0_wdata[68]``), over banks 1 and 2 beside their channel (x 277
to 297 um, y 222 to 248 um), against the new M6 blockage and the bank's
straps::

   srcs: obstruction: ... net:rsp1_rdata[54]
   bbox = (292.7250, 247.2960) - (293.6110, 247.3280) on Layer M6
   srcs: net:VSS net:rsp1_rdata[66]
   bbox = (297.5250, 226.9440) - (300.1390, 226.9760) on Layer M6

So the blockage moved the problem and did not remove it. The seven nets'
pins are not beside the channel: ``pin_order.txt`` puts ``rsp0_rdata[56]``,
``[60]``, ``[71]`` and ``req0_wdata[68]`` at x = 247.9 to 252.5 um and
``rsp1_rdata[54]``, ``[66]`` and ``req1_wdata[67]`` at x = 320.8 to 326.5
um. Their wires come down on M7 and then step 25 to 40 um sideways over the
bank towards the channel, where the top has no horizontal layer left (M6 is
the bank's, M8 is for power). The global route's overflow sat at the same
place (343 horizontal entries at x 275 to 297 um, y 240 to 255 um, capacity 0
on M6 there), so the global router already sent them that way. Their port
buffers sit right below their pins, at the spine's top edge (read from the
global route's database)::

   rsp0_rdata[56]: output27219/Y@252.2,160.4
   req0_wdata[68]: input26604/A@249.9,160.1
   rsp1_rdata[54]: output27482/Y@321.2,160.4
   req1_wdata[67]: hold29783/A@325.5,159.6

So each net only has to come straight down on M7 and drop into the spine
below the bank's edge (y = 166.3 um), where every port net of the two ports
drops within a few microns of one another. These seven found no room for
their via stacks there and went sideways over the bank to the channel, where
M1 to M6 are open. The next change is to spread the port buffers and
registers over more of the spine's height below the pins, or to give the drop
band more room, and to judge it at global route by the overflow at the
spine's top edge.

Extracted in the ECO stage's first session (``flow/extract.tcl``), the route
reads -207.7 ps setup at SS (TNS -1,373 ps) and -39.9 ps hold at FF (TNS
-2,585 ps), against -74.9 and -1.2 ps at the global route. So the detailed
route lost 133 ps of setup and 39 ps of hold at FF. The ECO's repair_design
alone took setup back to -101.3 ps, which points at slews on the rerouted
long nets. The ECO and final stages of this route are in slice-eco-2.
