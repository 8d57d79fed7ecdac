make-signoff-11: the bank signed off, the top on OCV views
===========================================================

make-signoff-11 ran ``make signoff`` at da395db in the project's checkout,
from 23:32. The build folder held make-signoff-10's stages, so the bank
started at its ECO, whose script had changed (runs/bank-eco-3), and ran its
final stage and views again. The top ran from synthesis on the new views.

Bank
----

The ECO repeated bank-eco-3's third trial exactly, with twelve threads in
place of eight:

.. code-block:: text

   routed: SS: worst setup slack -55.4 ps, TNS -503.4 ps; worst hold slack 17.0 ps
   delay cells taken off input port nets that miss setup: 2 (hold6086 hold5231)
   clock buffer 2 on hold_reg: input 19.8 ps, output hold 24.6 ps
   clock buffer 4 on wr_hold_reg: input 25.4 ps, output wr_hold 26.9 ps
   routed again: SS: worst setup slack 2.2 ps, TNS 0.0 ps; worst hold slack 25.5 ps
   routed again: FF: worst setup slack 69.5 ps, TNS 0.0 ps; worst hold slack 8.0 ps

Sign-off in the run passed every item but two. Slack failed only because
the pending row ``l2s_bank:slack`` had nothing left under it, and the record
rows predated the new netlist:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row l2s_bank:slack: remove the row
   OPEN  record       37 of 39 items passed
           fail cell_area_um2: 4811.5, recorded as 4682.1 (within 93.6)
           fail wire_length_um: 2.8791e+05, recorded as 2.7572e+05 (within 5.51e+03)
   SIGNOFF FAIL l2s_bank (not signed off): 28 passed; failed: slack; open: record

With both rows removed from ``signoff/pending``, ``signoff run
signoff/l2s_bank.toml -j 6 --record`` on the same build, into the bank's
default folder, wrote the figures to ``runs/signoff.csv`` (00d8d17):

.. code-block:: text

   PASS  slack        37 of 37 items passed
   PASS  faults       2 of 2 items passed, 831 s
   N/A   record       37 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l2s_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=============================== ======================= =======================
Bank, sign-off                  make-signoff-10         make-signoff-11
=============================== ======================= =======================
worst setup, SS                 -37.8 ps                +2.4 ps (``acc_sector[1]``
                                (``acc_sector[5]``)     to ``walker.wait_count[6]``)
worst spine output, SS          +6.0 ps                 +5.6 ps (``wbq_data[100]``)
setup, TT / FF                  +46.9 / +69.3 ps        +47.1 / +69.2 ps
hold, SS / FF                   +25.3 / +8.1 ps         +25.5 / +8.0 ps
port skew, SS                   41.4 ps                 37.8 ps
clock slew, TT                  47.8 ps                 47.8 ps
worst slew, SS                  under 0.32 ns           0.295 ns
IR drop, VSS                    0.448%                  0.448%
power (estimate)                70.62 mW                70.63 mW
cell area                       4,814 um2               4,811.5 um2
=============================== ======================= =======================

The bank's views at each corner moved its input constraints for OCV, hold
by up to 17.0, 21.7 and 30.3 ps and setup by up to 76.6, 88.7 and 108.5 ps at
FF, TT and SS (runs/views-ocv-1).

A later full run of ``signoff run signoff/l2s_bank.toml -j 6`` on the same
build, started by mistake by ``make -n signoff`` (make runs every line of a
recipe that calls make, even with ``-n``), compared the new records: SIGNOFF
PASS with 30 checks passed, record 39 of 39. That command also started a top
sign-off on make-signoff-10's top, which was stopped.

Top
---

The top ran from synthesis on the new views, whose setup and hold
constraints now carry the banks' OCV:

.. code-block:: text

   placement:     worst setup slack -177.2 ps, TNS -4902.7 ps   (make-signoff-10: -143.9 ps)
   clock tree:    SS -96.2 ps, TNS -1516.6 ps; FF hold -2.6 ps   (-82.9 ps)
   global route:  SS -81.9 ps, TNS -1202.7 ps after repair        (-46.1 ps)
   route:         SS -47.7 ps, TNS -238.0 ps; FF hold -18.4 ps

The worst paths after the route, read on the routed database with the ECO's
extraction:

