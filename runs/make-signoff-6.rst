make-signoff-6: scan_en bounded between the clocks, and the bank's scan_en and spine placement
==============================================================================================

This run is the first through ``make signoff`` with the bank flow of 60e8baf
(``scan_en`` buffered and hold-repaired with func's case analysis lifted, and
the spine flops and port buffers placed by their pins) and with the top's
output port buffers made BUFx4f. ``make signoff`` started at 10:27 in the
project's checkout at d60e401. An early sign-off run then showed that the
false paths of d60e401 on ``scan_en`` fail the constrained check (no bound on
the crossing paths), so c42110a bounds those paths by one shift period
instead. It changes only ``constraints/l2s_slice.sdc`` and the
Specification, and it was committed at 11:19, before any stage of the top
ran, so the run is that of c42110a. Figures on SRAM paths rest on the
macro's typical-only view, and the top's on the bank's views, so both are
estimates.

Stage times
-----------

============================== ===== ======= ===================================================
Step                           Start Minutes Outcome
============================== ===== ======= ===================================================
bank placement                 10:27 2       +18.5 ps at SS (ideal clock); synthesis to power grid reused
bank clock tree                10:29 4       -19.9 ps at SS, TNS -159.5 ps
bank global route and repair   10:33 2       -26.4 ps at SS, TNS -521.7 ps
bank detailed route            10:35 71      clean (15,185, 3,827, 3,505, 253, 20, 5, 4, 4, 0)
bank ECO                       11:46 11      routed -29.5 ps; -27.5 ps after sizing, +7.9 ps FF hold
bank final, GDS and views      11:57 6
bank sign-off run (-j 6)       12:03 21      SIGNOFF OPEN, 27 passed
top synthesis to power grid    12:03 2
top placement                  12:05 13      -216.1 ps at SS (ideal clock)
top clock tree                 12:18 8       -129.3 ps at SS before the route's repair
top global route and repair    12:26 15      -52.8 ps at SS, hold +0.1 ps
top detailed route             12:41 75      clean (32,360, 6,131, 4,974, 204, 3, 1, 1, 1, 1, 0)
top ECO                        13:57 106     -48.0 ps at SS (TNS -181.2 ps), +5.0 ps FF hold; DRT-1231 twice
top final and GDS              15:43 3       the flow's final report as after the ECO
top sign-off run (-j 8)        15:43 4       stopped
reset simulation               15:43 1       RESET SIM PASS on the new netlists
============================== ===== ======= ===================================================

Bank
----

.. code-block:: text

   OPEN  electrical   slew/func/SS: 10 pins over; worst data.input_wdata[220]_reg/D 0.3977 ns
                      (at most 0.32), input4284/Y 0.3968 ns
   OPEN  slack        output_setup/func/SS: -0.012243 ns, epoch_idle[13]_reg/QN to epoch_idle[13];
                      15 of 595 endpoints miss, by 0.08075 ns in all
                      setup/func/SS: -4.7e-05 ns, starve_limit[0] to walker.limit[0]_reg/D
   OPEN  record       cell_area_um2 4857.3 (4682.1), setup_slack_ns -0.012243 (0.013231),
                      wire_length_um 2.9694e+05 (2.7572e+05)
   SIGNOFF OPEN l2s_bank (not signed off): 27 passed; open: slack, electrical, record

The spine outputs miss by 12.2 ps at SS (TT +26.3 ps, FF +46.2 ps), against
28.3 ps in make-signoff-5, and 15 of 595 miss instead of 51. The worst are
the flops on the ungated tree (``epoch_idle``, ``ev_walk``, ``ev_split``),
which the tree clocks late, and ``wbq_data[164]`` (-8.5 ps).
runs/bank-spine-trials-2 follows this up. ``starve_limit[0]`` misses by
0.05 ps on its path into the walker's limit register.

``scan_en`` has its port buffer, and hold in shift now passes at every
corner (+21.8 ps at SS, +7.9 ps at FF), so both faults of make-signoff-5 that
60e8baf addressed are gone. The new slew failure is at the input delay cells
(HB4xp67) of ``acc_wdata[209]``, ``[213]``, ``[217]`` and ``[220]``. Their
registers now lie beyond the band of spine flops, 15 um from the pins, and
the last slew repair of the bank is on the global route's estimate. In a
session on this run's routed bank, ``repair_design`` in the ECO on the
extracted wires left no pin over the limit, and the ECO's setup result moved
from -27.5 to -28.7 ps. That change is in ``flow/eco.tcl`` after the run.

