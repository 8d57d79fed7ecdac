Integration notes
=================

The slice is delivered as one hard block, ``l2s_slice``, of 575.424 x
256.500 um (the outline frozen with the RTL, see Specification, Outlines at
RTL freeze). It contains eight placed copies of the hardened bank
``l2s_bank`` in two rows of four, with the top logic in a 70 um spine between
the rows. The block routes signals on M1 to M7 and uses M8 and M9 for its
power mesh only. Its ports and their behaviour are given in Interface, and
its floorplan and budgets in the Specification. Figures below name the run of
``runs/`` that made them.

Hand-off views
--------------

``make handoff`` writes the views of both levels, and ``make bank-handoff``
and ``make slice-handoff`` each write those of one level. Each level gets a
folder, ``build/handoff/l2s_bank/`` and ``build/handoff/l2s_slice/``, with the
files below (LEVEL is the name of the level). Chip integration needs only the
slice views, whose LEF and Liberty describe ``l2s_slice`` as a block for the
chip. The bank views are included because the slice netlist, SPEF and flat
timing refer to them.

The hand-off targets only copy files that the targets of that level write in
its build folder (``build/l2s_bank/`` or ``build/l2s_slice/``), and they make
those targets first. The GDS comes from ``make bank-gds`` or ``make
slice-gds``. All other files come from ``make bank-views`` or ``make
slice-views``, which run ``flow/abstract.tcl`` on the final database once for
each corner and once more for the ``shift`` constraints, and write into the
level's ``views/`` folder.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - File
     - Written by, in the build folder
     - Contents
   * - ``LEVEL.gds``
     - ``make bank-gds``, ``make slice-gds`` as ``6_final.gds``
     - the layout, with the banks merged in for the slice
   * - ``LEVEL.lef``
     - the views target, SS session
     - outline, signal and supply pins, routing blockages
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the views target, one session a corner
     - timing models of the ports, written from a copy of the SDC without
       its ``set_driving_cell`` line, because the model would otherwise
       count the driving cell of the clock port into each arc. Each
       clock-to-output arc holds the late delay with the level's derates
       (0.95 early, 1.05 late) already in it. An early derate of 0.905
       (0.95 / 1.05) gives the early delay back, as the slice constraints
       do for the bank models. A late derate applied again counts twice,
       which is pessimistic only. The setup and hold constraints come out
       of ``write_timing_model`` without the derates, so each input's
       constraints are moved by what the derates take from its worst
       slack, timed from the clock pin's edge (14 ps of hold on the bank's
       ``acc_sector[5]`` at FF in views-ocv-1). Each data input has a
       ``max_transition`` of 150 ps. Its setup constraint is computed at
       that slew and its hold constraint at an ideal slew, because the
       model holds one value per check and a bank's constraints move by
       about a third of the input slew. Both therefore hold for any slew up
       to the limit
   * - ``LEVEL.v``
     - the views target, SS session
     - netlist without fillers and taps (for the slice, with the banks as
       instances)
   * - ``LEVEL_physical.v``
     - the views target, SS session
     - netlist with all cells and the supply pins, for LVS
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the views target, one session a corner
     - extracted parasitics at each corner. Because ASAP7 has one set of
       extraction rules, the three files hold the same parasitics. In the
       bank views of make-signoff-3 they differ only in the date line
   * - ``LEVEL_func.sdc``
     - the views target, SS session
     - the constraints of the ``func`` mode
   * - ``LEVEL_shift.sdc``
     - the views target, shift session
     - the constraints of the ``shift`` mode

The views step also writes ``LEVEL_clock_SS.txt``, ``LEVEL_clock_TT.txt``
and ``LEVEL_clock_FF.txt`` beside the Liberty models, each with the mean
register clock arrival of ``clk_core`` at its corner (see Clocks). The
hand-off targets do not copy them. No run in ``runs/`` has made the hand-off
folders or the slice views yet.

The SRAM macros (``fakeregfile_128x64``) are empty in the GDS, as the PDK
ships them, and the stream-out allows empty cells for them alone. Paths
through the macros rely on the typical-only SRAM model of the PDK, and the
Liberty views are therefore estimates on those paths.

Pins
----

============ ================================================ ====== ========
Edge         Place and order                                  Layer  Pins
============ ================================================ ====== ========
north        above the two middle banks, port 0 over the      M7     1,154
             western one and port 1 over the eastern one,
             control next to the centre line and byte lanes
             outward (``be``, write and read data of one
             byte together)
