bank-mutants-4: the bank's own testbench
========================================

Until now the bank was tested only where it stands in the slice, and the top
captures ``rd_*`` only under ``rd_valid``, so mutant 8 of bank-mutants-3 (the
response register loaded at every edge) could not be seen. Interface, Bank
partition boundary, now states that ``rd_port``, ``rd_id`` and ``rd_data`` are
loaded only at an edge that sets ``rd_valid``. We wrote a testbench of
``l2s_bank`` at its own ports (``tb/l2s_bank_tb.sv``) from Interface and
Specification, and added it to ``signoff/l2s_bank.toml`` as an
``[[extra_bench]]`` with five runs.

The bench takes the top's place. It issues from its own issue register and
obeys ``hold`` and ``wr_hold`` as the top does, grants queue entries as the
arbiter does, and acknowledges every writeback after a random delay. It checks
read and evict data against a model of every sector's bytes, flag, mask and
tag, ``rd_valid`` three edges after the access, and ``rd_port``, ``rd_id`` and
``rd_data`` against their previous values in every cycle without ``rd_valid``.
Writebacks are checked in creation order, and the walker's in ascending sector
order. After each quiet spell the bench compares ``epoch_idle`` with the
model's counts and the pulses of ``ev_split``, ``ev_walk`` and ``err_ack``
with the events it caused. ``wr_hold`` must be high on a full queue and low
with two free entries and no likely split in flight, and ``hold`` may rise
only for a starving walker, not before ``starve_limit`` cycles.

============================ ========================================================
Run                          Traffic
============================ ========================================================
``+test=traffic +seed=1, 2`` random accesses on 12 sectors with throttled grants,
                             stray acknowledges and a reset with entries unsent
``+test=walker +seed=3``     tags closed under traffic until the walker drains them
``+test=starve +seed=4``     reads of the walker's sector in every cycle, limits 1 to 32
``+test=pressure +seed=5``   0 to 5 splits held back by a stopped grant, then plain
                             writes to clean sectors
============================ ========================================================

Each run finishes in under 0.05 s. Both ``signoff run`` commands below
were made on commit 67c0805::

   signoff run signoff/l2s_bank.toml -j 3 --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 30 s

   signoff run signoff/l2s_bank.toml -j 3 --only mutants
   PASS  mutants      2 of 2 items passed, 178 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 0 (all): rtl/l2s_drain_walker.sv:81: walker.claim_select[5] stuck at 0 in '!claim_select[s]', in the logic of walker.pending
           note: survivor 23 (all): rtl/l2s_bank_lookup.sv:218: bit 1 of 'count + 5'd1' stuck at 1 in 'count + 5'd1 <= 5'(DEPTH)', in the logic of lookup.outcome_split (Yosys's $le, pin A, bit 1 of 5)
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

Its two items in ``report.json``::

   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Mutants 0, 8 and 23 are drawn as in bank-mutants-3. Mutant 8 is now caught
by the run ``l2s_bank_tb.test=starve,seed=4``, whose log begins with
``BENCH FAIL cycle 12: rd_* changed without rd_valid``. We also made the same
change by hand in a copy of ``rtl/l2s_bank_data.sv`` outside the repository
(``scan_en`` of ``response_gate`` tied to 1), and all five runs failed from
cycle 12 or 13 with that message. Two more hand-made copies were tried. With
``err_ack`` held low, the three runs that send stray acknowledges failed the
``err_ack`` count, and with ``epoch_idle`` blind to dirty sectors all five
failed the ``epoch_idle`` check.

====== ===================================================== ============== ==============
Mutant Change                                                bank-mutants-3 bank-mutants-4
====== ===================================================== ============== ==============
0      ``claim_select[5]`` stuck at 0 in the walker's        survived       survived
       ``pending`` mask
8      ``scan_en`` stuck at 1 at the test pin of             survived       caught
       ``response_gate``
23     bit 1 of ``count + 1`` stuck at 1 in                  survived       survived
       ``outcome_split``
====== ===================================================== ============== ==============

0 and 23 survive because the interface leaves free what they change, so the
bench has no rule for them. For 0, Interface, Writebacks, says that the walker
looks for the lowest dirty sector under a closed tag, but not when it looks. In
a scratch case outside the repository, sectors 5 and 200 were dirty under one
tag, the tag was closed, and sector 5 was written again under it 0 to 11 cycles
after the close. The RTL and a copy with mutant 0 made by hand gave the same
writebacks at every offset, and we did not find the window in which they
differ. With the write 4 to 11 cycles after the close, both sent sector 5, then
200, then 5 again with the new byte. At offset 4 the write was sampled four
edges before the ``ev_walk`` of sector 200, and whether that is before the
walker's search cannot be seen at the ports. For 23, Specification, Drain
walker, says that ``hold`` rises as soon as an entry is free for the starving
walker, but neither document gives the cycle at which the candidate starts to
wait or the edge of ``hold``. The starve run checks a lower bound (no ``hold``
before ``starve_limit`` cycles after the close) and a loose upper bound (the
claim within the limit plus 60 cycles).

Not run or not checked: the ``bench`` check runs only the design's own bench,
so the new bench ran in the mutant check (all five runs passed twice with no
mutant on) and by hand, and the design check did not read its files (its
inputs list only the slice bench). ``--only coverage`` on the same commit
passed with 283 of 283 lines and 108 of 108 branches, as the slice bench alone
gives. Gate-level runs of the new bench were not made. The extra bench does not
count at a release, where the design's own bench alone gives 90.0%, so at a
release mutant 8 is still a survivor. The response check skips every edge at
which ``rst_n`` is low, because the interface does not say whether a reset may
load ``rd_*``.
