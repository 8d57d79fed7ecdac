slice-eco-4: balance buffers off late issue gates, on make-signoff-12's route
=============================================================================

The top's ECO with a step that takes the balance buffer off the clock gate of
an issue group whose registers miss a bank input, run outside make in a
second checkout at aade5e9 on copies of make-signoff-12's routed top and its
ECO extraction. It took the buffers ahead of the gates of banks 5 and 6.

.. code-block:: text

   final stage:  SS: worst setup slack -11.8 ps, TNS -28.5 ps; FF: worst hold slack 0.7 ps
   OPEN  slack   35 of 36 items passed
                 fail setup/func/SS: -0.011953 ns, wb_ready to u_wb_arbiter.outstanding[8]_reg/D; 4 of 20891 endpoints miss

The clocks item of the same run failed only on the clock slew of
``bank_rst_n[1]_reg/CLK`` (68.9 ps at TT), as in make-signoff-12; port skew
35.6 ps at SS against 47.17 ps. make-signoff-12's own ECO ended at -24.7 ps on
the same route. The run's
lines, the first attempt that stopped (RSZ-0074 in a second ECO round) and
the timing-only trial are in runs/make-signoff-12, section "ECO trial on this
route". The step is in flow/slice_eco.tcl; no ``make signoff`` has run it.
