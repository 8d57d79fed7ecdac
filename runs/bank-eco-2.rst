bank-eco-2: the bank's ECO stage again on the flow of 4753062
==============================================================

``make bank-views BANK_CORES=0-5 BANK_THREADS=6`` in a second checkout at
4753062, whose build folder held the stages of bank-route-9. Commit 2744897
had moved the loop that takes the tree's non-default rules off the clock nets
into a procedure (``clear_tree_rules`` in ``flow/eco_procs.tcl``), which
changed the ECO stage's stamp, so make ran the ECO again and nothing before
it.

The ECO took 664 s with six threads, and its database is the same file, byte
for byte, as the one of bank-route-9 that bank-signoff-10 signed off
(59,030,118 bytes, ``cmp`` finds no difference)::

   SS setup WNS 21.7 ps, TNS 0.0 ps; hold WNS 21.6 ps, TNS 0.0 ps
   FF setup WNS 215.3 ps, TNS 0.0 ps; hold WNS 7.2 ps, TNS 0.0 ps
   standard cells 34580 (taps and fillers left out), hold buffers 991, clock buffers 1480, fillers 0

Because the final stage is stamped on the content of the ECO's database, it
did not run again, and the bank's views stayed as they were. The stamp of
this run was copied, with the database, into the main checkout's build
folder, so that make there does not repeat the ECO.
