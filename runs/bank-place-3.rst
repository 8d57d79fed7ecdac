bank-place-3: bank placed at 56% with timing met
================================================

Commit a6bda6b, ``make bank-place bank-abstract`` on four threads: 7 min 31 s
from synthesis to the three abstract views. From ``4_place_report.txt``::

   worst setup slack 1.0 ps, TNS 0.0 ps
   worst hold slack -58.6 ps (ideal clock)
   core 11787.6 um2, macros with halos 4182.6 um2, cells 4245.1 um2
   utilization of the area left by macros and halos 55.8%
   standard cells 31610 (taps and endcaps left out)
     LVT    8459  26.8%
     RVT   19555  61.9%
     SLVT   3596  11.4%

The die is 136.080 x 90.180 um. The four scan chains hold 1,260 to 1,262
flops each. The worst paths start at ``acc_sector`` and end at the walker's
wait counter (+1.0 ps, 26 cells), which leaves no margin for the clock tree
and routing. Driving the wait counter from a registered copy of the walker's
check against the access on the pins would free that path. The hold figure is
the SRAMs' 50 ps input hold against an ideal clock and is left for the clock
tree step.

``scripts/check_floorplan.py --level l2s_bank`` passed 13 of 13 targets on
this database (utilization 55.8%, no cell in a macro keep-out, macros in
mirrored pairs with the mask macro in the middle, every pin on the south edge
at M5, 5,046 scan flops in four chains of at most 1,262). On the floorplan
database of the same run, before the scan swap, it failed as it should::

   FAIL utilization: 49.8% of the area left by macros and halos (3785 / 7605 um2), target 56.0% +- 2.0
   FAIL scan/flops: 5046 registers, 5046 without scan
