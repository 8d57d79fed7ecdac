bank-signoff-6: setup passes, drop just above the share, V1 enclosure on clock gates
=====================================================================================

``signoff run signoff/l2s_bank.toml -j 6`` on the database of bank-route-7
(commit 583266e, with the bank testbench of 67c0805 merged), 14 minutes::

   SIGNOFF FAIL l2s_bank (not signed off): 25 passed; failed: slack, record; open: ir, drc; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row l2s_bank:slack: remove the row
   OPEN  drc          3 of 4 items passed
           fail rule/V1.M1.EN.1: 57 of 'Min. enclosure of V1 by M1 on at least two opposite sides : 5nm & 2nm' ...
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 0.50057 % (at most 0.5), 3.5 mV at sram_clock_leaf_0 (14.958, 85.05)
           fail drop/VSS: 0.59414 % (at most 0.5), 4.16 mV at clkbuf_4_2_0_clk_core_regs (51.624, 24.84)
   FAIL  record       38 of 39 items passed
           fail setup_slack_ns: 0.011311, recorded as -0.01576 (within 0.0189)

Setup now passes at every mode and corner (+11.3 ps at SS), so the two fails
are the stale pending row and the record, which held bank-signoff-5's slack.
Hold is +0.4 ps at FF. Routing, lvs, clocks (skew 58.0 ps), electrical,
gatesim, coverage and mutants pass; the mutant check caught 28 of 30 with the
bank's own testbench (mutant 8 among them) and 20 of 20 in control logic.

The drop fell from 0.63%/0.85% to 0.50%/0.59%. The worst points moved from
the channel tops to clock buffers: the SRAM clock leaf of the first channel
(VDD) and a fourth-level buffer of the register tree (VSS). Clock buffers
draw 3.6 of the logic's 7.2 mW in this run's power report, and each sits on
single-cut stacks. Every one of the 57 DRC markers lies on an ICG, at the top
end of its ENA or SE pin, where the router placed V1 on the pin's top track,
1 nm from the M1 pin's end. The technology LEF has no such enclosure rule, and
the stock flow inserts no clock gates, which is why stock blocks show none.

Both went into 4819966: two-cut rail stacks, and an M2 blockage over the top
end of every ICG's ENA and SE pin while the router runs.
