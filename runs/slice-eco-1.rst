slice-eco-1: timing ECO on the routed top, stopped in its detailed route
=======================================================================

``flow/slice_eco.tcl`` (new, on the working tree of 16de529) on the routed
top of slice-route-2, ten threads, run by hand with ``ROUTE_END_ITER=2``. The stage reads the route's extracted
parasitics (the same SPEF as the final stage, so it starts from
slice-route-2's -214.5 ps), repairs slew, setup and hold, legalizes only the
new and resized cells, removes the wires of every net whose pins changed or
whose cells moved, and routes those nets again.

The repairs took 20 minutes. The long spine nets that the global route stage
had left with weak drivers are gone after ``repair_design``, and setup
repair closes most of the rest with Vt swaps. The figures after the repairs
use placement estimates for the changed nets and extracted values for the
others, so they are estimates until the nets are routed::

   [INFO RSZ-0034] Found 650 slew violations.
   [INFO RSZ-0038] Inserted 416 buffers in 520 nets.
   after repair_design: SS: worst setup slack -134.9 ps, TNS -80917.7 ps
   [INFO RSZ-0051] Resized 773 instances: 95 up, 0 up match, 0 down, 678 VT
       final |      24 |     773 |       35 |      2 |    46 |    +0.0% |   -8.748 |   -41794.7 |       -8.7 |      3 | u_wb_arbiter.last_bank\[1\]_reg/D
   [INFO RSZ-0046] Found 2997 endpoints with hold violations.
       final |       0 |     166 |            0 |    +0.2% |   4.313 |   0.000 | u_bank1/acc_sector[1]

The database after legalization holds 3,662 new cells (3,209 of them hold
buffers, although the tool's message counts 166), 838 resized cells and 24
fewer buffers. A trial with a hold margin of 15 ps instead of the flow's
8 ps needed 6,974 hold buffers for 6,091 endpoints, so the stage keeps 8.

The first trial kept the global router's incremental mode open during the
repairs, and ``repair_timing`` stopped at once::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The stage now opens that mode only after the repairs and legalization, and
marks each changed net by connecting one of its pins again. The incremental
global route then passed, and the database before detailed routing was
written (``5_3_eco_placed.odb``).

The detailed route did not finish. The first attempt ended after about 65
minutes with no message in its log (which was still buffered) and no kernel
record of a kill. A second attempt from ``5_3_eco_placed.odb`` was stopped by
the kernel for want of memory after four minutes, when the top's whole
sign-off run (slice-signoff-3) grew past 44 GB beside it. A third attempt
from the same database, on twelve threads with its log line-buffered, was
slow from its start. Track assignment took every net's guides (443,453
wire pieces, the whole design), and the first round counted far more
violations than the first route did at the same point::

   slice-route-2, round 0:   Completing 40% with 9176 violations.
   this ECO, round 0:        Completing 40% with 1781609 violations.

A fourth attempt, by hand from the same database, cleared the guides of the 47,135 nets that still had their
wires, so that only the 9,311 changed or new nets had guides. Track assignment
then took 59,945 pieces instead of 443,453, but the first round counted the
same violations at 20% as the third attempt (670,963 against 670,352). So
the violations come from the wires already in the database, not from routing
every net again. They may be the kept wires against the new and resized
cells, or the router's view of wires whose guides are gone; we have not found
which. Both attempts were stopped before the end of the session. The next
step is to read the router's markers after a first round (``-output_drc``)
and see which nets and layers they name, and failing that to remove every
wire and route the whole top again from the guides (about 2.2 hours for three
rounds, as slice-route-2).

So no routed figure of the ECO exists yet, and the final stage still reads
the route of slice-route-2. ``make slice-eco``
builds the stage alone; it joins the chain once it has finished a run.

==================== ================= =================================
Figure               slice-route-2     after the ECO's repairs (estimate)
==================== ================= =================================
Setup at SS          -214.5 ps         -8.7 ps, 3 endpoints
Setup TNS at SS      -141,099 ps       -8.7 ps
Hold at FF           -29.7 ps          +4.3 ps
Slew violations      650 (flow)        0 after repair_design
New cells            0                 3,662 (3,209 hold buffers)
==================== ================= =================================
