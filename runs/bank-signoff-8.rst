bank-signoff-8: the bank of bank-route-9, whole run
===================================================

``signoff run signoff/l2s_bank.toml -j 6`` in the worktree of bank-route-9
(the flow of 948fc46, the route itself standing in for the ECO's database, as
that record says), on cores 0 to 5. It took 11 minutes::

   SIGNOFF FAIL l2s_bank (not signed off): 25 passed; failed: ir, drc, record; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults

The three failures are of the bookkeeping kind. ``ir`` and ``drc`` failed only
because nothing failed under their pending rows any more::

   fail pending/*: nothing fails under the pending row l2s_bank:drc: remove the row
   fail pending/*: nothing fails under the pending row l2s_bank:ir: remove the row

and ``record`` because setup moved by more than 2% of the period from the
recorded -5.8 ps. Both rows were removed and the slack figures recorded again
(12f8009, b4f72c7, the latter by ``signoff run ... --only slack --record``).

========================== ======================== ========================
Check                      bank-signoff-7           this run
========================== ======================== ========================
setup, func SS             -5.8 ps (2 endpoints)    +13.4 ps (``acc_sector[1]`` to ``wr_hold``)
hold, func and shift FF    +3.7 ps                  -2.2 ps, 1 endpoint (``dirty[52]`` to ``walker.pending[225]/SI``)
static drop VDD / VSS      within 0.5% / 0.502%     0.387% / 0.372%, both at ``clkbuf_4_11_0_clk_core_regs``
DRC (judged rules)         V1.S.3, 47 markers       0 markers in 36 of 140 windows
routing, lvs               pass                     pass
electrical, clocks         pass                     pass
power (sustained workload) 70.5 mW                  70.5 mW
========================== ======================== ========================

Spreading the ungated tree buffers over the strap pairs took a quarter of the
drop away, and the worst point is still a register tree buffer, now at
2.7 mV. The V1 blockages removed V1.S.3 from the sampled windows, and the
deck found no judged marker in them (21,119 markers lie in the 12 rules that
stock blocks also break).

The one miss left is hold at FF on a scan link, by 2.2 ps in both modes,
which the flow's own extraction gave as well (-2.2 ps). The ECO stage that
should mend it is the open item of bank-route-9.

Not kept: the run's folder was emptied afterwards by the ``--only slack
--record`` run, which was started without its own ``--out``, so this record
takes its figures from the run's log. Before the top reads this bank, a whole
run has to stand in the bank's default folder again.
