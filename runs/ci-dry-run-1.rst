ci-dry-run-1: the CI script on a clean clone
============================================

``bash .ci/run`` ran with an empty HOME in a fresh clone of commit 9ec0517
under /var/cache, with ``build/`` empty, and took 21 minutes with its three
branches side by side. The clone had no locked limits beside it, so the lock
check printed N/A there (``signoff lock`` in the checkout printed LOCK PASS).
The script's own summary::

   ci: 2 passed, 1 failed
   exit 1

The slice's function branch passed (design 14 of 14, bench 16 of 16,
mutants 29 of 30 and 18 of 20). The flow branch passed: the bank through
placement and its checks, ``check_floorplan.py`` 13 of 13, and
``signoff run --early`` with SIGNOFF PARTIAL on the placed bank (sdc 20 of 20,
constrained 19 of 19, exceptions 3 of 3, taps on all 31,610 cells) and on the
top's synthesized netlist (sdc 21 of 21, constrained 19 of 19, exceptions
3 of 3). The bank's function branch failed on mutants (record
bank-mutants-1), which then went into ``signoff/pending``.

With the row in ``signoff/pending`` and the locked limits beside the clone,
the bank's function branch was run again on the same clone::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 323 s
   SIGNOFF PARTIAL l2s_bank (not signed off): 3 passed; open: mutants; ...
   exit 0
