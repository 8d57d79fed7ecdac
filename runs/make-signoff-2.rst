make-signoff-2: make signoff on make-signoff-1's build, with the new views
==========================================================================

We ran ``make signoff`` on a clone of commit d94d729 beside the project's
checkout, on the build folder that make-signoff-1 left. Stages are stamped on
the content of their inputs, so the bank's synthesis to route was taken over
unchanged, and its ECO, final stage and views ran again because
``flow/eco_procs.tcl`` had changed. The bank's views changed (below), so the
top ran again from synthesis. This is not a run from a clean checkout, and its
times do not count for the six-hour aim. The changes that it tried:

* The Liberty views put a 150 ps ``max_transition`` on every data input,
  with setup constraints written at that slew and hold constraints at an
  ideal slew (d94d729).
* The top's ECO repairs slew with a 5% margin in place of 20% (d94d729).
* From 7e1b98f and f0312e5, not yet run before: the early derate of 0.905 on
  the bank models, and clock leaf drivers sized in the clock stage.

Figures on SRAM paths rest on the macro's typical-only view, and the top's
figures rest on the bank's views, so both are estimates.

Stage times
-----------

Minutes from the start of ``make signoff`` (02:51).

============================== ====== ======= ====================================================
Step                           Start  Minutes Outcome
============================== ====== ======= ====================================================
bank ECO, final, GDS, views    0      10      FF hold -2.2 to +7.2 ps, setup +21.7 ps, as before
bank sign-off run (-j 6)       10     about 30 SIGNOFF PASS, 29 passed, lock checked this time
top synthesis and floorplan    10     1       power grid taken over unchanged
top placement                  11     6       -190.1 ps at SS (scan inputs into banks 3 and 7)
top clock tree                 17     12      -101.5 ps SS setup, -3.0 ps FF hold
top global route and repair    29     18      -25.4 ps SS setup (``wb_data`` outputs), +0.1 ps FF hold
top detailed route             47     72      one marker left after 49 rounds (below)
top ECO                        120    37      stopped on ``DRT-1231`` in the router (below)
============================== ====== ======= ====================================================

The bank's whole run gave::

   SIGNOFF PASS l2s_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's route went 27,795, 5,797, 4,416, 172, 24, 7, 6, 6 and then one
marker for 41 more rounds, which it left: an M2 spacing marker between
``req0_wdata[243]`` and the top's obstruction over bank 1, at the bank's
west edge (x = 147.3 um, y = 189.45 um).

The ECO found the route at -48.8 ps setup at SS (TNS -384.8 ps) and -14.4 ps
hold at FF (TNS -1,233.8 ps). Its repair reached -6.7 ps setup and +8.0 ps
hold on estimates. With the 5% margin, slew repair took 45 nets (228 in
make-signoff-1), but hold repair put in 299 buffers (6 in make-signoff-1), so
1,169 cells and 2,391 nets changed, about as many as before. The router's
first round took 15.7 minutes at 12 threads and left 5,294 markers, and its
second left 724. It then stopped::

   [ERROR DRT-1231] Pin rsp1_rdata\[175\]_reg/SE does not have access point

The pin is the scan enable of an egress register, on a net that the ECO had
not touched. make signoff went on with the steps that did not need the top's
final database. The top's sign-off run found none (``SIGNOFF FAIL l2s_slice
(not signed off): 6 passed``). The hand-off step then started the ECO again
through its own make, at the default four threads and over the stopped
session's log. That explains the second ECO of make-signoff-1, whose first
session also stopped about 30 minutes in. We stopped make signoff at 169
minutes, ran the ECO again through make at 12 threads, and it stopped in the
same place with the same figures (5,294 and 724 markers).

Findings
--------

**Input slew of the bank views.** In make-signoff-1's routed top, the slew at
the banks' 2,784 data input pins was 95 ps in the median, 187 ps at the 90th
percentile and up to 437 ps at SS, and no limit applied, because the model had
none. Written from the same bank at input slews of 100, 190 and 320 ps, the SS
model's setup constraints grew by 32, 63 and 101 ps on average and its hold
constraints fell by 36, 66 and 100 ps. The views now put a 150 ps limit on
every data input, with setup at that slew and hold at an ideal slew. On this
run the top's timing before the route was worse than in make-signoff-1 (-25.4
against -0.4 ps after the repair at global route), mainly on the scan inputs
into the far banks and the ``wb_data`` outputs.

**Hold buffers ahead of a clock gate enable.** The worst routed setup path ran
from ``req1_valid`` through two hold buffers (``hold35297``, ``hold32447``,
104 ps together) on the port net into the enable of the ingress slot's clock
gate, whose clock arrives 195 ps before the register mean. The hold repair at
global route had put them on the port net, ahead of the branch to the
registers that needed them. That repair now holds the port nets, as the ECO's
does (5026fb1).

**Wire capacitance at global route.** The route's netlist is the global
route's, so every net can be compared. Extraction read more capacitance a
micron than the platform's layer values on M2 to M6 and less on M7 (the median
over the nets of 20 um or more that keep 70% of their length on one layer):

