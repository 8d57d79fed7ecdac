slice-signoff-6: the top's checks on slice-route-7, and flat timing on it
=========================================================================

Three ``signoff run signoff/l2s_slice.toml`` runs on main at 401f046, each
into its own ``--out``, on the final database and GDS of slice-route-7 (its
first ECO, before slice-eco-3) with the signed bank's views and GDS:

* every group but the function checks, drc and clocks, ``-j 8``
  (26 minutes);
* ``--only clocks -j 2`` beside it (21 minutes);
* ``--only drc -j 4`` (64 minutes).

Then ``make flat-netlists FLAT_STAGE=6_final`` and ``make flat-timing`` with
the top's netlist without fill from its final database and the flow's own
SPEF of the top, and the bank's netlist and SPEF from its whole sign-off run
(bank-signoff-10). Figures on SRAM paths rest on the macro's typical-only view
and are estimates.

Results
-------

::

   PASS  size, structure, equiv, crossings, grid, rtl, placement, power, macros,
         parasitics, corners, ir, exceptions, constrained, sdc
   FAIL  lvs          7 of 8 items passed, 413 s
           fail pending/*: nothing fails under the pending row l2s_slice:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 1745 s
           fail pending/*: nothing fails under the pending row l2s_slice:routing: remove the row
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.033962 ns, u_ingress0.entry_bank[3]_reg/QN to acc_valid[5]_reg/D; 38 of 20571 endpoints miss
           fail hold/func/FF: -0.005067 ns, req0_be[22] to u_ingress0.entry_be[54]_reg/D; 6 of 20568 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 88 pins over; worst hold31832/A 0.5009 ns (at most 0.32)
   FAIL  levels       fail l2s_bank: build/signoff/l2s_bank/report.json says PASS, but changed since: rtl/l2s_wb_arbiter.sv
   ERROR goals        this run measured no figure bench_sustained_gbps (the bench was not in the run)
   OPEN  clocks       14 of 16 items passed, 1281 s
           fail slew/func/TT: 67.72 ps (at most 60), u_registers.u_core.ack_error_q[0]_reg/CLK; 2 of 8881 pins over
   FAIL  drc          3 of 4 items passed, 3810 s
           fail pending/*: nothing fails under the pending row l2s_slice:drc: remove the row
           note: the deck ran on 302 of the die's 1508 windows
           note: 255654 markers lie in 14 rules that stock blocks break too, and are not judged

So lvs, the routing check and the deck pass on the top for the first time: no
open, no short and no judged DRC marker in the sampled windows. The static
drop reads 2.135% (``ir_drop_pct``, against 2.5%). The clocks check finished
alone in 21 minutes. Its port skew passes at every corner (40.2 ps at SS
against 47.2 ps), and only one leaf misses the clock slew at TT. That leaf
(``clkbuf_leaf_20_clk_core_regs``, a BUFx8) runs 135 um on M6 to four
registers, at 88 ps at SS and 68 ps at TT. The levels check fails because the
bank's sign-off run predates the arbiter's RTL change, and goals because the
run left out the bench.

Causes of the timing and slew misses
------------------------------------

The setup miss and most slew misses come from the ECO's own new nets. They
were estimated from placement and not judged again after their route:

* ``repair_design`` split the 134-load enable net of bank 5's issue
  registers. Its new BUFx16f (``load_slew31194``) drives 110 AO32 loads over
  159 um of wire, 106 um of it on M2 and M3. Routed, that net reads 85 to
  123 ps of wire delay and 0.38 ns of slew at SS, where the route before the
  ECO read 63 ps. Most of the 38 setup misses are bank 5's ``acc_wdata``
  registers behind that net.
* Hold buffers on 15 request inputs sit 97 um from their port, beside the
  ingress registers. The ports' nets, which ran straight down on M7 before,
  were routed again on M2 to M5, up to 235 um for a 97 um span (122 um of it
  on M3). That gives slews of up to 0.50 ns at SS (``hold31832/A``).

A probe on both databases gave the path through ``acc_valid[5]_reg``: +39.1 ps
on the route before the ECO, -34.0 ps after it. It is the same path, with
73 ps more on the split net.

Flat timing
-----------

::

   func   SS  setup -34.0 ps (TNS -913.3 ps)   hold +10.3 ps
   func   FF  setup +152.0 ps                  hold -4.5 ps (TNS -191.4 ps), u_bank3/rd_data[184]_reg to u_response.capture_data[952]_reg
   shift  SS  setup +173.5 ps                  hold +10.3 ps
   shift  FF  setup +345.5 ps                  hold -4.5 ps

The hold miss between the levels is now 4.5 ps at FF, from 41.5 ps on the
older routes (final-checks-2). It lies on paths from a bank's response
register straight into the top's capture register. The top's sign-off timing,
on the bank's FF view, gives the same path +6.9 ps, so the views give these
paths 11.4 ps more than flat timing. slice-eco-3 repairs with that margin.

Not done: the function checks and the record check were not in these runs,
and the shift mode's clocks were checked in the same run as ``func``.
