bank-eco-3: the bank's ECO on make-signoff-10's route, three trials
===================================================================

Three runs of ``flow/eco.tcl`` in a second checkout, each on the routed bank
of make-signoff-10 (``5_3_route.odb`` and its extracted SPEF), with eight
threads on cores 0 to 7. The flow at da395db is the third trial's.

Cause
-----

make-signoff-10's bank failed sign-off at -37.8 ps on 11 endpoints, all from
the input ``acc_sector[5]``, while the ECO had ended at -21.3 ps on a spine
output and had not listed ``acc_sector[5]`` at all. Two things were wrong.

The ECO read the SDC before any parasitics. ``at_mean_arrival`` then ranked
the registers by latencies without wire and chose one clocked 27 ps before the
mean that sign-off finds with the SPEF read first::

   flow session:  clock network delay (propagated)  298.09   (reference of acc_sector[5])
   sign-off:      data.lookup_id[6]_reg/CLK         0.3254

So every input budget in the ECO was 27 ps looser than sign-off's, and every
output budget 27 ps tighter. Read in sign-off's order, the routed bank shows
-55.4 ps at SS before repair.

The hold repair before the route had put an HB4xp67 and a BUFx4 on the port
net of ``acc_sector[5]`` (157 ps at SS), ahead of its input buffer. They were
for ``input_sector[5]_reg`` (34 ps of hold to spare at FF) and also delayed
the other branch of the input buffer, the tag select into ``hold_reg``,
``wr_hold_reg``, ``claim_reg`` and the walker's wait count, which has over
150 ps of hold to spare.

Trials
------

========================================== ============== ============== =========================
Trial                                      SS setup (ps)  FF hold (ps)   Worst endpoint at SS
========================================== ============== ============== =========================
make-signoff-10, sign-off                  -37.8          +8.1           acc_sector[5] to hold_reg
1: SDC after SPEF, HB4xp67 taken off       -8.5           +8.1           acc_sector[1] to hold_reg
2: as 1, BUFx4 off too, buffering allowed  -8.5           +8.0           acc_sector[1] to hold_reg
3: as 2 without buffering, clock buffers   +2.2           +8.0           acc_sector[1] to wait_count[6]
========================================== ============== ============== =========================

Figures are the ECO's own, on its extraction after the route again. In the
first trial the walk along the port net stopped after one delay cell, because
it counted the driver as a load. With both cells off and port nets held, the
hold repair put its delay only behind the input buffer, on the branch to
``input_sector[5]_reg``. Allowing the setup repair to buffer changed nothing
(the same 99 cells and 265 nets), so the third trial leaves it off again.

The rest of the miss is the early spine branch. ``hold_reg`` is clocked at
262.6 ps against the mean of 326.1 ps, and its output ``hold`` had 61.6 ps to
spare (``wr_hold`` 63.8 ps). The third trial gives such a flop a BUFx2 of its
own on its clock, and a second one, while its input misses the ECO's 15 ps
margin and its output keeps twice that::

   clock buffer 1 on hold_reg: input 3.4 ps, output hold 43.2 ps
   clock buffer 2 on hold_reg: input 19.8 ps, output hold 24.6 ps
   clock buffer 3 on wr_hold_reg: input 9.1 ps, output wr_hold 45.5 ps
   clock buffer 4 on wr_hold_reg: input 25.4 ps, output wr_hold 26.9 ps
   routed again: SS: worst setup slack 2.2 ps, TNS 0.0 ps; worst hold slack 25.5 ps, TNS 0.0 ps
   routed again: FF: worst setup slack 69.5 ps, TNS 0.0 ps; worst hold slack 8.0 ps, TNS 0.0 ps

The remaining worst paths, from ``acc_sector[1]`` through the tag select to
the walker's wait count (+2.2 ps), run on the main tree and were left. These
are the flow's figures with eight threads. make signoff runs the ECO with
twelve, and sign-off extracts its own parasitics, so the signed figure is in
make-signoff-11.

The bank's global-route stage also reads its SDC before any parasitics, and
its clock-tree stage before it estimates the finished tree. They were not
changed, because that would have run the bank again from its clock tree.
