bank-signoff-11: the bank signed off again on main's RTL
========================================================

``signoff run signoff/l2s_bank.toml -j 3`` into ``build/signoff/l2s_bank`` on
the working tree of f3245a8 (main at 401f046 with the run table's new bank
figures), on the same bank
build as bank-signoff-10: the route of bank-route-9 and its ECO. The top's
levels check had failed in slice-signoff-6, because bank-signoff-10 came
before the writeback arbiter's RTL change (``rtl/l2s_wb_arbiter.sv``, a top
module that the bank's run also reads).

The first try failed only the record check. The arbiter change moved two bench
figures, as its commit had said: ``bench_split_stream_cycles_for_40`` from 76
to 85 and ``bench_wb_rate_one_bank`` from 0.53 to 0.47. The bank's rows of
``runs/signoff.csv`` were written again from that run's ``report.json``, and
the second run gives::

   SIGNOFF PASS l2s_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +13.2 ps, hold +7.2 ps, static drop 0.387%, power 70.5 mW and
utilization 61.7%, as in bank-signoff-10. Figures on SRAM paths rest on the
macro's typical-only view and are estimates.
