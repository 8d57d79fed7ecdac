bank-place-1: first placement of the bank
=========================================

The bank RTL of commit 3e2853c went through ``make bank-place`` with the flow
that commit 51d4f03 recorded, except that the floorplan allowed 10% of cell
area for growth in repair, the clock tree and the SRAM hold buffers
(``repair_growth 1.10``) and used the plan's aspect ratio (1.44). Placement
took 307 s on four threads. From ``4_place_report.txt``::

   worst setup slack -0.5 ps, TNS -1.5 ps
   utilization of the area left by macros and halos 51.7%
   standard cells 31678 (taps and endcaps left out)

Timing was within the -47 ps target. The worst path ran from ``acc_sector``
through the early tag read to the walker's wait counter (21 cells, about
290 ps of it buffering the fanout of ``acc_sector``).

``scripts/check_floorplan.py`` failed this database on the utilization target
(56% +- 2 points), which is also its first failure on a bad input::

   FAIL utilization: 51.7% of the area left by macros and halos (4251 / 8216 um2), target 56.0% +- 3.0

Repair at placement had added 1.7% to the scan netlist's area, not 10%. We
define the target on the placed bank, so the next run sized the die with
``repair_growth 1.02``. The tolerance was then tightened to 2 points.
