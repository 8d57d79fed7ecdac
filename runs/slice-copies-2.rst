slice-copies-2: starvation limit copies beside the banks, function checks
=========================================================================

552aba7 gives every bank a kept register of its own for ``starve_limit``
(``g_bank_starve`` in the top), loaded from ``CONTROL`` one edge earlier. In
make-signoff-11's sign-off of the top, ``starve_limit`` from ``CONTROL`` at the
west end missed the input budget of bank 3 by 25.7 ps and of bank 7 by
18.6 ps at SS (-61.3 ps at global route).

Function checks on 552aba7's RTL, before the top's synthesis in
make-signoff-12 read it:

.. code-block:: text

   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 536 s

That is ``signoff run signoff/l2s_slice.toml -j 4 --only
lock,design,bench,coverage,mutants``. Every FIGURE of the bench equals that
of the run on 9451363 (the grant copy), the starvation cases included (62,
31 and 31 cycles). With bank 3's copy held (written only for the other
banks), every bench run failed on ``g_starve_check[3].a_starve_copy``. The
top's synthesis in make-signoff-12 kept all 64 flops
(``bank_starve_limit[63:0]_reg``), eight on each bank's ``starve_limit``.

At make-signoff-12's global route, bank 3's ``starve_limit[4]`` reads
+213.8 ps from its copy, and ``wbq_grant`` of bank 3, no longer pinned at the
spine centre (2a5df45), +113.4 ps.
