bank-route-7: channel straps, clock leaves on separate strap pairs, setup margins
=================================================================================

``make bank-gds bank-views`` (six threads on cores 0 to 5) on commit 583266e,
from an empty build folder on a new machine. The flow's figures are read at
the final stage with extracted parasitics.

bank-signoff-5 had left two misses with a cause in the flow:

* Setup -15.8 ps on the ``acc_sector`` paths into ``wr_hold`` and the walker's
  wait count, which read +8.6 ps at global route and -0.0 ps at placement,
  where repair aimed at zero. Repair now aims 25 ps above zero at placement
  and in the clock stage, and 40 ps at global route.
* Static drop VDD 0.63% and VSS 0.85%, worst at the top rows of the pin
  channels between macros. The grid's own estimate (``analyze_power_grid``
  on the global-route database at TT, used only to compare grids) showed
  each channel's rows reaching a single strap pair's one-cut stacks over up
  to 3.4 um of 18 nm M1 rail, and two SRAM clock leaves on one pair. The
  power stage now copies a channel's strap pair, with its rail stacks and M6
  vias, into each channel gap wider than 3 um (six pairs in five channels),
  and the clock stage puts each SRAM clock leaf on a pair of its own.

================================== ============== ==============
Grid estimate (analyze_power_grid)  VDD            VSS
================================== ============== ==============
one-cut stacks, bank-route-6 grid  0.95%          1.17%
two-cut stacks                     0.71%          0.77%
three-cut stacks                   0.63%          0.74%
one-cut, channel straps            0.49%          0.65%
two-cut, channel straps            0.37%          0.36%
one-cut, channel straps, this run  0.59%          0.57%
================================== ============== ==============

These are relative figures; sign-off's solver read 0.63%/0.85% on the first
row's grid.

========================= ============== ==============
Figure                    bank-route-6   this run
========================= ============== ==============
Placement WNS at SS (ps)  -0.0           +25.8
Utilization, placement    55.3%          55.3%
SLVT share, placement     9.9%           10.0%
Clock tree WNS (ps)       -3.2           +20.5
Setup at global route     +8.6 ps        +26.8 ps
Hold at global route      +6.9 ps (FF)   +7.3 ps (FF)
Hold buffers              945            951
Utilization, routed       61.5%          61.5%
Router rounds             7              8
Markers by round          11,963 / 1,892 / 1,119 / 11 / 4 / 4 / 0   12,460 / 1,773 / 1,240 / 49 / 3 / 1 / 1 / 0
Detailed route            146 min        85 min
Final SS setup            -6.8 ps        +15.6 ps
Final FF hold             +4.1 ps        +0.4 ps
========================= ============== ==============

The whole flow, grid to views, took 88 minutes. The route is clean again and
needed about 60% of the time of bank-route-6, still above the hour aimed at.
Hold at FF came out at +0.4 ps, less than the margin that flat timing takes
from a block. The sign-off run of this database is bank-signoff-6.
