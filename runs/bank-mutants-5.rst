bank-mutants-5: miters of bank survivors 0 and 23, and slice survivor 96
========================================================================

The bank's mutant check on commit 8d76fa8 still leaves the two survivors of
bank-mutants-4::

   signoff run signoff/l2s_bank.toml --only mutants -j 2 --out build/mut_bank_before
   PASS  mutants      2 of 2 items passed, 272 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 0 (all): rtl/l2s_drain_walker.sv:81: walker.claim_select[5] stuck at 0 in '!claim_select[s]', in the logic of walker.pending
           note: survivor 23 (all): rtl/l2s_bank_lookup.sv:218: bit 1 of 'count + 5'd1' stuck at 1 in 'count + 5'd1 <= 5'(DEPTH)', in the logic of lookup.outcome_split (Yosys's $le, pin A, bit 1 of 5)
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

Its two items in ``report.json``::

   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Earlier records reasoned about these mutants from the RTL and from scratch
simulations. This time we asked a solver for the shortest input sequence from
reset after which any bank output differs, and then checked whether the
documents fix the outcome that differs.

The miter
---------

``scripts/mutant_miter.py`` copies the bank's RTL into ``build/miter/``,
makes the mutant by hand in a second copy with its modules renamed, and writes
an sby file for ``scripts/mutant_miter.sv``. The miter drives both copies
with the same inputs and asserts in every cycle after reset that their
outputs are equal. For 23 the function is changed only where it is called for
``outcome_split``, as the mutant check drew it.

The solver takes no latch, so in both copies each clock gate becomes an
enable on its flops, loading when the gate's enable or ``scan_en`` is high
before the edge, which is what the kit's gate does. All flops and the SRAM
models start at zero, as in the mutant check. ``rst_n`` is low in the first
cycle and high after it, and ``scan_en`` is low.

The inputs follow the top as Interface, Bank partition boundary, describes
it. No access is loaded in the cycle after ``hold`` and no write or evict in
the cycle after ``wr_hold``, and grants obey the rule on ``wbq_count``. With
``RELEASES`` a release closes the open epoch of its scope, a scope has at most
seven closed epochs, and an epoch completes only on an idle report registered
once more and with no write of its tag in the last five edges, as in the
release sequencer. A write carries the open epoch of its scope or a closed
one, and no write is older than the write of its scope before it.
``starve_limit`` holds any value from reset. Acknowledges are free.
``NO_COMPLETION`` lets no epoch complete, which the slice shows when another
bank keeps the epoch busy.

``rd_port``, ``rd_id``, ``rd_data``, ``wbq_mask`` and ``wbq_data`` bring the
SRAMs into the model (about 159,000 flops against 4,200 without them), so
those are compared only where the table says so. Every run used abc ``bmc3``,
which solves one cycle after another, so the first failing cycle is the
shortest trace and every earlier cycle is proved free of a difference. For
example::

   python3 scripts/mutant_miter.py 0 --out build/miter/final/m0_releases --depth 20 --define RELEASES
   cd build/miter/final/m0_releases && sby -f miter.sby
   engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 12. Time =   502.50 sec

Results
-------

Cycle k is the one after edge k, and reset is cycle 0. "Free" lists the
cycles that the solver proved to have no difference.

====== ================================ =========================== =========== ===========================
Mutant Outputs compared                 Inputs                      Free        First difference
====== ================================ =========================== =========== ===========================
0      all but the five data outputs    ``RELEASES``                0 to 11     cycle 12, ``hold``
0      all but the five data outputs    ``RELEASES NO_COMPLETION``  0 to 11     cycle 12, ``hold`` and
                                                                                ``wr_hold``
0      all                              ``closed`` free             0 to 8      cycle 9 unfinished
0      all but ``hold``, ``wr_hold``    ``RELEASES``, top waits     0 to 12     not reached
       and the five data outputs        for either copy's holds
0      as above                         as above, sectors 0 to 7    0 to 13     cycle 14, ``ev_walk`` and
                                                                                ``wbq_count``
