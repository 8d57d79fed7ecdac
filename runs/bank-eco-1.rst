bank-eco-1: a timing ECO on the routed bank, and why its router fought the kept wires
=====================================================================================

The bank's setup loss between global route and sign-off (-5.8 ps in
bank-signoff-7) is to be mended on the routed database, so we wrote the stage
``flow/eco.tcl`` (``make bank-eco``, 1173970): read the route, take the
extracted parasitics, repair setup and hold with a margin, legalize only new
and resized cells, remove the wires of the changed nets and route them again
on incremental guides. It was first run by hand on a copy of bank-route-8's
``5_3_route.odb``, on one core.

Repair
------

Two crashes came first. With the buffer moves allowed, ``repair_timing
-setup`` stopped in its first pass::

   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
    7# rsz::UnbufferMove::doMove(sta::Path const*, float)

and with buffering, buffer removal and cloning skipped, on the first pin
swap::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# odb::dbITerm::disconnect()
    4# rsz::SwapPinsMove::swapPins(...)

The resizer reports each net it changes to the global router, which a routed
database read into a new session has not set up. With ``global_route
-start_incremental`` before the repair, the repair ran through. Setup is
mended by sizing and pin swaps alone, so that few nets change.

================================ ============= =============
bank-route-8's route             SS setup      FF hold
================================ ============= =============
as routed (flow's extraction)    +2.4 ps       +3.7 ps
after the repair                 +15.4 ps      +8.1 ps
================================ ============= =============

One cell was resized and 48 hold buffers were added, and 101 nets were to be
routed again.

The router against the kept wires
---------------------------------

On one core, pin access took 12.5 minutes, and the router's first round then
went::

       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 565545 violations.

We stopped it there. The same stage on the new route of bank-route-9 (six
threads) counted 570,106 at 30% and 1,236,910 at 80% of its first round. The
top's ECO in slice-eco-1 had shown the same (670,963 at 20%, with or without
the guides of the unchanged nets), so the cause lay in what the ECO session
did to the kept wires, not in the changed nets. Both sessions ran
``extract_parasitics`` before the route, and the bank's final stage already
writes its database and DEF before extraction because extraction drops the
router's patches. Without its patches, every kept wire that needed one breaks
a rule again.

The fix (948fc46) extracts in a session of its own (``flow/extract.tcl``),
whose SPEF the ECO reads. The first round of the bank's ECO on bank-route-9
then ended at 982 violations, most of them M1 spacing (671) and M2 spacing
(177); its later rounds are in bank-route-9.

Not done here: the ECO on bank-route-8's database was not routed to the end,
so its timing after the route was not measured.
