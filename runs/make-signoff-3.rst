make-signoff-3: make signoff from a clean checkout
==================================================

We ran ``make signoff`` on a fresh clone of commit 639a242 beside the
project's checkout, with ``build`` linked to an empty folder under
``/var/cache``. It is the first run from a clean checkout that went to the end.
It took 4 h 59 min of wall time (``/usr/bin/time``: 819% of a CPU, 27.4 GB
peak), within the six hours. The bank gave SIGNOFF PASS and the top did not.
Figures on SRAM paths rest on the macro's typical-only view, and the top's
rest on the bank's views, so both are estimates.

Stage times
-----------

Minutes from the start (08:26).

============================== ====== ======= ===================================================
Step                           Start  Minutes Outcome
============================== ====== ======= ===================================================
bank synthesis to global route 0      6       as make-signoff-2
bank detailed route            6      69      clean (14,113, 3,641, 3,412, 172, 25 ... 0)
bank ECO, final, GDS, views    75     11      SS setup +21.7 ps, FF hold +7.2 ps
bank sign-off run (-j 6)       86     11      SIGNOFF PASS, 29 passed, lock included
top synthesis to power grid    86     3
top placement                  89     10      -190.1 ps at SS (scan inputs into banks 3 and 7)
top clock tree                 99     8       3 register clock pins over 60 ps at SS
top global route and repair    107    19      -22.8 ps before repair, -53.2 ps after it
top detailed route             127    72      clean (29,055, 6,472, 5,118, 143, 7, 0)
top ECO                        199    41      routed -52.4 ps; clean route of 2,268 nets
top final and GDS              240    2       -54.6 ps SS setup, +4.9 ps FF hold
top sign-off run (-j 8)        242    44      SIGNOFF FAIL (below)
scan shift, reset, clocks      242    4       all pass
flat timing                    286    12      3 misses (below)
targets                        298    1       TARGETS PASS, 14 passed
============================== ====== ======= ===================================================

The ECO's router did not stop on ``DRT-1231`` this time, so the retry path
of ac5a396 was not needed.

Results
-------

::

   SIGNOFF PASS l2s_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL l2s_slice (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical, record
   FLAT TIMING FAIL: 4 of 4 sessions read, 3 misses
   SCAN SHIFT PASS: 4 bank chains and 40 slice chains shift at their lengths
   RESET SIM PASS: bank and slice control outputs known after reset, handshakes low during it
   TARGETS PASS: 14 passed, 0 failed, 4 reported only

The top's routing check failed only because the route is clean and its
pending row (the M2 marker of make-signoff-2) had nothing left to fail; the
row is removed. The top's open items:

* setup at SS: -12.6 ps on 58 register endpoints (``u_bank3/wbq_valid``
  into ``u_wb_arbiter.entry_data[221]_reg``) and -48.7 ps on 194 of the 916
  output endpoints (``wb_data`` and ``wb_mask``, TNS -3.056 ns). The worst runs
  from ``u_wb_arbiter.head_select[0]_reg`` through 13 buffers of the select's
  tree and an OAI22/AO221 mux into the output buffer. Hold passes at every
  corner.
* slew: 4 pins up to 0.341 ns (port nets). The 111-load net of
  make-signoff-2 stayed under the limit in this run.
* clock slew: 116.3 ps at TT on ``bank_rst_n[3]_reg``, as before.
* record: cell area and setup moved from ``runs/signoff.csv``.

Flat timing: func SS setup -40.0 ps, and hold -1.0 ps at FF in func and
shift. DRC, LVS, IR drop, equivalence, gatesim and the other checks passed.

Findings
--------

The global route's setup repair made the estimate worse: -22.8 ps before it,
-35.5 ps after it and -53.2 ps after the changed nets were routed again. The
ECO's setup repair did the same, from -52.4 to -75.4 ps on its estimate, and
the routed result was -54.6 ps. Both repairs judge changed nets on estimates
(M2 and M3 values) while the nets they change, such as the ``wb_data`` outputs,
cross the banks on M7. This is our reading of the figures and has not been
checked on a path.

The fixes of slice-trials-1 (a8f7d8d, 7bec722, db4fc31) came after 639a242
and were not in this run.

What was not run
----------------

* ``signoff run --release`` on the bank, and the ``v1.0`` tag: the top is not
  signed off, and the flow has changed since 639a242.
* ``runs/signoff.csv`` was not written again with ``--record``.

The layout pictures in ``runs/`` (``l2s_slice_route.png``, ``l2s_bank_route.png``)
were drawn from this run's final GDS of each level by
``scripts/layout_picture.py``. The bank's is unchanged, since its build
repeats exactly.
