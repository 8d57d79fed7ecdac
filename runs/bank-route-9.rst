bank-route-9: clock tree buffers on strap pairs, and V1 kept clear of the rail stacks
=====================================================================================

``make bank-route`` in a worktree of commit b35fd5f (six threads on cores 0 to
5), from the placement of bank-route-8, whose stamps held. Two changes against
bank-route-8:

* The clock stage places every buffer of the ungated trees above their leaves,
  and the delay buffers ahead of them, across a VDD and VSS strap pair on M5,
  with no other tree buffer on the same pair within 5 um (e6a64cf, b35fd5f).
  bank-signoff-7's worst VSS point (0.502%) lay under two abutting BUFx12 of
  the register tree (``clkbuf_4_2_0`` and ``clkbuf_4_3_0``), the next under
  two more (``clkbuf_2_2_0`` and ``clkbuf_2_3_0``). 85 buffers were moved and
  none was left in place.
* During detailed routing, a V1 blockage 30 nm around the cuts of each rail
  stack (8,552 blockages, removed before the database is written). Every one
  of bank-signoff-7's 47 V1.S.3 markers was a pin via of an ordinary cell
  3 nm across and 27 nm up from the outer cut of a two-cut rail stack, which
  the technology LEF's 18 nm cut spacing allows and the deck's 30 nm corner
  spacing does not. We read this from the GDS at five of the marker places::

     V1 (65.613,28.071;65.631,28.089)  via1_2_120_18_1_2_36_36   rail stack, outer cut
     V1 (65.592,28.116;65.610,28.134)  VIA12                     pin via of SDFHx1

The first run of the clock stage stopped with ``no free strap pair``, because
the tree builder leaves its buffers off the row grid until legalization. The
buffers are now snapped to a row first (b35fd5f).

============================== ================ ================
Figure                         bank-route-8     this run
============================== ================ ================
Mean register insertion, SS    275.3 ps         278.6 ps (views)
Clock stage WNS / FF hold      not recorded     +18.7 / +7.8 ps
Global route WNS / FF hold     not recorded     +31.7 / +3.7 ps
Overflow                       0                0
Router rounds                  12,527 2,316     14,113 3,641 3,412 172
                               1,906 101 16 9   25 8 7 7 1 1 1 0
                               8 8 1 1 1 0
Detailed route                 108 min, clean   115 min, clean
Final SS setup / FF hold       +2.4 / +3.7 ps   +21.6 / -2.2 ps
Hold buffers                   927              951
Utilization (routed)           61.5%            61.5%
============================== ================ ================

The blockages cost the router: after three rounds it still had 970 V1 shorts
and 294 V1 cut spacing markers against them, where bank-route-8 had 1,906
markers of every kind. They were gone by the sixth round, and the route ended
clean after twelve. Setup after the route is 19 ps better than in
bank-route-8, and hold at FF is 6 ps worse.

The ECO stage (``make bank-eco``) on this route was stopped after its
router's third round the first time, because two of its classes did not move:
it met hold at FF (+8.1 ps before the route, 40 new or moved cells, 80 nets),
but its router counted 982, then 853 violations, 671 of them M1 spacing in
both rounds, with 18 minutes a round. The route alone was finished and signed
meanwhile (bank-signoff-8). A probe of the same stage, stopped after its first
round (``-droute_end_iter 0``) so that the router wrote its report, showed
what those markers were::

   violation type: Metal Spacing
     srcs: net:VDD net:clknet_0__28994_
     bbox = (2.4120, 17.0190) - (2.4300, 17.0440) on Layer M1

The 671 M1 markers and most of the 177 M2 ones lay on the pins of 430 gated
clock nets, which carry the tree's double-spacing rules (541 nets have one).
The route had routed them under those rules and left no marker, but read back
into a new session the router judged their pin shapes against them. The ECO
now takes the rules off every net before its route (the wires are kept), and
the stage then ran clean:

================================ ============= =============
ECO stage on this route          SS setup      FF hold
================================ ============= =============
as routed (flow's extraction)    +21.6 ps      -2.2 ps
after the repair                 +21.6 ps      +8.1 ps
after the changed nets' route    +21.7 ps      +7.2 ps
================================ ============= =============

Its router's first round found 0 violations, and the stage took 811 s in all
(extraction, repair, pin access and one round). ``make bank-gds bank-views``
then finished the bank from the ECO's database in 17 minutes. Its sign-off run
is bank-signoff-9.