Everything else passed: hold in func (+7.9 ps at FF), port skew (28.6 ps at
SS against 47.2 ps), clocks, sdc, constrained, exceptions, lvs, drc, routing,
ir (0.445%), power (70.61 mW), gatesim 24 of 24, bench 15 of 15, coverage,
mutants 93.3% and 100% of control, and faults.

Top
---

The top's flow ran through its routed ECO. Its figures, from the flow's own
reports at SS with the bank's views, were:

================================ ======================= =======================
Stage                            make-signoff-5          make-signoff-6
================================ ======================= =======================
placement (ideal clock)          -219.1 ps               -216.1 ps
global route, after its repair   +1.6 ps, hold 0.0 ps    -52.8 ps, hold +0.1 ps
routed, before the ECO           (not in the record)     -49.9 ps, TNS -597.7 ps
after the ECO, routed again      +7.1 ps                 -48.0 ps, TNS -181.2 ps
================================ ======================= =======================

At global route the worst endpoints were ``u_bank3/starve_limit[0]``
(-52.8 ps) and ``u_bank7/starve_limit[0]`` (-42.2 ps), ``scan_out[14]`` and
``scan_out[10]`` in func (-43.7 and -34.5 ps), and a few ``acc_wdata``
issue registers. The new bank takes more of the period on ``starve_limit``
behind its input (the bank's own path from that pin has no slack left), and
the top's net from ``CONTROL`` reaches every bank. The ECO's repair mended all
but one endpoint, and the final report's worst is ``scan_out[14]`` in func
(-48.0 ps), the end of chain 14 through bank 3, then an ``acc_wdata`` issue
register (-17.2 ps). In our own timing session on the routed database before
the repair (OpenROAD, SS, the ECO's extraction) that path read:

.. code-block:: text

   387.90 ^ u_bank3/clk_core (l2s_bank)
   953.06 v u_bank3/scan_out[2] (l2s_bank)          565 ps inside the bank
   1415.17 v scan_out[14] (out)                     seven repeaters to the west pin
   1354.99   data required time (output delay 188.7 ps, a fifth of the period)
   -60.18   slack (VIOLATED)

The ECO's detailed route stopped twice with DRT-1231 (a pin without access
point, on ``rd_data[755]`` and then on the SE net of ``rsp0_rdata[72]_reg``),
and the flow routed the changed nets again each time. The third route was
clean. We stopped the run four minutes into the top's sign-off run, to land
the results within the day, so the top's sign-off, the scan shift on the new
netlists, flat timing and ``make targets`` were not run. The four-state reset
simulation on the new netlists passed, and the clock reports were written. The top's fixes of this run (``scan_en`` bounded between the clocks
in shift, and the BUFx4f output port buffers) therefore have no sign-off
figure yet. Before the ECO, the flow's electrical report listed three slew
violators at SS (up to 0.358 ns at ``_41706_/B``) and no port buffer.

Checks beside the run
---------------------

An early sign-off run of the top (``--early`` on make-signoff-5's synthesized
netlist) in a clone of d60e401 failed the constrained check on the new false
paths:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: clk_core to clk_fabric: no bound on the paths to
              u_registers.u_ahb.u_held_gate.gate/SE, u_registers.u_ahb.u_rdata_gate.gate/SE;
              clk_fabric to clk_core: no bound on the paths to u_bank0/scan_en, u_bank1/scan_en and 43 more

With c42110a's bound of one shift period it passed 19 of 19. On
make-signoff-5's final top without parasitics (OpenROAD's timer, shift, SS)
the worst shift setup read -5,439 ps with the SDC of 713586b and +453 ps with
either form. ci-dry-run-22 ran the flow branch of CI (``make ci-flow``) on a
clean clone of c42110a on cores 12 to 14 in 7 min and passed: the bank's
placement and floorplan checks, and the early runs of both levels. The
function branches were not run again, since no RTL, testbench or
sign-off configuration changed after ci-dry-run-21.

The route pictures in ``runs/`` are drawn from this run's final GDS of both
levels by ``scripts/layout_picture.py`` (the top with the banks merged in).
The top's GDS is not signed off. The placement pictures are still those of
make-signoff-3.