.. code-block:: text

   u_wb_arbiter.last_bank[1]_reg/D   -47.66
   u_wb_arbiter.last_bank[2]_reg/D   -29.90
   u_bank3/wbq_grant                 -28.21
   u_bank3/scan_in[1]                -23.48
   u_bank3/starve_limit[4]           -23.11
   u_ingress0.head_select[15]_reg/D  -16.61

The first is the grant register of bank 3, whose buffers for the long wire to
the bank come before the grant logic, as in make-signoff-10. The others cross
the spine to the far banks against the banks' OCV constraints, which grew by
22 to 39 ps at SS on these pins.

The ECO's first round repaired hold (FF -18.4 to +5.5 ps) and not setup (-49.6
ps). Its detailed route stopped on DRT-1231 three times, on
``u_response.capture_data[719]_reg/D``, ``acc_wdata[501]_reg/D`` and
``u_response.g_merge[1].data_q[223]_reg/SE``, each after a full route of the
changed nets (about 25 minutes). make allows two retries, so the top's flow
failed at 191 minutes.

The recipe then went on with make-signoff-10's top files: it copied the old
netlist, ran the reset simulation (which passed on it) and the scan shift
(which failed its slice trace, ``SCAN SHIFT FAIL: slice-trace``, on the old
top with the new bank), and started the top's sign-off. That
run was stopped. dfe55f2 makes the target stop when a flow fails.

Top, finished by hand
~~~~~~~~~~~~~~~~~~~~~

The ECO was run a fourth time (a third retry) by hand, in the same command as
make's with ``ECO_RETRY_PINS`` naming all three pins, and its route ended with no marker
after 2,279 s. The final stage and the GDS stream ran as make runs them, in a
second checkout at dd17411, whose flow and constraints are da395db's:

.. code-block:: text

   routed again: SS: worst setup slack -44.8 ps, TNS -200.6 ps; worst hold slack 15.0 ps
   routed again: FF: worst setup slack 120.3 ps, TNS 0.0 ps; worst hold slack -0.3 ps

   u_wb_arbiter.last_bank[1]_reg/D   -44.78
   u_wb_arbiter.last_bank[2]_reg/D   -34.17
   u_bank3/wbq_grant                 -28.82
   u_bank3/starve_limit[4]           -25.74
   u_bank3/starve_limit[3]           -19.50
   u_bank7/starve_limit[4]           -18.61

These are the flow's figures. None of this is a ``make signoff`` result.

Sign-off of the timing items only (``signoff run signoff/l2s_slice.toml -j 12
--only slack,electrical,clocks``, into its own folder):

.. code-block:: text

   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.04478 ns, u_wb_arbiter.wbq_grant[3]_reg/QN to u_wb_arbiter.last_bank[1]_reg/D; 11 of 20747 endpoints miss, by 0.2006 ns in all
           fail hold/func/FF: -0.000312 ns, u_bank3/rd_data[90] to u_response.capture_data[858]_reg/D
           fail hold/shift/FF: -0.001812 ns, scan_en to acc_op[1]_reg/SE; 2 of 29756 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst input30405/A 0.3676 ns (at most 0.32), input30402/A 0.3496 ns
           fail slew/func/TT: 1 pins over; worst clkbuf_0_clk_core/A 0.3356 ns (at most 0.32)

The clocks item passed every check (port skew 37.7 ps at SS against 47.17 ps,
clock slew 39.7 ps at TT) and failed only on its pending row, which is now
removed.

Flat timing of the same top with the signed-off bank, func mode only, now
agrees with the top's own reading (two sessions of ``scripts/flat_timing.tcl``
run by hand):

.. code-block:: text

   func SS: setup -44.8 ps (TNS -79.0 ps), u_wb_arbiter.wbq_grant[3]_reg/QN -> last_bank[1]_reg/D
   func FF: hold -1.3 ps, u_bank3/rd_data[90]_reg/QN -> u_response.capture_data[858]_reg/D

The hold into bank 0's ``input_sector[5]_reg`` (-5.0 ps in make-signoff-10)
is gone, since the top now repairs hold against views with the banks' OCV.
The shift sessions, the rest of the top's sign-off, the scan shift, the reset
simulation and the targets were not run on this layout.

Next
----

The grant copy of 9451363 takes the grant logic off the long wire. The spine
wires to banks 3 and 7 (``wbq_grant``, ``starve_limit``, and ``scan_in`` after
the route) need either a register nearer the far banks or a shorter path, and
the ECO's repeated DRT-1231 stops cost about 75 minutes of this run.
