slice-signoff-7: the top's first whole sign-off run
===================================================

``signoff run signoff/l2s_slice.toml -j 10`` into ``build/signoff/l2s_slice``
on the working tree of 0fe2426, on the final database and GDS of slice-eco-3
(slice-route-7's route and the new ECO), with the bank's views and GDS of
bank-route-9 and the bank's whole run bank-signoff-11 beside it. The run took
40 minutes. The scripts that the command does not cover ran on the same
build. Figures on SRAM paths rest on the macro's typical-only view and are
estimates.

Verdict
-------

::

   SIGNOFF FAIL l2s_slice (not signed off): 26 passed; failed: slack, clocks, electrical, record;
   not applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, structure, coverage, bench, equiv, design, placement,
crossings, gatesim, rtl, mutants (survivor 96 only, a clock gate's enable),
lvs, power, grid, parasitics, corners, macros, exceptions, constrained, sdc,
ir (2.20%), routing, drc (no judged marker in 302 sampled windows), levels
and goals.

Failed::

   slack       hold/func/FF: -0.000889 ns, req1_wdata[226] to u_ingress1.entry_wdata[482]_reg/D; 2 of 20568 endpoints miss
   electrical  slew/func/SS: 5 pins over; worst hold29971/A 0.3488 ns (at most 0.32), _32687_/A2 0.3472 ns
               slew/func/TT and FF: 3 pins over; worst _32687_/A2 0.3404 ns
   clocks      slew/func/TT: 106.68 ps (at most 60), u_registers.u_core.ack_error_q[0]_reg/CLK; 4 of 8881 pins over
   record      runs/signoff.csv has no row for l2s_slice: run once with --record, and commit it

Setup is met at every corner and mode: +2.3 ps at SS in ``func`` (+5.6 ps in
the flow's own extraction), +118.6 ps at TT and +162.8 ps at FF. Hold is
+12.4 ps at SS, +7.2 ps at TT and -0.9 ps at FF on two request inputs.

The clock slew miss grew from 67.7 ps (slice-signoff-6) to 106.7 ps. The ECO
made the leaf's driver larger (BUFx8 to BUFx12f), as intended, but it also
routed the leaf's net again like every changed net. The new route ran 49.5 um
on M2 and 54.6 um on M5, where the old one had 134.8 um on M6. A larger
driver is not enough if the ECO routes the net again. The net should keep its
wires, or its route should be held to the clock layers.

Scripts on the same build
-------------------------

* ``make scan-shift`` (netlists copied out of the build, as the README
  describes): ``SCAN SHIFT PASS: 4 bank chains and 40 slice chains shift at
  their lengths`` (1,582 shift cycles at the top).
* ``make reset-sim``: ``RESET SIM PASS: bank and slice control outputs known
  after reset, handshakes low during it``.
* ``make clock-reports`` (its two steps) and ``make bench``, then
  ``make targets``: ``TARGETS PASS: 14 passed, 0 failed, 4 reported only``.
  The bank's registers are 22.4 ps ahead of the top's mean at SS and 10.9 ps
  at FF, against 30 ps (47.1 ps in final-checks-1). Utilization, SLVT share,
  outlines, channels, orientation, routing layers and read latency pass.
* The top's hand-off views (LEF, Liberty at SS, TT and FF, netlists with and
  without physical cells, SPEF, ``func`` and ``shift`` SDC) were written by
  the commands of ``make slice-views`` on the same database, 5 minutes on two
  threads.
* ``make flat-timing`` on the netlists and SPEF of slice-signoff-7 and
  bank-signoff-11 (25 minutes on a busy machine)::

     func   SS  setup -28.4 ps (TNS -287.5 ps)  acc_sector[61]_reg/QN -> u_bank7/walker.wait_count[3]_reg/D
     func   FF  hold  -5.7 ps (TNS -329.8 ps)   u_bank3/rd_data[184]_reg/QN -> u_response.capture_data[952]_reg/D
     shift  SS  setup +173.5 ps, hold +8.7 ps;  shift FF hold -5.7 ps (the same path)

  The top's own setup paths now pass. The worst setup path across the levels
  runs from a top issue register into the bank's walker, on the access
  registers' path to the walker's wait count that was the bank's worst in its
  first routes. The hold miss is the one of
  slice-signoff-6, 1.2 ps worse.