south        centred on the middle channel, control first,    M7     313
             then ``wb_mask`` and ``wb_data`` by byte lane
west         at the end of the spine, from north to south:    M4     179
             release, core clock, reset and scan, then
             fabric clock, reset and scan, then AHB-Lite
============ ================================================ ====== ========

The positions of all pins of both levels are in the Pin order tables, which
``make pin-tables`` writes, and in the LEF. The north and south pins reach
the spine over a bank row, which leaves only M7 free for them.

Port budgets of the slice
-------------------------

All budgets count from the mean clock arrival at the registers of the slice
(``at_mean_arrival`` in ``constraints/l2s_slice.sdc``), not from its clock
pin. The minimum delay is zero on all inputs and outputs.

============================================== ============== ========= =========
Ports                                          Clock          Outside   Inside
============================================== ============== ========= =========
request in, ``req{p}_ready`` and response out  ``clk_core``   380 ps    535 ps
writeback out, ``wb_ready`` and acknowledge in ``clk_core``   470 ps    445 ps
release                                        ``clk_core``   520 ps    395 ps
AHB-Lite                                       ``clk_fabric`` 1.25 ns   1.175 ns
``scan_in``, ``scan_out`` (chains 0 to 38)     ``clk_core``   188.7 ps  726.7 ps
``scan_in[39]``, ``scan_out[39]``              ``clk_fabric`` 500 ps    1.925 ns
============================================== ============== ========= =========

Inside is the period less the outside part and the setup uncertainty (28 ps
on ``clk_core``, 75 ps on ``clk_fabric``). The scan ports get a fifth of
the clock period (2 ns in ``shift``). Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. ``rst_core_n`` and
``rst_fabric_n`` reach only their synchronizers at the west end and are
bounded to 470 ps and 1.25 ns there, without a hold check.

Bank port budgets
-----------------

The port budgets of the bank follow from what the top does with each port.
The table gives the figures of ``constraints/l2s_bank.sdc``, which equal those
of ``signoff/l2s_bank.toml``, counted from the mean clock arrival at the bank
registers. Inside is the period (943.4 ps) less the outside part and the
28 ps setup uncertainty. All minimum delays are zero. Inputs are driven by a
``BUFx4_ASAP7_75t_R``. The outputs to a register beside the bank load 4 fF.
The outputs that cross the spine load 45 fF, the 260 um of wire to the spine
centre at the kit's mean signal wire of 0.173 fF/um. The Wire column gives
the figure of the Specification.
The figure in brackets is the longest distance along x and y between a bank
pin and the top register on its path, as read from the DEF of the placed top
of slice-route-2.

.. list-table::
   :header-rows: 1
   :widths: 22 34 18 10 8 8

   * - Ports
     - Top side
     - Wire
     - Constraint
     - Outside
     - Inside
   * - ``acc_*``
     - issue register beside the bank
     - about 20 um (119 um)
     - input delay
     - 150 ps
     - 765 ps
   * - ``rst_n``
     - the bank's reset flop beside the bank
     - about 20 um (86 um)
     - input delay
     - 150 ps
     - 765 ps
   * - ``rd_*``
     - response capture beside the bank
     - about 20 um (116 um)
     - output delay
     - 150 ps
     - 765 ps
   * - ``hold``, ``wr_hold``
     - no register. In the same cycle they gate the issue decision of the
       top at the spine centre (the valid bit of the issue register beside
       the bank and the ingress pops)
     - up to 260 um
     - output delay
     - 765 ps
     - 150 ps
   * - ``wbq_count``
     - the arbiter's ``queue_count`` register at the spine centre
     - up to 260 um (310 um)
     - output delay
     - 765 ps
     - 150 ps
   * - ``wbq_valid`` and the entry
     - AND-OR chain along the half spine into the arbiter's output buffer
       at the spine centre
     - up to 260 um (354 um)
     - output delay
     - 765 ps
     - 150 ps
   * - ``epoch_idle``, ``ev_split``, ``ev_walk``, ``err_ack``
     - the release sequencer's idle register (an AND of the eight banks)
       and the input registers of the event counters and ``ERROR``, in the
       spine
     - up to 260 um (437 um)
     - output delay
     - 765 ps
     - 150 ps
   * - ``wbq_grant``, ``ack_*``
     - the arbiter's grant and acknowledge registers. The acknowledge
       registers and the grant logic stay at the spine centre; the grant
       register itself drives only the bank and its stage copy, and the
       placer may move it towards the bank
     - up to 260 um (374 um)
     - input delay
     - 400 ps
     - 515 ps
   * - ``closed``
     - the release sequencer's closed register, in the spine west of the
       centre
     - up to 260 um (476 um)
     - input delay
     - 400 ps
     - 515 ps
   * - ``starve_limit``
     - a copy of ``CONTROL``'s field registered beside the bank (``CONTROL``
       itself is at the west end)
     - 4 to 48 um from the bank's outline in make-signoff-12 (476 um to
       ``CONTROL`` in slice-route-2)
     - input delay
     - 400 ps
     - 515 ps
   * - ``scan_in``, ``scan_out``
     - the slice's west pins with no register
     - (613 um, pin to pin)
     - both
     - 665 ps
     - 250 ps
   * - ``scan_en``
     - the slice's west pin with no register. Held low in ``func`` and timed
       in ``shift`` only, at 10 ns
     - (613 um, pin to pin)
     - input delay
     - 150 ps
     - 9,822 ps

