slice-signoff-4: the top's static drop on the M8 and M9 grid of 376106e
=======================================================================

``signoff run signoff/l2s_slice.toml -j 1 --only ir`` in a worktree of
7e68cc8, on the capped route of slice-route-5 finished by hand
(``flow/slice_final.tcl``, ``scripts/stream_gds.py``), with the bank views of
that run. 15 minutes on one core::

   FAIL  ir           2 of 3 items passed, 892 s
           fail pending/*: nothing fails under the pending row l2s_slice:ir: remove the row
           note: static, with ideal supplies: VDD over its 105 pin shapes on M9; VSS over its 106 pin shapes on M9

=============== ======================= =============================
Rail            slice-signoff-2         this run
=============== ======================= =============================
VDD             3.70%                   1.96%, 13.7 mV at place23148 (322.11, 151.74)
VSS             3.72%                   2.05%, 14.3 mV at place21871 (313.42, 154.71)
=============== ======================= =============================

Total power in the drop analysis was 0.586 W, which holds each bank at the
70.5 mW of its own sign-off run. The drop passes the top's 2.5% share. The
grid is that of 376106e (M8 and M9 straps at a 5.4 um pitch, M7 at 10.8 um,
no top metal inside the banks below M6), and the worst points now lie in the
spine near its centre, not over the banks. The route had 164 router markers
left, which do not change the supply wires.
