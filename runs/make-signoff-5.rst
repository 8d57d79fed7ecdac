make-signoff-5: both levels on the Specification's bank port budgets
=====================================================================

This is the first run with the bank built and signed off against the port
budgets of the Specification (Bank ports and budgets) and with ``scan_en``
timed in ``shift`` at both levels (commit e67920c). The bank now has pin
copies of ``hold``, ``wr_hold`` and ``wbq_count``, and SDFHx4 flops on the
325 outputs that cross the spine.

The machine had been replaced, and ``build`` was linked to an empty folder
under ``/var/cache``. We first ran ``make bank-gds bank-views`` (12 threads,
cores 0 to 11) from 04:44 to 06:07 on the working tree that became e67920c.
Its bank inputs equal those of 713586b: the later commits change only
assertions, comments and benches, and synthesis of 713586b gave a
byte-identical bank netlist, so make reran no bank stage after synthesis.
``make signoff`` then ran in the project's checkout at 713586b from 06:07.
Figures on SRAM paths rest on the macro's typical-only view, and the top's on
the bank's views, so both are estimates.

Stage times
-----------

============================== ===== ======= ===================================================
Step                           Start Minutes Outcome
============================== ===== ======= ===================================================
bank synthesis to placement    04:44 2       +14.5 ps at SS (ideal clock), spine outputs worst
bank clock tree                04:47 3       -24.2 ps at SS, TNS -297.3 ps (spine outputs)
bank global route and repair   04:49 2       -31.6 ps at SS, TNS -957.5 ps
bank detailed route            04:51 62      clean (14,978, 3,960, 3,699, 269, 25, 4, 4, 0)
bank ECO                       05:53 9       routed -35.8 ps; sizing left -35.8 ps (189 endpoints)
bank final, GDS and views      06:02 5       -36.4 ps at SS in the flow's report, +8.0 ps FF hold
bank sign-off run (-j 6)       06:07 18      SIGNOFF FAIL, 27 passed
top synthesis to power grid    06:07 3
top placement                  06:10 8       -219.1 ps at SS (scan inputs into banks 7 and 3)
top clock tree                 06:18 13      -120.4 ps at SS before the route's repair
top global route and repair    06:31 17      +1.6 ps at SS, hold 0.0 ps at FF after repair
top detailed route             06:48 70      clean (28,057, 6,192, 4,687, 187, 3, 3, 0)
top ECO                        07:58 58      +7.1 ps at SS, +8.0 ps FF hold; DRT-1231, routed again
top final and GDS              08:56 4       +3.9 ps SS setup, +3.4 ps FF hold (func, flow)
top sign-off run (-j 8)        09:00 55      SIGNOFF FAIL, 24 passed
============================== ===== ======= ===================================================

Bank
----

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        32 of 36 items passed
         fail output_setup/func/SS: -0.028307 ns (at least 0), wbq_data[43]_reg/QN to wbq_data[43];
              51 of 595 endpoints miss, by 0.4613 ns in all
         fail hold/shift/SS: -0.052211 ns (at least 0), scan_en to walker.closed_now[13]_reg/SE;
              12 of 16981 endpoints miss, by 0.5123 ns in all
         fail hold/shift/TT: -0.043679 ns, 12 endpoints;  hold/shift/FF: -0.040785 ns, 13 endpoints
   FAIL  record       setup_slack_ns -0.028307 (recorded 0.013231), wire_length_um 295,391 (275,720)
   SIGNOFF FAIL l2s_bank (not signed off): 27 passed; failed: slack, electrical, record

The bank's spine outputs miss the Specification's 150 ps inside by up to
28.3 ps at SS (TT +4.9 ps, FF +24.1 ps). The inputs from the spine (400 ps
outside) and every other budget are met. The spine flops were placed up to
90 um from their pins and their port buffers 11 um (median), which cost a
repair buffer and up to 33 ps of wire into the pin's 45 fF
(bank-spine-trials-1). The ECO stage sizes only and could not close it.

The other two failures come from our scan_en change. func holds scan_en low,
and the flow's buffer_ports and hold repair leave a net at a constant alone,
so the port has no buffer and its paths to 12 or 13 flops near the pins miss
hold in shift. Commit 60e8baf mends both (bank-spine-trials-1).