All rows agree with the Specification (Bank ports and budgets). The bank
drives each output that crosses the spine from a register at the pin (an
``SDFHx4``). The holds and the queue count have copies of their own for the
pins, because the originals also feed logic in the bank. The top times these
paths with the bank views, and flat timing with the bank netlist. In
make-signoff-11 the bank met every budget at every corner, with +5.6 ps on the
worst output that crosses the spine (``wbq_data[100]`` at SS).

Clocks
------

``clk_core`` runs at 1.06 GHz (943.4 ps) and ``clk_fabric`` at 400 MHz
(2.5 ns). The two are asynchronous, and all crossings between them inside the slice
are synchronized. In scan shift both run at 100 MHz (10 ns). Both enter at the
west edge. ``clk_fabric`` may stop outside a reset. The core side does not use
it, and register accesses wait until it runs. Because the port budgets count
from the mean arrival at the slice registers, the chip clock tree must balance
the registers of neighbouring blocks against those of the slice, that is,
against its clock pin plus the insertion below.

The insertion delays below come from the clock reports on the final
databases of both levels in make-signoff-3 (``make clock-reports``). The
reports use extracted parasitics and nominal delays without derates, and no
report exists at TT. ``make bank-clock-report`` writes them again into
``build/l2s_bank/clock_report.txt``, and with ``CLOCK_LEVEL=l2s_slice`` into
``build/l2s_slice/clock_report.txt``.

=============================== =============== ======================== ========================
Clock pin, to                   Sinks           SS min / mean / max (ps) FF min / mean / max (ps)
=============================== =============== ======================== ========================
bank ``clk_core``, registers    5,046           211.6 / 229.9 / 253.5    121.1 / 132.6 / 148.9
bank ``clk_core``, SRAM pins    18              160.1                    90.2
slice ``clk_core``, registers   8,814           308.3 / 379.4 / 434.0    188.6 / 226.4 / 261.1
slice ``clk_core``, bank pins   8               129.4                    76.7
slice ``clk_fabric``            67 registers    no figure                no figure
=============================== =============== ======================== ========================

The clock report leaves the 67 registers on ``clk_fabric`` out, and no other
report gives their insertion. Through a bank pin the bank registers are
reached at 359.3 ps at SS (129.4 + 229.9). This is 20.1 ps ahead of the top
mean and within the 30 ps that the targets allow. At FF they are 17.1 ps
ahead.

The views step of each level also writes the mean register arrival of
``clk_core`` at each corner beside the Liberty models, in
``build/l2s_bank/views/l2s_bank_clock_<corner>.txt`` for the bank. The clock
stage of the top reads the SS file and balances the top registers against the
bank clock pins plus that figure (Specification, Clocking). The views of
the routed bank of make-signoff-3, with its ECO, give 278.7 ps at SS,
208.1 ps at TT and 167.9 ps at FF.

``make slice-views`` gives the insertion that the slice presents to the chip
in the same two forms, as the ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``l2s_slice_<corner>.lib`` and as the mean register
arrival in ``build/l2s_slice/views/l2s_slice_clock_<corner>.txt``. On the
final database of make-signoff-3 they gave a mean register arrival of
570.2 ps at SS, 445.5 ps at TT and 375.9 ps at FF. These are estimates
because the top was timed on the bank views. The arrival files and the clock
report cover ``clk_core`` only.

Resets
------

