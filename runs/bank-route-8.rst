bank-route-8: two-cut rail stacks and M2 blockages over the clock gates' pin ends
=================================================================================

``make bank-gds bank-views`` (six threads on cores 0 to 5) on commit 4819966,
against bank-route-7 (583266e). Two changes, from bank-signoff-6:

* the rail stacks under the M5 straps have two cuts a level
  (``add_pdn_connect -max_rows 1 -max_columns 2``), since the drop left sat
  at clock buffers on single-cut stacks;
* while the router runs, an M2 blockage covers the top end of every ICG's
  ENA and SE pin (532 blockages), since each of the 57 V1.M1.EN.1 markers was
  a V1 on that pin's top track, 1 nm from the M1 pin's end. The blockages are
  removed before the database is written.

Synthesis, placement and the clock stage are unchanged (+25.8 ps at
placement, +20.5 ps after the tree); the grid change reaches the route only.

========================= ============== ==============
Figure                    bank-route-7   this run
========================= ============== ==============
Setup at global route     +26.8 ps       +27.5 ps
Hold at global route, FF  +7.3 ps        +6.6 ps
Hold buffers              951            927
Router rounds             8              12
Markers by round          12,460 / 1,773 / 1,240 / 49 / 3 / 1 / 1 / 0   12,527 / 2,316 / 1,906 / 101 / 16 / 9 / 8 / 8 / 1 / 1 / 1 / 0
Detailed route            85 min         108 min
Final SS setup            +15.6 ps       +2.4 ps
Final FF hold             +0.4 ps        +3.7 ps
Utilization, routed       61.5%          61.5%
========================= ============== ==============

The route is clean again, but the two-cut stacks made it slower to converge
(four more rounds, 23 minutes more), and the longer detours cost the
``acc_sector`` paths 13 ps. The whole flow, synthesis to views, took
116 minutes. The sign-off run of this database is bank-signoff-7.
