views-ocv-1: derates in the bank's views, and flat timing's port reference
===========================================================================

Probes on make-signoff-10's results (c812d72), to trace the two flat timing
misses that the top's own sign-off had not shown. Each was an OpenROAD or
sta session in a second checkout, on cores 8 to 14 beside the bank-eco-3
trials.

Hold into bank 0
----------------

Flat timing read -5.0 ps at FF from the top's ``acc_sector[5]_reg`` into
bank 0's ``input_sector[5]_reg``, while the top, timed on the bank's FF view,
read +7.9 ps or more on every bank input. The view's hold constraint on
``acc_sector[5]`` is 92.4 ps. Timed in the bank's own session from the clock
pin's edge, the same input gives it exactly without derates and 106.2 ps with
them::

   acc_sector[5] hold slack, derates on   -114.2 ps  (constraint 106.2 ps)
   acc_sector[5] hold slack, derates 1.0  -100.4 ps  (constraint  92.4 ps)

``write_timing_model`` wrote the same file, byte for byte, with the SDC's
derates and with derates of 1.0, and its setup and hold constraints are those
without derates. Its clock-to-output arcs do carry the late derate:
``wbq_data[100]`` at 45 fF reads 254.9 ps in the FF view, against 255.8 ps
late with derates and 243.6 ps without. The top's early derate of 0.905 on
the bank cells therefore stays.

The views target now times each input with and without the derates and moves
its constraints by the difference (da395db). On make-signoff-10's bank at FF
that moved 1,392 constraints, hold by up to 17.0 ps and setup by up to
75.4 ps, and on the top's views at FF hold by up to 26.6 ps and setup by up to
150.0 ps. With the new FF view, make-signoff-10's routed top reads hold
-4.4 ps at FF, and 355 bank input pins lie under the 8 ps hold margin, so the
top's hold repair has that much more to do. Views written from placement keep
their constraints as written, since their one clock net took moves of up to
221 ps.

Setup into the ingress clock gate
---------------------------------

Flat timing read -45.3 ps at SS from ``req1_valid`` into the enable of
``u_ingress1.g_slot[0].u_gate``. The top's SDC counts its port budgets from
the register nearest the mean clock arrival, and with the banks' registers in
the design that was bank 2's ``data.lookup_wdata[82]_reg`` at 686.7 ps. The
top's sign-off, which sees the banks as blocks, counts from
``u_wb_arbiter.entry_data[650]_reg``. Flat timing now chooses its reference
among the top's registers by the same rule and hands it to the SDC. Run again
on make-signoff-10's sign-off results (``make flat-timing FLAT_MODES=func``)::

   port reference of clk_core: u_wb_arbiter.entry_data[650]_reg/CLK, 0.0 ps from the mean of 8902 top registers
   func  SS  -21.4  -43.8  4.3   0.0  u_wb_arbiter.wbq_grant[3]_reg/QN -> u_wb_arbiter.last_bank[0]_reg/D
   func  FF  170.5  0.0    -5.0  -44.8

The setup figure is now the top's own miss, and the hold miss is the one
above. The shift sessions were not run again.
