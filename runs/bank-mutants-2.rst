bank-mutants-2: tests for the bank's survivors
==============================================

The bench gained three groups of cases for the survivors of bank-mutants-1,
each written from the specification and checked against a mutated copy of
the bench (commit a5fc5ba):

* Every one of the 16 tags has 32 sectors in every bank that only the walker
  cleans, with a completion bound of 600 cycles and exactly one writeback per
  sector. It catches 21, which breaks a single sector (110), so only the
  all-sectors form sees it.
* The walker's drain of 3, 32 and 256 sectors on an idle bank must go in
  ascending order with at most 3 edges between writebacks (measured 114 cycles
  for 32 sectors and 786 for 256). It catches 28, again only in the
  256-sector drain.
* Plain writes sent in the first cycles after a split, with 0, 1 or 2 of 4
  entries used, must not wait. It catches 97.

``signoff run signoff/l2s_bank.toml --only bench,mutants`` on the working tree
just before that commit::

   PASS  bench  15 of 15 items passed, 76 s
   all: 90 % (at least 85), 27 of 30 caught
   control: 100 % (at least 70), 20 of 20 caught

Survivors left: 0 (the claim mask for sector 5, which the walker's own check
of its running claim seems to make redundant), 8 (a clock gate's test enable
stuck at 1 on the response register, which changes only power) and 23 (a bit
of the reservation count, for which no case showed a difference at the
ports). A case counting the splits taken before the first wait (6, 5, 4, 3
with 0 to 3 entries used, as the reservation rule gives) was added for 23
and does not catch it. The pending row for the bank's mutants was removed.
