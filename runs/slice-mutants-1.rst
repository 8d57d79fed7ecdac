slice-mutants-1: first mutant runs and the tests that followed
==============================================================

``signoff run signoff/l2s_slice.toml --only mutants`` on the RTL of commit
3e2853c with the first version of the bench::

   FAIL  mutants      1 of 2 items passed, 809 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The bench then ran the snapshot queue, walker and write-enable cases on every
bank and wrote every sector of every bank. The next run passed both bars
(2 of 2 items, 721 s) with four survivors:

========= ======================================================= ==========================================
Mutant    Change                                                  Test added (commit 9ec0517)
========= ======================================================= ==========================================
6 (all)   ``dirty_count[i] == 9'd0`` stuck at 1 in bank 3         release held by one bank, every bank and
                                                                  tag, with the walker kept busy: caught
7 (all)   bank 4's ``ahead_lookup`` inverted in the likely-split   counterexample 3 sweep on every bank and a
          mark                                                    random split storm: still survives
92        ``rel_ready``'s register loses its reset                 outputs low through the reset window:
(control)                                                         still survives
96        the READS counter's clock-gate enable stuck at 1         exact counter values over idle cycles:
(control)                                                         still survives
========= ======================================================= ==========================================

A scratch mutant run after these tests (with one fabric-reset expectation
that the interface has since settled) caught 29 of 30 and 18 of 20. The three
survivors were each compared with the unmutated design at the ports, cycle by
cycle, over the ten directed runs. 96 changes no port, and looks like a
power-saving enable that the prover did not settle. 92 makes ``rel_ready``
rise one cycle earlier after a reset, which the interface allows (at most
eight edges). 7 adds one cycle of waiting on a port in the random split storm,
with no data error, because the mark it breaks only reserves an entry early.
They stay listed as survivors. No test was weakened and the design was not
changed for them.
