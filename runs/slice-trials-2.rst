slice-trials-2: copies of the writeback arbiter's selects, through global route
===============================================================================

make-signoff-3 missed setup at the top on two groups of paths, both in the
writeback arbiter. Its sign-off timing at SS read:

.. code-block:: text

   -48.7 ps  u_wb_arbiter.head_select[0]_reg -> wb_mask[28]      (194 outputs)
   -12.6 ps  u_bank3/wbq_valid -> u_wb_arbiter.entry_data[221]_reg (58 registers)

The first path spent 293 ps between the read pointer's QN and the AND-OR gate
of the output bit, in 13 buffers in series. The placement step had moved the
pointer to the spine centre with the other control registers, and the 1,200
gate inputs that it selects lie along the south pins. The second path left
bank 3's pin at 820 ps (bank clock pin at 363 ps, clock to output 457 ps) and
drove 300 AND gates of the outer merge stage through three buffers (190 ps).
The entry data of the same bank arrives earlier and met timing.

Commit 4485921 gives each group of 32 data bits with their four mask bits its
own copy of the one-hot pointer, and a ninth copy to the other fields. Each
merge stage selects its bank's entry with its own copy of ``sending``, loaded
from the grant, in place of the bank's ``wbq_valid``. The two are equal in
every cycle, which an assertion checks in every bench run, as do new
assertions on each copy. With the pointer held still in one copy, the bench's
``wblink`` run failed on the data and the copy's assertion fired. Synthesis
merged the ``sending`` copies into ``sending`` until both were kept
(``keep``), and the placement step no longer moves the pointer. The bench
passes all 12 runs at the top. In ci-dry-run-18 on a clean clone, both
function branches of ``.ci/run`` passed with their mutants (2 of 2 items at
each level). Its flow branch stopped at once because we had started it
without ``FLOW_HOME``, and ``make ci-flow`` then passed in the same clone.

We ran the new top from synthesis to global route on make-signoff-3's bank
views (the bank is unchanged), at 3 threads beside make-signoff-4. The thread
count differs from make signoff's 8, so the figures compare only roughly.

========================================== ======================= ======================
Top, SS                                    make-signoff-3 (8 thr.) 4485921 (3 threads)
========================================== ======================= ======================
clock tree, before its setup repair        -101.5 / -10,301.5 ps   -111.0 / -671.2 ps
clock tree, hold at SS / FF after repair   +0.5 / -3.0 ps          -26.0 / -30.4 ps
first global route, overflow               0                       156 (one M7 column)
global route, before the setup repair      -22.8 / -1,747.0 ps     -188.3 / -36,936.0 ps
after the setup repair and its route       -53.2 / -14,961.5 ps    -81.3 / -531.8 ps
after the hold step                        -53.2 / -15,425.1 ps    -72.2 / -438.2 ps
hold after the hold step, SS / FF          +1.1 / 0.0 ps           +1.4 / -0.2 ps
========================================== ======================= ======================

No arbiter path is among the worst ten after the repair. They are now the scan
outputs of the eastern banks (``scan_out[30]`` -72.2 ps, ``scan_out[29]``,
``scan_out[14]``), which the ``func`` constraints time at 20% of the period
and which passed by 18 ps at sign-off in make-signoff-3, two clock-gate
enables in the issue and response paths (-31.8 and -23.7 ps) and issue
registers' write data (-13.8 ps). The overflow lies in a single M7 column at
x = 235.4 um over bank 1, where four north port nets (``rsp0_rdata[80]``,
``req0_wdata[72]``, ``[83]`` and ``[87]``) share three tracks for the height of
the bank row. We did not find why this placement put them there, and the same
flow gave no overflow on make-signoff-2's placement (slice-trials-1c). The
low hold at the clock stage at 3 threads is as in slice-trials-1a.

Not run: the trial's detailed route, ECO and sign-off. make-signoff-4 runs
the same commit at make signoff's thread counts.
