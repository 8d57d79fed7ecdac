Integration notes
=================

The slice is delivered as one hard block, ``l2s_slice``, about 526 x 248 um.
It contains eight placed copies of the hardened bank ``l2s_bank`` in two rows
of four, with the top logic in a 70 um spine between the rows. The block
routes signals on M1 to M7 and uses M8 and M9 for its power mesh only. Its
ports and their behaviour are given in Interface, and its floorplan and
budgets in the Specification.

Views
-----

Both levels are built from a clean checkout by the Makefile, through
synthesis, floorplan, power grid, placement, clock tree, routing and
extraction. Chip integration needs only the slice's views. The bank's views
are listed because the slice's flat timing and its netlist refer to them.

============ ===================================== ==========================================
View         ``l2s_slice``                          ``l2s_bank``
============ ===================================== ==========================================
GDS          the whole block, banks merged in      the partition
LEF          outline, pins, routing blockages      outline, pins on M5, blockages up to M6
Liberty      timing model of the ports              timing model of the ports
netlist      Verilog, banks as instances            Verilog
SPEF         top-level parasitics                   partition parasitics
SDC          ``func`` and ``shift`` modes           ``func`` and ``shift`` modes
============ ===================================== ==========================================

Paths through the SRAM macros rest on the kit's typical-only SRAM model, so
the Liberty views are estimates on those paths.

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
west         at the end of the spine, release, core clock,    M4     179
             reset and scan, fabric clock, reset and scan,
             AHB-Lite, from north to south
============ ================================================ ====== ========

The exact positions are in the slice's LEF. The north and south pins reach
the spine over a bank row, which leaves only M7 free for them.

Clocks
------

``clk_core`` runs at 1.06 GHz (943.4 ps) and ``clk_fabric`` at 400 MHz
(2.5 ns). The two are asynchronous, and every crossing between them inside the
slice is synchronized. In scan shift both run at 100 MHz (10 ns). Both enter
at the west edge. The port budgets of the requirements (request and response
380 ps, writeback and acknowledge 470 ps, release 520 ps, AHB-Lite 1.25 ns)
are external delays measured from the clock at the slice's clock pin. The
chip's clock tree must therefore balance that pin against the neighboring
tag pipeline, memory interface and fabric.

Rules for the surroundings
--------------------------

The following must hold outside the slice.

* Memory applies two writebacks of the same bank and sector in the order in
  which the ``wb`` port sent them. It may acknowledge them in any order.
* Memory acknowledges every writeback once, and drops every acknowledge still
  owed for a writeback sent before a core reset.
* At most 256 writebacks are unacknowledged at any time. The slice keeps to
  this limit, so memory needs room for no more than 256.
* A fill's ``be`` covers only bytes that the tag pipeline holds invalid.
* The tag pipeline evicts a dirty sector, and waits for the evict's response,
  before it reassigns the sector to another address.
* Responses have no ready. The tag pipeline takes ``rsp{p}_*`` in the cycle
  in which ``rsp{p}_valid`` is high.
* ``scan_en`` is low in functional operation.

Reset sequence
--------------

Both clocks must run while a reset is asserted, because everything except the
reset synchronizers is reset synchronously. At power-up, assert
``rst_core_n`` and ``rst_fabric_n`` together, hold them low for at least four
cycles of their clocks, and release them in either order. ``req{p}_ready``
and ``rel_ready`` rise at most eight ``clk_core`` edges after ``rst_core_n``
rises, and the first request they take is served normally.

A core reset alone clears the dirty flags, tags, counters, queues and epochs,
but not the SRAM data. Dirty data and writebacks not yet sent are lost, so the
tag pipeline must not rely on the slice's contents after a core reset. A fabric
reset alone clears only the AHB-Lite side, and the core registers keep their
values. Interface, Resets gives the full behaviour.

Power
-----

The block has one supply pair, connected through its M8 and M9 mesh, which
is fed at the bump positions over the block. The slice is estimated at 0.15
to 0.2 W, of which 86 mW is in the 72 macros (1.2 mW each), or 1.2 to
1.5 W/mm2. These are estimates until the sustained workload gives the
activity.

The static drop is limited to 3% of the supply per rail, shared as 0.5%
inside each bank and 2.5% in the top grid from the bumps down to the banks'
supply pins. Drop in the package and bumps, ahead of the mesh, is outside
this share and belongs to the chip's own budget.
