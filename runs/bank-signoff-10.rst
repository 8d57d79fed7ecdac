bank-signoff-10: the bank signs off
===================================

``signoff run signoff/l2s_bank.toml -j 6`` in the worktree of bank-route-9 on
commit b8b6712 (no pending row of the bank left), on the same build as
bank-signoff-9: the flow of d448abe, which is the clock stage of b35fd5f, the
route of bank-route-9 and the ECO with the tree rules off. 11 minutes::

   SIGNOFF PASS l2s_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================= ===================================================================
Item                      Figure
========================= ===================================================================
setup, func SS            +13.2 ps, ``acc_sector[1]`` to ``wr_hold_reg/D``
hold, FF (func and shift) +7.2 ps, ``data.lookup_wdata[200]`` into an SRAM input register
hold, func SS / TT        +21.6 / +12.6 ps
static drop VDD / VSS     0.387% / 0.372% (0.5% share), at ``clkbuf_4_11_0_clk_core_regs``
DRC                       258 rules, no judged marker in the 36 sampled windows of 140
routing, lvs              0 opens and 0 shorts in both
cells                     28,549 (buffers and ties aside), 44,000 planned as the limit's basis
taps                      12.42 um at most (30 um allowed)
========================= ===================================================================

The SRAM paths rest on the macro's typical-only view, so the figures that
touch it are estimates, as the run's own note says. The deck's windows are a
sample (``--seed`` draws others), and we have not run other seeds. The run's
folder was copied into the main build's ``build/signoff/l2s_bank``, where the
top's ``levels`` check reads it, together with the bank's build.

The top has not yet been built on this bank's views (278.6, 208.0 and 167.9 ps
mean register insertion at SS, TT and FF, 3.3, 2.6 and 2.4 ps later than
bank-route-8's).

Release bars
------------

``signoff run signoff/l2s_bank.toml -j 6 --release --out
build/signoff_release_bank`` on the same build and commit took 10 minutes
and gave the same verdict::

   SIGNOFF PASS l2s_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the bank's own testbench (an ``[[extra_bench]]``) does not count
for the mutant check, and the slice testbench alone catches 90.0% of the 30
(at least 85%), with mutants 0, 8 and 23 surviving, as bank-mutants-4 describes.
