make-signoff-12: the top with the grant and starvation limit copies
===================================================================

make-signoff-12 ran ``make signoff`` at 2a5df45 in the project's checkout,
from 04:35. The bank's stages were up to date from make-signoff-11, so the
bank only streamed its GDS and wrote its views again, and the top ran from
synthesis. Changes since make-signoff-11 that the top read:

* 9451363: the writeback arbiter's grant logic reads a kept copy of the grant
  register, and ``wbq_grant`` drives only the banks and the stage copies.
* 552aba7: each bank reads ``starve_limit`` from a copy of ``CONTROL``'s field
  registered beside it (runs/slice-copies-2).
* 2a5df45: placement pins ``grant_local`` at the spine centre in place of
  ``wbq_grant``; the clock stage puts repeaters on the wire to any tree root
  more than 100 um from the top buffer; hold is repaired to 5 ps at global
  route; make allows four ECO retries after DRT-1231.

Timeline (minutes from the start, as the recipe prints them): bank flow 2,
top flow 146, scan shift 151, top sign-off 190, flat timing and targets 204.

Bank
----

Sign-off of the unchanged bank passed again and compared its records:

.. code-block:: text

   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS l2s_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Top flow
--------

.. code-block:: text

   placement:     worst setup slack -163.2 ps, TNS -1345.0 ps   (make-signoff-11: -177.2 ps)
   clock tree:    SS -65.7 ps, TNS -314.8 ps; FF hold -5.0 ps    (-96.2 ps)
   global route:  SS -35.7 ps, TNS -207.8 ps after repair; FF hold +3.4 ps   (-81.9 ps)
   route:         SS -24.4 ps, TNS -96.9 ps; FF hold -23.5 ps   (-47.7 ps); 0 markers after 3,847 s
   ECO, final:    SS -24.7 ps, TNS -89.2 ps; FF hold +0.7 ps    (-44.8 ps, by hand)

