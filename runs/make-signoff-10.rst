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
