slice-place-2: top placed within the target
===========================================

RTL of commit 3e2853c with the SDC change of slice-place-1, on the bank
abstract of bank-place-1 (135.6 x 95.0 um). From ``4_place_report.txt``::

   worst setup slack -19.0 ps, TNS -47.2 ps
      -19.0  20 req1_scope u_release.pending_q[27]_reg/D
        0.1  10 u_wb_arbiter.head_select[0]_reg/QN wb_data[174]

The misses are the stamp path: a write's scope comes from the north pins
with 380 ps spent outside, and the release sequencer's pending counters at
the spine centre count it in the same cycle, through 18 to 20 cells and about
195 um. Registering the accepted write's scope and epoch before the pending
counters would remove this path. The next paths, at +0.1 to +3 ps, run from
the writeback output buffer's read select to the south pins with no register
between.