23     all but the five data outputs    ``RELEASES``                0 to 8      cycle 9, ``hold``
23     all but the five data outputs    ``RELEASES NO_COMPLETION``  0 to 8      cycle 9, ``hold``
23     all                              ``RELEASES``, first form    0 to 8      cycle 9, ``hold``
23     all but ``hold``, ``wr_hold``    ``RELEASES``, top waits     0 to 12     not reached
       and the five data outputs        for either copy's holds
23     as above                         as above, sectors 0 to 7    0 to 14     not reached
====== ================================ =========================== =========== ===========================

The first form of ``RELEASES`` had neither the limit of seven closed epochs
nor the rule on the order of stamps. Both only remove input sequences, so
cycles free under it are free under the final form too, and the same holds for
``closed`` left free. With every output compared, the solver spent more than
ten minutes in cycle 8 of 23 under the final form, so we report looser runs
there. For 0 with every output compared and ``closed`` free, cycle 9 had not
finished after 25 minutes and we stopped it. A first miter with ``closed``
left free gave the same shortest lengths without the data outputs, 12 cycles
for 0 and 9 for 23.

We replayed the inputs of three traces (the second, fifth and seventh rows)
in Verilator on the unmodified RTL, with the kit's gate model and its latch,
and on a hand-made mutant copy that keeps them. Each replay gave the solver's
first difference in the outputs that its run compared.

What 0 changes
~~~~~~~~~~~~~~

The shortest trace under ``RELEASES NO_COMPLETION`` is 12 cycles long, with
``starve_limit`` at 3. Sector 5 is written under scope 1 epoch 0, which a
release has closed. Sector 2 is written and then evicted at cycle 5, and
sector 222 is written under the same closed tag at cycle 6.

===== ================================================ ==========================================
Edge  RTL                                              Mutant
===== ================================================ ==========================================
7     candidate 5                                      the same
8     claims 5, candidate 2 (evicted at edge 8)        the same
10    candidate 2 has waited 2 cycles                  the same
11    no candidate, the wait restarts                  candidate 5 again, waited 3 cycles
12    candidate 222, ``hold`` and ``wr_hold`` low      ``hold`` and ``wr_hold`` high
===== ================================================ ==========================================

The search mask still drops sector 5 in its claim cycle, but the mutant's
``pending`` keeps it one cycle longer, so two cycles after the claim its
search returns sector 5 again. That candidate fails the flag check and is
never claimed, but it fills the one cycle in which the RTL has no candidate,
so the mutant's wait for the stale sector 2 runs on to the limit. The walker
reserves an entry, and from edge 12 the bank holds accesses that the RTL lets
through.

With the holds left out of the compare and the top waiting while either copy
holds, no other output differed in cycles 0 to 12. In a first run with an
earlier form of the inputs, cycle 13 had not finished after 18 minutes, so we
limited the accesses to sectors 0 to 7 to go deeper. The first difference is
then at cycle 14. Sector 5 is claimed at edge 8 and written again under a
closed tag at cycle 8. The mutant's stale search result lets it claim sector 5
again at edge 12 and show ``ev_walk`` and one more queued entry at edge 14.
The RTL has not claimed it again by then, and its candidates at edges 13 and
14 are sectors 0 and 5. What differs in the trace is the cycle of the second
walker writeback of sector 5 and whether it comes before another sector's.

What 23 changes
~~~~~~~~~~~~~~~

The stuck bit matters only when ``count + 1`` has bit 1 clear and is at most
``DEPTH``, which at DEPTH 4 means ``count`` is 3. Then ``next_wr_hold`` is 1
in both copies, so ``next_write`` is 0 and the walker's room is unchanged. The
only change is that ``hold`` is loaded low at an edge where the RTL loads it
high.

The shortest trace under ``RELEASES NO_COMPLETION`` is 9 cycles long.
``starve_limit`` is 0 (acting as 1). Sector 78 is written under scope 0 epoch
0 just after a release closes that epoch, and three releases later it is
written again under epoch 4, which splits it and queues one entry. The
walker's candidate at edge 7 is sector 78 and at cycle 8 it has waited its
limit. In cycle 8 a write to sector 130, dirty under scope 1 epoch 0, is on
the pins with the likely-split mark. The queue holds one entry, the unseen
write takes one and the split on the pins one, so one of the four is left for
the walker, and the RTL loads ``hold`` high at edge 9. The mutant loads only
``wr_hold`` high, the same as the RTL.