Everything else passed: hold in func (+8.0 ps at FF), clocks, sdc with the
new port budgets, constrained, exceptions, lvs, drc, routing, ir (0.435%),
power (70.75 mW, of which 63.29 mW the macros), gatesim 24 of 24, bench 15 of
15, coverage 100% of lines and branches, mutants 93.3%, and faults (1 of 1:
with the spine budgets put back at 150 ps outside, the sdc check fails).

Checks before the run
---------------------

ci-dry-run-19 ran ``.ci/run`` on a clean clone of e67920c (cores 12 to 14,
19 min). Its flow branch passed, with the bank's early check on the new port
budgets. Both function branches failed the design check, because the slice
bench had 14 runs and may have 12. The bank's mutants also left a new
survivor, the lost reset of the ``wr_hold`` pin copy. Commit 713586b runs the
two new slice cases inside ``wblink`` and adds a bank reset with the queue
full, which catches that mutant. In ci-dry-run-20 (``signoff run --only
lock,design,bench,coverage,mutants`` at each level on 713586b) both levels
passed. The bank's two survivors are those of bank-mutants-4, and the top's
survivor 97 is the one recorded before.

Flat timing's new check on ``scan_en`` was seen to fail on the old input: in
a development session of ``scripts/flat_timing.tcl`` (shift, SS, no SPEF) on
this run's placed netlists, the top's SDC of f6b3a43 gave ``FLAT ERROR: no max
path from scan_en is timed in shift mode``, and the SDC of 713586b timed it.

Top
---

.. code-block:: text

   FAIL  crossings    unlisted/shift: rst_core_n and rst_fabric_n into their synchronizers
   OPEN  electrical   slew/func/SS: 15 pins over; worst output30376/Y 0.345 ns (at most 0.32)
                      port_buffers: scan_en
   OPEN  slack        setup/shift/SS: -6.4893 ns, scan_en to u_bank7/scan_en; 8964 of 29615 endpoints
                      hold/shift/SS: -0.053505 ns, scan_en to u_core_reset.delayed_n_reg/SE; 18 endpoints
   FAIL  clocks       pending/*: nothing fails under the pending row l2s_slice:clocks
   FAIL  levels       l2s_bank: build/signoff/l2s_bank/report.json says FAIL
   OPEN  record       synth_cells, timed_endpoints, excepted_endpoints, setup and hold slack
   SIGNOFF FAIL l2s_slice (not signed off): 24 passed

On the new bank views the top meets func timing at every corner: setup
+9.9 ps at SS (+131.1 ps TT, +174.1 ps FF) and hold +0.1 ps at FF. The flow
read +1.6 ps after the global route's repair and +3.9 ps after its ECO. The spine outputs now leave the banks earlier, and the inputs from the
spine have more of the period at the top.

The shift failures are new with the timed ``scan_en``. Its input delay is
given against both clocks, so a path from the ``clk_fabric`` delay to a
``clk_core`` register (and the reverse) counts as a crossing and falls under
the 943.4 ps ``set_max_delay`` between the clocks. The net is a long chain of
BUFx16f from the west pin to bank 7, 3.8 ns at SS, within ``shift``'s own
10 ns. The SDC has to pair each delay with its own clock's
registers, which is open. Hold, and the missing port buffer, are the same
faults as the bank's, mended in 60e8baf and not yet run.

The reset crossing in shift was listed for func only, because ``scan_en`` was
held high in shift before. signoff/l2s_slice.toml now lists it for both
modes, and ``signoff run --only crossings`` passes on this run's build.
Clock slew passes (37.4 ps at TT), so the pending row for it is gone. Power
is 588.8 mW for the slice (566.0 mW the macros, estimate) and IR drop 2.13%.

The scan shift through every chain (bank 4 chains, top 40), the four-state
reset simulation and the clock reports passed.

Flat timing
-----------

``make flat-timing`` on both sign-off runs' netlists and SPEF:

======= ====== ============== ============== ================================================
Mode    Corner Setup WNS (ps) Hold WNS (ps)  Worst setup path
======= ====== ============== ============== ================================================
func    SS     -6.1           +5.1           wb_ready to u_wb_arbiter.outstanding[8]_reg/D
func    FF     +159.9         +3.4
shift   SS     -6,756.4       -35.3          scan_en, as at the top
shift   FF     -4,653.3       -20.2          scan_en, as at the top
======= ====== ============== ============== ================================================

The func miss is on a path that the top's sign-off, on the bank views, meets
with +3.9 ps. ``make targets`` then passed 14 of 14 (4 reported only), and
``make signoff`` ended after 3 h 59 min with bank-signoff, slice-signoff and
flat-timing failed.
