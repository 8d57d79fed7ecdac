make-signoff-10: spine outputs met at the bank, the top on the new bank
=========================================================================

make-signoff-10 ran ``make signoff`` at c812d72 in the project's checkout,
from 19:01. Its bank stages through the detailed route are those of
make-signoff-8 (3ce4ce1), whose inputs to them are the same, and it started
at the bank's ECO, which had changed (runs/make-signoff-8). The top ran from
synthesis with the RTL of cf21fb1.

Bank
----

The ECO with the output port chains held (2,086 cells) left the spine as
routed:

.. code-block:: text

   routed: SS: worst setup slack -28.9 ps, TNS -568.2 ps; worst hold slack 12.4 ps
   repaired: SS: worst setup slack -20.5 ps, TNS -378.4 ps; worst hold slack 23.3 ps
   cells new, resized or moved: 60; nets routed again: 113
   routed again: SS: worst setup slack -21.3 ps, TNS -481.7 ps; worst hold slack 21.5 ps

Sign-off (``signoff run signoff/l2s_bank.toml``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row l2s_bank:electrical: remove the row
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.037777 ns (at least 0), acc_sector[5] to hold_reg/D; 11 of 11664 endpoints miss, by 0.2854 ns in all
   PASS  faults       2 of 2 items passed
   OPEN  record       36 of 39 items passed
   SIGNOFF FAIL l2s_bank (not signed off): 27 passed; failed: electrical; open: slack, record

The slew repair on the extracted route (a0d6e3a) cleared every slew pin, so
the electrical item failed only on its stale pending row, which is now
removed. The faults item includes the new scan budget fault.

The outputs that cross the spine now meet the Specification's 765 ps
outside with 45 fF, at every corner. This is the third attempt at that
budget, the early clock branch of the 25 ungated spine flops (a0d6e3a):

=============================== ======================= =======================
Bank, sign-off                  make-signoff-6          make-signoff-10
=============================== ======================= =======================
worst spine output, SS          -12.2 ps (15 miss)      +6.0 ps (``wbq_data[100]``)
worst setup, SS                 -12.2 ps                -37.8 ps (``acc_sector[5]``)
setup, TT / FF                  +26.3 / +46.2 ps        +46.9 / +69.3 ps
hold, FF (func and shift)       +7.9 ps                 +8.1 ps
slew over 0.32 ns at SS         10 pins                 none
``scan_out`` at SS              150 ps outside          665 ps outside, met
IR drop                         0.445%                  0.448%
power (estimate)                70.61 mW                70.62 mW
port skew                       28.6 ps                 41.4 ps
=============================== ======================= =======================

The new worst paths all start at ``acc_sector[5]`` and end at ``hold_reg``,
``wr_hold_reg``, ``claim_reg`` and ``walker.wait_count[7:0]`` (11
endpoints, TNS -285.4 ps). The input first passes 157 ps of hold delay cells
that the hold repair put at the port, ahead of every load:

.. code-block:: text

   0.4754 v input external delay (150 ps after the 325.4 ps register mean)
   0.5995 v hold6086/Y (HB4xp67_ASAP7_75t_R)
   0.6374 v hold5231/Y (BUFx4_ASAP7_75t_SL)
   ...    20 levels of the walker's and the holds' logic
   1.1899 ^ hold_reg/D (SDFHx4_ASAP7_75t_L)     clocked at 262.1 ps (spine branch)
  -0.0378   slack (VIOLATED)

``hold_reg`` and ``wr_hold_reg`` are spine flops on the early branch, so the
branch's 30 ps lead comes off this path, and the other endpoints miss by up
to 28.1 ps on the ordinary tree. The next step is a hold repair that puts the
delay on the branch to the register that needs it, not at the port. This
is listed in ``signoff/pending``.

Top
---

The top ran from synthesis on the new bank views, with the RTL of cf21fb1.
Its stages, from the flow's own reports (SS setup, the worse hold):

============================== ======================== ========================
Top                            make-signoff-6           make-signoff-10
============================== ======================== ========================
global route, after repair     -52.8 ps, TNS -802.2 ps  -46.1 ps, TNS -1,256.3 ps
detailed route                 clean                    clean (60 min)
routed, before the ECO         -49.9 ps, TNS -597.7 ps  -42.2 ps, TNS -844.4 ps
after the ECO, routed again    -48.0 ps, TNS -181.2 ps  -21.4 ps, TNS -28.0 ps
hold at FF after the ECO       +5.0 ps                  +7.9 ps
DRT-1231 retries in the ECO    2                        1 (31 min in all)
============================== ======================== ========================

At global route the scan outputs met (worst ``scan_out[24]`` +47.6 ps,
``scan_out[14]`` +60.0 ps), and the worst paths ran from the ingress's narrow
pointer copy through the issue decision to bank 4's issue registers
(``acc_wdata[1123]`` -46.1 ps, the last select buffer driving 90 loads before
an AO32x1 of 182 ps). The ECO closed those. What it left are three paths from
``u_wb_arbiter.wbq_grant[3]_reg``:

.. code-block:: text

   728.4 ^ u_wb_arbiter.wbq_grant[3]_reg/QN
   ...   four buffers, then 20 more cells of the grant logic and buffers
  1510.6 ^ _40766_/Y (OAI21x1_ASAP7_75t_SL)      22.4 fF, slew 235.9 ps
  1532.2 ^ u_wb_arbiter.last_bank[0]_reg/D
   -21.4   slack (VIOLATED)

The same register reaches bank 3's ``wbq_grant`` pin 5.6 ps late. The
OAI21x1 drives a long wire that the ECO neither sized nor buffered.

The top's sign-off (``signoff run signoff/l2s_slice.toml``, 42 minutes):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst input30540/A 0.335 ns (at most 0.32), input30542/A 0.3242 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.021375 ns (at least 0), u_wb_arbiter.wbq_grant[3]_reg/QN to u_wb_arbiter.last_bank[0]_reg/D; 3 of 20747 endpoints miss
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.052098 ns (at most 0.04717), rel_done_epoch[1]_reg/CLK at 0.6349, mean 0.5828; 2 of 3110 port registers over
   PASS  ir, power, constrained, sdc, exceptions, mutants, lvs, macros, corners,
         parasitics, grid, rtl, gatesim, crossings, placement, bench, equiv,
         coverage, design, structure, size, lock

The two slew pins are the input buffers of ``req0_wdata[205]`` and ``[207]``,
placed in the spine at y = 160.1 um, 96 um below their north pins over bank
1, so the outside driver of the SDC (BUFx4) drives 96 um of M7. Shift mode
passes setup and hold, so the ``scan_en`` bound of c42110a is signed off. The
scan shift and the four-state reset simulation passed on the new netlists.

The verdict:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail l2s_bank: build/signoff/l2s_bank/report.json says FAIL
   OPEN  record       33 of 40 items passed
   SIGNOFF FAIL l2s_slice (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical, record

DRC, LVS, routing and IR drop (2.18%) pass. The clocks item had no pending
row, because the port skew miss is new, and levels fails because the bank
does; both are now listed. The record's changes are the new exceptions of
the ``scan_en`` bound (11 against 9, 27,400 excepted endpoints) and the new
netlist.

Flat timing (``make flat-timing``) read all four sessions and failed:

.. code-block:: text

   func   SS  setup -45.3 ps (TNS -485.2)  req1_valid -> u_ingress1.g_slot[0].u_gate.gate/ENA
   func   FF  hold  -5.0 ps (TNS -44.8)    acc_sector[5]_reg/QN -> u_bank0/input_sector[5]_reg/D
   shift  FF  hold  -5.0 ps                the same path
   FLAT TIMING FAIL: 4 of 4 sessions read, 3 misses

Shift setup passes flat as well. ``make targets`` passed 14 of 14. Neither
flat miss has been traced yet.
