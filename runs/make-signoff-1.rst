make-signoff-1: the first make signoff from a clean checkout
============================================================

We ran ``make signoff`` on a clean clone of commit 8d76fa8 with an empty
build folder, on this machine alone (15 cores, 48 GB). The build folders
of earlier sessions were gone, so every stage ran from the sources. The
commit runs independent steps side by side: the bench from the start, the
bank's sign-off beside the top's flow, and the hand-off views, scan shift,
reset simulation and clock reports beside the top's sign-off. The bank's
stages take 12 threads on cores 0 to 11 and the top's routes 12 threads.

Figures on SRAM paths rest on the macro's typical-only view, and the top's
figures rest on the bank's views, so both are estimates.

Stage times
-----------

Times are wall-clock minutes from the start of ``make signoff`` (21:12).

=============================== ======== ======== ================================================
Step                            Start    Minutes  Outcome
=============================== ======== ======== ================================================
bench (cores 12 to 14)          0        7        12 of 12 runs pass
bank synthesis to global route  0        7        SS setup +31.7 ps, FF hold +3.7 ps at global route
bank detailed route             7        75       clean in 12 rounds, as bank-route-9
bank ECO, final, GDS, views     82       11       FF hold -2.2 to +7.2 ps, setup +21.7 ps
bank sign-off run (-j 6)        93       about 30 SIGNOFF PASS, beside the top's flow
top synthesis to global route   93       38       SS setup -0.4 ps, FF hold -0.1 ps after repair
top detailed route              131      62       clean in 6 rounds (router 60.8 min)
top ECO in make                 193      30       ended with an error (below)
top ECO again, by hand-off       223      over 79  third router round running at the end
=============================== ======== ======== ================================================

make's ECO session ended with an error at 223 minutes, and the log of that
session was overwritten by the second one, so its cause is not recorded.
make-signoff-2 later stopped at the same point with ``DRT-1231`` (a pin
without an access point), which is the likely cause here too. make
signoff went on with the steps that did not need the top's final database and
ended at 302 minutes with ``failed: slice-flow slice-signoff handoff
scan-shift reset-sim clock-reports flat-timing targets``. The top's sign-off
run found no final database (``SIGNOFF FAIL l2s_slice (not signed off): 5
passed``), and the scripts stopped on missing inputs.

The hand-off step, which runs beside the top's sign-off, then started the
ECO again through its own make, at the slice flow's default of four threads
and over the stopped session's log. make signoff now hands off only the bank
when the top's flow has failed. The second session found the route at -31.0 ps setup at SS and -19.0 ps hold at FF
(TNS -795.9 ps), much as slice-route-7. Its repair reached +4.0 ps and +8.0 ps
on estimates, resized one clock leaf driver (clknet_leaf_20), and changed
1,229 cells and 2,439 nets. Repair and legalization took about four minutes.
At four threads the router's first round took 36.5 minutes and left 7,270
markers, and its second took 35.1 minutes and left 744. The third round was
running when the session ended, so the top's final database, its sign-off
run, the hand-off views, the scripts and the run's total time are not known.

Findings on the run's databases
-------------------------------

We probed the run's databases on the three free cores while it ran. Three
causes came out, and the flow was changed after the run for two of them.

**Bank models and the early derate.** In the bank's own session at FF, the
path from ``rd_data[184]_reg`` to its port reads 219.0 ps early and 251.8 ps
late (the clock network alone 150.6 and 173.4 ps, with the 0.95 and 1.05
derates). The FF model's arc holds one table, 240.7 to 346.0 ps over load,
which is the late delay. The top then derated it early by 0.95 once more.
On the placed top the arc into ``u_response.capture_data[952]_reg`` read
229.8 ps with the old constraints and 218.9 ps with an early derate of 0.905
(0.95 / 1.05) on the ``l2s_bank`` cell, within 0.1 ps of the bank's own
early figure. That is the 11.4 ps by which the top read this hold path
better than flat timing in slice-signoff-6. A late derate of 1.0 on the bank
cell failed sign-off's sdc check in an early run (``l2s_bank -late: under
5%``), so only the early derate went in (7e1b98f), and the early run then
passed 21 of 21 sdc items.

**Clock leaves.** On the tree of this run (``5_cts.odb``, placement estimate,
M5 clock wires) four leaves read over 60 ps at SS, the worst
``clknet_leaf_20_clk_core_regs`` at 88.8 ps with a BUFx8 over five registers
that lie far apart (bank reset registers and ``ack_error_q``). Routed, it read
81.9 ps. This is the leaf whose ECO resize sent it to M2 in slice-eco-3. The
global router keeps only clock nets that drive no register on the clock
layers, so a leaf net routed again by the ECO may take any signal layer. The
clock stage now sizes leaf drivers up to BUFx24 until the register clock pins
read 60 ps at SS (f0312e5). On this run's tree, before its repair, that made
six drivers larger, and two pins stayed over 60 ps, the worst at 70.1 ps
(about 53 ps at TT by the ratio of slice-signoff-7).

**Input constraints of the bank models.** The model's setup and hold
constraints are single values, computed with an ideal slew at the pin,
because the views' SDC drops ``set_driving_cell``. An SS view written with a
BUFx4 driving every data input (``all_inputs -no_clocks``) read setup
constraints up to 19.4 ps larger (``acc_wdata[75]``) and hold constraints up
to 18.5 ps smaller, and ``acc_sector[5]`` 10.2 ps more setup. Part of that is
the driving cell's own delay, which the top already counts, so this view is
not right either. The flat setup miss into bank 7's walker is likely of this
kind, and it is open.


Bank
----

The bank's route came out as in bank-route-9 at six threads: clean in 12
rounds (14,113, 3,641, 3,412, 172, 25, 8, 7, 7, 1, 1, 1, 0 markers), and the
same slack before and after its ECO. At 12 threads the router took 75
minutes against 115. The bank's whole sign-off run gave::

   SIGNOFF PASS l2s_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable because the clone lay outside the project
folder, where the command finds no locked limits to compare. The clone for a
release run must sit beside the project's checkout, so that the check runs.

What was not run
----------------

* The top's ECO, final stage, GDS, sign-off run and hand-off views, and the
  scan shift, reset, clock report, flat timing and target scripts: the
  session ended first.
* The fixes for the bank models' early derate and for the clock leaves have
  not been through a run. The input constraint finding has no fix.
* ``--record`` was not given to the bank's run. Its record check passed 39
  of 39 items against the rows that bank-signoff-11 wrote (setup +13.2 ps,
  hold +7.2 ps, 70.47 mW, 31,158 cells after synthesis).
