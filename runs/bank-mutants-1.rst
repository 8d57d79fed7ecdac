bank-mutants-1: the bank's own mutant draw
==========================================

The CI branch ``make ci-bank-function`` on a clean clone of commit 9ec0517
ran ``signoff run signoff/l2s_bank.toml --only lock,design,bench,mutants``.
The bank is tested where it stands, through the slice bench, and the tool
draws the mutants from the bank's RTL alone. Design and bench passed, and
mutants missed its first bar::

   PASS  bench        15 of 15 items passed, 56 s
   FAIL  mutants      1 of 2 items passed, 326 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Control logic passed, 19 of 20. The survivors:

====== ================================================================ =====================================
Mutant Change                                                           Behaviour it breaks
====== ================================================================ =====================================
0      walker ``claim_select[5]`` stuck at 0 in the search mask          sector 5 stays in the search in the
                                                                        cycle of its own claim
8      ``scan_en`` stuck at 1 on the response register's clock gate     the gate passes every clock (power
                                                                        only, not seen at the slice ports)
21     bit 1 of ``closed`` stuck at 0 in the walker's search             sectors of scope 0, epoch 1 are never
                                                                        walked
23     bit 1 of ``count + 1`` stuck at 1 in the split reservation        the bank counts fewer free entries
28     the claim mask's sector match inverted                           the search loses every other sector
                                                                        for a cycle after each claim
97     ``acc_valid`` stuck at 1 in the reservation for the pins         a stale access on the pins reserves
                                                                        an entry
====== ================================================================ =====================================

Mutant 21 shows a real gap: no case leaves a sector of every tag for the
walker alone. Mutants 23 and 97 only make writes wait, and 28 only slows the
drain, so they need cases that bound waits and drain time. The miss stands
in ``signoff/pending`` with this figure until those cases are in.