Both clocks must run while a reset is asserted, because everything except the
reset synchronizers is reset synchronously. Each reset passes a two-flop
synchronizer (asynchronous assertion) and two more flops at the west end.

============================ ============================================================
Reset                        Effect
============================ ============================================================
``rst_core_n`` alone         Hold ``rst_core_n`` low for at least four cycles of
                             ``clk_core``, alone as at power-up. The core side is in
                             reset from two to four ``clk_core`` edges after the fall
                             until the same delay after the rise. Dirty flags, tags,
                             counters, queues, epochs and core registers are cleared, but
                             the SRAM data is not. Dirty data and unsent writebacks are
                             lost. ``req{p}_ready``, ``rel_ready``, ``wb_valid``,
                             ``rsp{p}_valid`` and ``rel_done_valid`` stay low.
                             ``req{p}_ready`` and ``rel_ready`` rise at most eight edges
                             after the rise, with ``rel_ready`` one edge after
                             ``req{p}_ready``. The AHB side keeps running and answers a
                             core-register access with ERROR.
``rst_fabric_n`` alone       Hold ``rst_fabric_n`` low for at least four cycles of
                             ``clk_fabric``, alone as at power-up. Only the AHB-Lite side
                             is cleared, and the core keeps running with its registers.
                             The fabric logic leaves reset four ``clk_fabric`` edges
                             after the rise (five when the synchronizer resolves late). A
                             core-register access cut by the reset takes effect once or
                             not at all, and the first access after it waits until the
                             cut handshake has ended.
both, at power-up            Assert both together, hold them low for at least four cycles
                             of their clocks, and release them in either order.
============================ ============================================================

After a core reset, memory must drop all acknowledges still owed for
writebacks sent before the reset. Because the epochs restart at 0, a late
acknowledge would count against a new writeback of the same bank, scope and
epoch and could complete a release before its data has reached memory. An
acknowledge that finds nothing outstanding is ignored and sets the bit of the
bank in ``ERROR``. Inside the slice, the synchronous ``rst_n`` of each bank is
the top reset registered once more beside the bank. A bank therefore enters
and leaves reset one edge after the top. The full behaviour is given in
Interface, Resets.

Scan
----

The design is full scan, with one ``scan_en`` (high while shifting, low in
functional operation and for the capture cycle) and 40 chains. Chain c runs
from ``scan_in[c]`` to ``scan_out[c]``. All scan pins are on M4 at the west edge, with chains 0 to
38 beside ``clk_core`` and chain 39 beside ``clk_fabric`` (see Pins). In
``shift`` both clocks run at 10 ns. The lengths are those of the final
netlists of make-signoff-3. In the same run, ``make scan-shift`` shifted
through each chain at its length and polarity.

=============== ========================== ============== =========================
Chains          Through                    Clock          Flops
=============== ========================== ============== =========================
0 to 31         bank b holds 4b to 4b + 3  ``clk_core``   1,262, 1,262, 1,262 and
                (its ``scan_in[3:0]`` and                 1,260 in each bank
                ``scan_out[3:0]``)
32 to 37        top core registers         ``clk_core``   1,260 each
38              top core registers         ``clk_core``   1,252
39              top fabric registers       ``clk_fabric`` 65
=============== ========================== ============== =========================

The four flops of the reset synchronizers have an asynchronous clear and are
left out of the chains. No chain ends on the first stage of a synchronizer.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Level
     - Supply pins
     - Grid
   * - ``l2s_bank``
     - VDD and VSS on M6, the horizontal M6 straps across the bank (2.7 um
       pitch)
     - M1 rails, M5 straps and M6 straps, with the macros' M4 stripes
       meeting the M5 straps over them
   * - ``l2s_slice``
     - VDD and VSS on M9, vertical straps over the whole height, 1.6 um wide
       at 5.4 um pitch (105 VDD and 106 VSS pin shapes in make-signoff-3)
     - M1 and M2 rails and M5 and M6 straps in the spine, M7 straps over the
       whole die that land on the M6 pins of the banks, and the M8 and M9
       mesh

The block has one supply pair. The chip feeds it at M9, at the bump
positions over the block. The static drop is limited to 3% of the supply per
rail, flat from the M9 pins to the cells. This is split into 0.5% inside each
bank (3.5 mV, from its M6 pins) and 2.5% in the top grid (17.5 mV, from the
M9 pins down to the M6 pins of the banks). Drop in the package and bumps,
ahead of the mesh, is outside this split and belongs to the chip budget.

