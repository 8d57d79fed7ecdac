bank-signoff-7: VDD drop and the ICG enclosure markers gone, setup and VSS just short
=====================================================================================

``signoff run signoff/l2s_bank.toml -j 6`` on the database of bank-route-8
(commit 4819966), 10 minutes::

   SIGNOFF FAIL l2s_bank (not signed off): 26 passed; failed: slack; open: ir, drc; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.00577 ns (at least 0), acc_sector[0] to wr_hold_reg/D; 2 of 16966 endpoints miss, by 0.006345 ns in all
   OPEN  drc          3 of 4 items passed
           fail rule/V1.S.3: 47 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...
           note: the deck ran on 36 of the die's 140 windows; --seed draws others
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 0.50186 % (at most 0.5), 3.51 mV at clkbuf_4_2_0_clk_core_regs (51.624, 24.84)

============================ ===================== =====================
Figure                       bank-signoff-6        this run
============================ ===================== =====================
Setup at SS                  +11.3 ps              -5.8 ps (2 endpoints)
Hold at FF                   +0.4 ps               +3.7 ps
Drop VDD / VSS               0.501% / 0.594%       below 0.5% / 0.502%
DRC beyond a stock block's   V1.M1.EN.1, 57        V1.S.3, 47
Clock skew                   58.0 ps               60.5 ps
============================ ===================== =====================

The blockages removed every V1.M1.EN.1 marker, and the two-cut stacks took
VDD under the share and VSS from 0.594% to 0.502%, still at the same
fourth-level clock buffer. The deck now finds V1.S.3 (corner-to-corner spacing
of two V1 without M2 end caps) on 47 V1s of ordinary cells (21 on SDFHx1, 11
on INVx1), a class that bank-signoff-6 did not show in its windows; it is not
yet traced. Setup misses by 5.8 ps on two ``acc_sector`` paths into
``wr_hold`` after the slower route, where bank-signoff-6 had +11.3 ps.
Routing, lvs, clocks, electrical, gatesim, coverage, mutants (28 of 30, 20 of
20) and the record pass.

Next, each at its cause: the register tree's upper buffers on strap pairs as
the SRAM clock leaves already are (the VSS point), a routed-database timing
ECO for the two setup endpoints, and a trace of V1.S.3 against the rail
stacks' two-cut vias.
