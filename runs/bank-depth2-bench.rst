bank-depth2-bench: the slice testbench at DEPTH 2
=================================================

The default of ``DEPTH`` in ``rtl/l2s_bank.sv`` was set to 2 in a scratch copy
of commit 51d4f03 and the bench was run by ``signoff run signoff/l2s_slice.toml
--only bench``. Eleven of twelve runs passed. The tool's lines::

   FAIL  bench        15 of 16 items passed, 43 s
         fail run/test=splits: BENCH FAIL edge 4287 (4046.3 ns): port 0 request 128 got no response within 4000 cycles

The case leaves two splits waiting in a bank's queue while memory holds
``wb_ready`` low, then sends plain writes that must not wait. At depth 2 the
two splits fill the queue, ``wr_hold`` stays high while memory is stopped, and
the port's requests wait behind the first write. The outcome is what the
reservation rule gives, but it shows that a depth-2 bank has no room left for
plain writes or the walker whenever two splits are queued. DEPTH stays at 4
(record bank-depth-sweep). Not rerun since.