======================================= ===== ===== ==================================
Level and grid                          VDD   VSS   Run
======================================= ===== ===== ==================================
bank, current grid                      0.39% 0.37% make-signoff-3
slice, current grid                     2.33% 2.19% make-signoff-3
bank, grid of bank-route-2              1.85% 1.72% bank-signoff-4
slice, on the bank of bank-route-2      3.70% 3.72% slice-signoff-2 (``--only``)
======================================= ===== ===== ==================================

The bank figure is measured from the M6 pins of the bank, with its worst
point in make-signoff-3 at a clock buffer of the register tree
(``clkbuf_4_11_0_clk_core_regs``, at 120.5 um, 21.3 um). The top figure
covers the cells of the top, with each bank drawing its current at its M6
pins. Its worst point in make-signoff-3 is a cell in the spine
(``place23280``, at 313.6 um, 145.3 um). Each check is held to its share
(``ir_drop_pct`` of the two limit files). In the top solution the bank pins
see a drop of up to 1.78% on VDD (``u_bank6``) and 1.72% on VSS
(``u_bank1``). Adding the bank figure, a bank cell sees about 2.2% in all.
The worst flat drop is therefore the 2.33% in the spine, under the 3% of the
Specification. No flat analysis of both levels together has been run.

The Specification estimates the slice at 0.15 to 0.2 W with each macro at
1.2 mW (86 mW for 72). The sign-off power check of make-signoff-3 estimates
one bank at 70.5 mW on the sustained workload at TT with the typical-only
SRAM view. The macros take 63.3 mW of this (7.0 mW a macro). It estimates
the whole slice at 586.7 mW, of which the eight banks take 563.8 mW. These
are estimates because the SRAM view has one corner. They are about three
times the figure of the Specification because the SRAM view draws about six
times the 1.2 mW a macro. The IR checks above draw the same currents and
therefore assume more than the Specification does.

Rules for the surroundings
--------------------------

The following must hold outside the slice.

* Memory applies two writebacks of the same bank and sector in the order in
  which the ``wb`` port sent them, because the later one carries the newer
  bytes. It may acknowledge them in any order.
* Memory acknowledges each writeback once, with the bank, scope and epoch
  that it carried, and drops all acknowledges still owed for writebacks
  sent before a core reset.
* At most 256 writebacks are unacknowledged at any time. The slice keeps to
  this limit, and memory therefore needs room for no more than 256.
* A fill's ``be`` covers only bytes that the tag pipeline holds invalid.
* The tag pipeline evicts a dirty sector, and waits for the evict's response,
  before it reassigns the sector to another address.
* Responses have no ready. The tag pipeline takes ``rsp{p}_*`` in the cycle
  in which ``rsp{p}_valid`` is high.
* ``scan_en`` is low in functional operation.

Rebuilding each level
---------------------

Make ``build`` a link to a folder outside the checkout first. Each stage is
stamped on the content of its inputs, and make reruns only what changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it builds
   * - ``make bank-gds bank-views``
     - The bank from its RTL through synthesis, floorplan, grid, placement,
       clock tree, routing, finishing and GDS, then the views that the top
       reads (``build/l2s_bank/views/``). Long stages run on ``BANK_CORES``
       with ``BANK_THREADS``.
   * - ``make bank-handoff``
     - The bank's hand-off views.
   * - ``make slice-gds``
     - The top on the bank's views, through the same stages, and its GDS
       with the bank merged in. Sessions run on ``SLICE_CORES`` with
       ``SLICE_THREADS``, and their results are repeatable only at the same
       thread count.
   * - ``make slice-views``
     - The slice's views for the chip (``build/l2s_slice/views/``).
   * - ``make slice-handoff``
     - The slice's hand-off views.
   * - ``make handoff``
     - The hand-off views of both levels.
   * - ``make signoff``
     - Both levels from their sources, ``signoff run`` on each, then scan
       shift, reset simulation, flat timing and the targets.

The top reads the bank views, and a changed bank therefore reruns the top
from synthesis once its views are written again. The top targets make the
bank views only when they are missing. After a change to the bank, run
``make bank-gds bank-views`` before them. The final stage of the top reads
the timing ECO on the detailed route (``make slice-eco``), one round by
default and two with ``SLICE_ECO_ROUNDS=2``. ``ROUTE_END_ITER`` and
``SLICE_ROUTE_END_ITER`` stop the detailed router after a number of
iterations, and ``SLICE_ECO_END_ITER`` (20 by default) stops those of the
ECO.
