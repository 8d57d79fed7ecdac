bank-depth-sweep: snapshot queue depth against the cell estimate
=================================================================

The bank was synthesized with ``flow/synth.tcl`` at each snapshot queue depth
the requirements accept, with the RTL of commit 3e2853c (SS corner, LVT, RVT
and SLVT, the nine macros and the clock gates counted).

===== ======= ========= ===== =====
DEPTH Cells   Area um2  Flops ICGs
===== ======= ========= ===== =====
2     29,756  6,011     4,445 264
3     31,165  6,188     4,747 265
4     31,218  6,261     5,046 266
5     31,459  6,385     5,347 267
6     33,212  6,550     5,647 268
===== ======= ========= ===== =====

Every depth lies 35 to 51% above the requirements' estimate of 22,000 cells,
so the depth cannot bring the bank near it. A per-module synthesis on generic
gates put most of the bank in the tag and dirty flops with their three
256-way read ports (about 10,800 cells) and in the drain walker's per-sector
closed-epoch lookup (about 10,100). The snapshot queue was about 3,600.

DEPTH 2 is nearest the estimate, but there the write reservations (the unseen
write and the one kept free) take both entries, so the walker never finds a
free entry and claims only through its starvation hold: 37 cycles after
``closed`` with the default limit, against 5 at depth 3 to 6 (bank RTL scratch
bench). The slice testbench at DEPTH 2 (run bank-depth2-bench) hangs in
``+test=splits``. Depth 3 saves 53 cells over depth 4. Choosing depth 2 would
cut the walker's function to approach an estimate, which we do not do, so
DEPTH stays at the plan's 4.