====== ====== ====== ====== ====== ====== ======
Layer  M2     M3     M4     M5     M6     M7
====== ====== ====== ====== ====== ====== ======
Ratio  1.04   1.13   1.10   1.03   1.19   0.88
====== ====== ====== ====== ====== ====== ======

Along the worst setup paths, net loads grew by 10 to 33% and delays by up to
73 ps from the global route to extraction. With the layer values scaled by
these ratios, the global route of this run read four of those paths as shown
below, closer to the extracted figures. The top's global-route sessions now
use the scaled values (e085d55).

================================================ ======== ======== =========
Endpoint                                         Global   Scaled   Extracted
================================================ ======== ======== =========
``acc_valid[5]_reg/D``, SS setup                 +54.3    +19.7    -31.2
``u_wb_arbiter.outstanding[4]_reg/D``, SS setup  -2.6     -6.4     -29.3
``acc_wdata[3]_reg/D``, SS setup                 +16.7    -14.6    -21.6
``u_ingress1.entry_wdata[30]_reg/D``, FF hold    +0.5     -4.8     -14.4
================================================ ======== ======== =========

**DRT-1231.** A stopped ECO session now starts again on its repaired database
(``5_3_eco_placed.odb``) with the named pins' nets routed from scratch, at most
twice, and each stopped log is kept. make signoff hands off only the bank when
the top's flow has failed (ac5a396).

The ECO, routed again
---------------------

To finish the run we ran the repaired database through the new retry path by
hand (``ECO_RETRY_PINS`` with the pin above, ``flow/slice_eco.tcl`` of
ac5a396 copied over the clone's for that session alone, then put back so that
the stage's stamp still matched). Its router went 5,320, 728, 669, 26 and then
one marker to its limit of 20 rounds, without another ``DRT-1231``. The
session took 2,281 s. The last marker is again the M2 spacing marker of
``req0_wdata[243]`` at bank 1's west edge (now at y = 199.2 um). The pin sits
on M7 at x = 160.1 um over bank 1, and the router takes the net down the
channel between banks 0 and 1. The cause is not yet known. The final stage
and GDS then ran through make (130 s):

=========================== ================ ================ ===============
Figure                      Route            ECO estimate     ECO routed
=========================== ================ ================ ===============
SS setup                    -48.8 ps         -6.7 ps          -9.8 ps
SS setup TNS                -384.8 ps        -6.7 ps          -22.9 ps
FF hold                     -14.4 ps         +8.0 ps          -1.0 ps
slew over 0.32 ns at SS     93 pins          n/a              80 pins
router markers              1                n/a              1
=========================== ================ ================ ===============

The worst setup endpoint stays ``acc_valid[5]_reg/D`` (-9.8 ps), and the only
hold miss is ``u_wb_arbiter.count[1]_reg/D`` (-1.0 ps). The slew misses are
the far loads of placement buffers that drive 79 to 118 pins
(``place22230``, BUFx10, 112 loads, up to 414.7 ps). The ECO's slew repair
left these nets unchanged, and we have not found out why. The slew there
comes from the wire more than from the driver. They read lower at global
route, where the capacitance was underestimated, which the scaling of e085d55
is meant to correct.

The top's sign-off run
----------------------

``signoff run signoff/l2s_slice.toml -j 8`` on that final database. Passed:
lock, size, structure, coverage, bench (16 of 16), design, equiv, crossings,
placement, gatesim (24 of 24), rtl, power, lvs, grid, mutants, macros,
parasitics, corners, ir, exceptions, constrained and sdc. Hold passes at every
corner. Open or failed::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.009759 ns (at least 0), u_ingress0.entry_bank[0]_reg/QN to acc_valid[5]_reg/D; 7 of 20571 endpoints miss, by 0.03538 ns in all
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 80 pins over; worst _34191_/A3 0.4041 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 106.59 ps (at most 60), bank_rst_n[3]_reg/CLK; 2 of 8881 pins over
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M2: 1 ... req0_wdata[243] at 147.305 199.215 um

The clock slew miss is one leaf over the bank reset registers, which stand
beside far-apart banks. The clock stage's leaf sizing had left three pins
over 60 ps at SS on this tree. The DRC deck passed (302 of 1,508 windows,
no judged marker), and levels passed. The record check failed on the cell
area (7,250.5 um2 against 7,057.4 um2 in runs/signoff.csv, from
slice-signoff-8). The verdict was ``SIGNOFF FAIL l2s_slice (not signed off):
25 passed; failed: routing, record; open: slack, clocks, electrical``.

What was not run
----------------

* Flat timing, the scan shift and reset simulations, the clock reports, the
  targets script and the hand-off views on this database.
* The fixes made after the run (5026fb1, e085d55, ac5a396) have not been
  through a run. The retry path of ac5a396 ran once, by hand, as above, but
  not through make.
* The stage times are from a build folder that already held the bank's
  route, so they do not measure ``make signoff`` from a clean checkout.