Up to the clock tree the worst paths are the tester's ``scan_in`` in
``func`` to banks 3 and 7, whose placement estimate is pessimistic (+3.8 ps
after make-signoff-11's route). The clock stage added two repeaters between
the top buffer and ``clkbuf_0_clk_core``. The global route had 313 overflows
(at most 1 on one edge), which the detailed route cleared.

At global route, read on the database with its global-route parasitics,
``wbq_grant`` of bank 3 has +113.4 ps (it was -28.8 ps pinned at the centre)
and ``starve_limit[4]`` of bank 3 +213.8 ps from its copy (-25.7 ps). The
grant logic's ``last_bank`` paths are gone from the worst list. The worst
paths are now the issue registers of bank 6 into its ``acc_sector`` pins.

The ECO's detailed route stopped once on DRT-1231
(``u_ingress1.entry_wdata[168]_reg/SE``), and the retry routed clean. Its
setup repair moved the worst path by nothing (-24.4 ps) and repaired hold
from -23.5 ps to +0.7 ps at FF on its estimates, stopping short of its 8 ps
margin (RSZ-0064), as in make-signoff-11.

Top sign-off
------------

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row l2s_slice:electrical: remove the row
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.024728 ns (at least 0), acc_sector[49]_reg/QN to u_bank6/acc_sector[1]; 13 of 20891 endpoints miss, by 0.104 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 68.899 ps (at most 60), bank_rst_n[1]_reg/CLK; 1 of 9041 pins over
           fail slew/shift/TT: 68.899 ps (at most 60), bank_rst_n[1]_reg/CLK; 1 of 9041 pins over
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL l2s_slice (not signed off): 26 passed; failed: clocks, electrical; open: slack, record; not applicable: frozen, antenna, rebuilt, faults

Every slew and capacitance check passed (worst slew 0.314 ns at SS on
``input30138/A``), so the ``req0_wdata`` input buffers and
``clkbuf_0_clk_core`` of make-signoff-11 are within the limit. Hold passed
at every corner in both modes (+0.7 ps at FF, ``acc_sector[3]_reg`` into bank
0). Port skew 34.3 ps at SS against 47.17 ps. IR drop 2.03% (VDD) and 1.82%
(VSS) against 2.5%; power 590.0 mW at TT on the workload (an estimate on the
SRAM's typical-only view). DRC, LVS, routing, equivalence, crossings,
gatesim (24 of 24) and mutants (2 of 2) passed, and levels passed now that
the bank signs off.

The 13 setup misses, read on the final database with its SPEF:

.. code-block:: text

   u_bank6/acc_sector[1]               -24.73
   u_bank6/acc_sector[6]               -23.13
   u_wb_arbiter.outstanding[8]_reg/D   -14.62
   u_wb_arbiter.valid_q_reg/D          -12.44
   u_bank6/acc_epoch[0]                 -5.74
   u_bank6/acc_sector[3]                -2.75
   u_wb_arbiter.count[0]_reg/D          -2.23
   u_bank5/acc_sector[6]                -1.78
   u_bank6/acc_epoch[2]                 -1.55
   u_wb_arbiter.outstanding[7]_reg/D    -0.24

The bank 6 paths are short (a register, an inverter and a buffer, 99 ps),
and the register is clocked late: ``acc_sector[49]_reg`` at 717.0 ps at SS,
behind ``u_issue.g_bank[6].u_gate`` and three balance buffers ahead of it,
while the grant register of bank 3 is clocked at 693.7 ps. The eight
``acc_sector`` registers of bank 6 keep at least 164 ps of setup slack at
their D pins, and the path has 47.2 ps of hold slack into the bank at FF. The
arbiter paths run from ``wb_ready`` (470 ps outside) through an AND chain to
an ``AOI21x1`` that drives the register 10 fF away with 111 ps of slew, and
the capturing register is clocked 108 ps before the port reference with the
derates.

The targets confirm the first: the banks' registers are 59.5 ps ahead of the
top's mean at SS and 33.3 ps at FF, against 30 ps (make-signoff-10 met it).
The clock stage had balanced them within 15 ps on its placement estimates
(bank 631.3 ps, top 624.9 ps, after three buffers ahead of the top).

The one clock pin over the clock slew limit is ``bank_rst_n[1]_reg/CLK``; the
clock stage's own count left one register clock pin over 60 ps at SS.

Scripts
-------

.. code-block:: text

   SCAN SHIFT PASS: 4 bank chains and 40 slice chains shift at their lengths
   MISS func SS: setup slack -17.2 ps
   FLAT TIMING FAIL: 4 of 4 sessions read, 1 misses
   TARGETS FAIL: 12 passed, 2 failed, 4 reported only

The reset simulation and the clock reports passed. Flat timing:

.. code-block:: text

   func   SS  -17.2  -58.4  8.0  0.0  wb_ready -> u_wb_arbiter.outstanding[8]_reg/D
   func   FF  144.4    0.0  0.2  0.0
   shift  SS  112.7    0.0  8.0  0.0
   shift  FF  365.6    0.0  0.2  0.0

Flat timing, with the banks' netlists in place of their views, finds the
arbiter paths and none into bank 6. The two failed targets are the clock
balance between the levels at SS and FF; utilization, Vt shares, outlines,
channels, orientation, routing layers and the read latency (9 on every bank)
passed.

ECO trial on this route (outside make)
--------------------------------------

In a second checkout at aade5e9, whose build held copies of this run's routed
top and its ECO extraction, the top's ECO was run with one more step ahead of
its setup repair: a bank input that misses setup from a register behind a
clock gate, where the gate's clock pin is fed by a balance buffer, loses that
buffer while the gate's enable and every register behind the gate keep
40 ps of setup slack. It ran at eight threads, not make's twelve:

.. code-block:: text

   issue gate u_issue.g_bank\[5\].u_gate.gate: 311 registers, D slack 48.6 ps, enable slack 79.6 ps, from u_bank5/acc_sector[6] at -1.5 ps
     balance buffer clk_core_balance_211_buffer taken off
   issue gate u_issue.g_bank\[6\].u_gate.gate: 311 registers, D slack 70.3 ps, enable slack 87.2 ps, from u_bank6/acc_epoch[0] at -5.4 ps
     balance buffer clk_core_balance_212_buffer taken off
   after earlier gate clocks: SS: worst setup slack -19.1 ps, TNS -39.2 ps
   after repair_timing: SS: worst setup slack -11.9 ps, TNS -28.9 ps; worst hold slack 11.5 ps
   after repair_timing: FF: worst hold slack 0.7 ps

Its detailed route stopped on DRT-1231 on the same pin as make's ECO
(``u_ingress1.entry_wdata[168]_reg/SE``), and the retry, at twelve threads,
routed clean after 1,899 s. The final stage, run as make runs it, read:

.. code-block:: text

   SS: worst setup slack -11.8 ps, TNS -28.5 ps; worst hold slack 11.6 ps, TNS 0.0 ps
   FF: worst setup slack 144.9 ps, TNS 0.0 ps; worst hold slack 0.7 ps, TNS 0.0 ps

against -24.7 ps (TNS -89.2 ps) and +0.7 ps for make's ECO. As in make's ECO,
the ECO's own reading after its route (-24.0 ps) was worse than the final
stage's.

``signoff run signoff/l2s_slice.toml -j 8 --only slack,clocks`` on that
layout, in the second checkout and into its own folder:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 420 s
           fail setup/func/SS: -0.011953 ns (at least 0), wb_ready to u_wb_arbiter.outstanding[8]_reg/D; 4 of 20891 endpoints miss, by 0.02892 ns in all

Its clocks item failed only on the clock slew of ``bank_rst_n[1]_reg/CLK``,
as above (port skew 35.6 ps). The four misses are all ``wb_ready`` into the arbiter (``outstanding[8]``,
``valid_q``, ``outstanding[7]``, ``count[0]``). Bank 6's ``acc_sector[1]`` has
+1.0 ps, and hold +0.7 ps at FF. The step is committed in flow/slice_eco.tcl
(the code that ran, with its comment reworded); no ``make signoff`` has run
it.

A first attempt ran the ECO script as a second round on make's ECO output
(``SLICE_ECO_ROUNDS=2``), with the step unable to find any register (its
instance lookup did not escape the brackets, mended before the run above). That
second round stopped in its setup repair:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver acc_sector\[49\]_reg/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'acc_sector\[54\]_reg/QN' and net '_06890_' at grid (315495, 102315): found route to 1 pins, expected 2

A timing-only trial of the same step on the final database (no route) moved
bank 6's ``acc_sector[1]`` from -24.7 ps to +1.5 ps, left hold at FF as it
was (+0.7 ps), and took the gate's enable slack from 87.2 to 63.8 ps.