Why the bench has no case for them
----------------------------------

Both mutants move only the edges at which the walker's ``hold`` rises or
falls, and for 0 the cycles of walker claims and the order of walker
writebacks of different sectors. In a slice this changes which reads or fills
the top issues in those cycles and when they return.

Specification, Drain walker, says that the bank asserts ``hold`` as soon as an
entry is free for the starving walker and keeps it until the claim. The
walker's wait starts when the find-first loads a candidate, and neither
document gives that cycle. In both traces the wait also counts cycles of a
stale candidate that cannot be claimed (sector 2 for 0, and sector 78 for 23,
for which the RTL does hold). A bench that pinned the edge of ``hold`` would
test the search timing, which the documents leave free. Interface, Writebacks,
says that the walker looks for the lowest dirty sector under a closed tag, but
not when it looks. Both copies send the writebacks of one bank in the order in
which their queues took them, which is all that Writebacks asks. The starve
runs in ``tb/l2s_bank_tb.sv`` already check what the documents bound, which is
no ``hold`` before ``starve_limit`` cycles and the claim within a loose limit.

We added no test and did not change the RTL, the documents or the design
files for these two.

Slice survivor 96
-----------------

Survivor 96 of slice-mutants-2 ties the READS counter's clock-gate enable in
``l2s_core_regs`` to 1. ``python3 scripts/mutant_miter.py 96`` writes the core
registers and a copy with that change, both with enable flops for their
gates, and a Yosys script that matches the two with ``equiv_make`` and proves
the matched signals with ``equiv_simple`` and ``equiv_induct``::

   Found 688 $equiv cells in equiv:
     Of those cells 688 are proven and 0 are unproven.
     Equivalence successfully proven!

The proof holds from any state in which both copies agree, for any inputs and
either level of ``scan_en``. The open gate loads the counter with its own
value plus zero, so only the clock power changes. As a check of the script, a
copy whose READS counter adds one extra count was reported unproven on
``counter_q``. The mutant check's own prover works on the whole slice and left
96 undecided, so it stays a survivor, which both bars allow.

Before and after
----------------

======= ===================================== ============================= =============================
Mutant  Change                                8d76fa8                       ae0efe9
======= ===================================== ============================= =============================
0       ``claim_select[5]`` stuck at 0 in     survived                      survived, extra ``hold`` for a
        the walker's ``pending``                                            stale candidate, no documented
                                                                            outcome
23      bit 1 of ``count + 1`` stuck at 1     survived                      survived, ``hold`` one edge
        in ``outcome_split``                                                later, no documented outcome
96      READS clock-gate enable stuck at 1    survived (slice-mutants-2)    proved equivalent by hand,
        (slice)                                                             still a survivor, not rerun
======= ===================================== ============================= =============================

Commit ae0efe9 adds the two scripts and nothing else, so its RTL and benches
are those of 8d76fa8. The bank's mutant check on it drew the same mutants
and gave the same verdict for each of them in ``mutants.csv``::

   signoff run signoff/l2s_bank.toml --only mutants -j 2 --out build/mut_bank
   PASS  mutants      2 of 2 items passed, 256 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Its notes name survivors 0 and 23 as above, and the design's own bench alone
still gives 90.0%.

Not run or not checked
----------------------

The bounded runs cover only the cycles in the table. The environment is a
model of the top, not the slice. It does not model the release queue's
completion order or the other banks, and it lets a write wait any time before
issue. No trace was run through the slice testbench.

With every output compared, mutant 0 is cleared only to cycle 8, so a change
in a data output alone in cycles 9 to 11 was not ruled out by the solver.

The slice's mutant check, the bench, coverage and gate-level checks were not
run, since no RTL, bench or design file changed. The Verilator replays ran
from a scratch bench under ``build/`` that is not kept.
