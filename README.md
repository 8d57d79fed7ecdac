# Tonguefish-L2S

Tonguefish-L2S is the data side of one GPU L2 cache slice in ASAP7 at
1.06 GHz: 64 KB in eight hardened bank partitions (`l2s_bank`, nine 128x64
1R1W SRAM macros each, 72 in all), the request and response crossbars between
two request ports and the banks, a writeback arbiter, and the release-epoch
tracker that completes a release only once everything written before it in its
scope has reached memory. The top level `l2s_slice` is a spine between two
rows of four banks. The RTL is SystemVerilog, and the flow is our own Yosys
and OpenROAD Tcl, one script per stage, driven by make.

![Routed slice](runs/l2s_slice_route.png)

The picture is the routed top level with the banks' GDS merged in (run
make-signoff-3, commit 639a242, after its ECO), drawn from its GDS
by `scripts/layout_picture.py` with M2 to M5 and M7 shown. The spine runs
across the middle between the two rows of four banks, and the request,
response and writeback buses cross the middle banks on M7 (teal) to the north
and south pins. The routed bank alone, from the same run, is in `runs/l2s_bank_route.png`.

## Status

The latest full run is make-signoff-3: `make signoff` on a clean checkout of
639a242, which took 4 h 59 min. The bank gave SIGNOFF PASS (29 passed, the
lock check included). The top routed clean and gave SIGNOFF FAIL with 25
checks passed, hold met at every corner, and DRC, LVS and IR drop passed.
Open on the top: setup at SS (-48.7 ps on the `wb_data` and `wb_mask`
outputs, -12.6 ps into the writeback arbiter), slew on 4 port pins (up to
0.341 ns), clock slew on one bank reset register (116.3 ps at TT) and the
record of `runs/signoff.csv`. Flat timing misses by -40.0 ps setup and -1.0 ps
hold. Scan shift, reset and the targets script pass. Fixes for the clock slew,
the port nets that ran down the channels and the ECO's far loads came after
that commit and are not yet through make (runs/slice-trials-1). `v1.0` is not
tagged. The paragraphs below describe the runs before it.

The bank is signed off and the top is not, so the slice as a whole is not
signed off. The RTL was frozen at commit 7d82ab7. Since then simulation
checks changed, and the top's writeback arbiter changed twice for timing
(25c476f, a register for the banks' queue counts, Design review row i;
8b2a0ab, the same function with `wb_ready` selecting last, proven
equivalent). The bank's logic has not changed.

The bank is signed off: its whole sign-off run gives SIGNOFF PASS with 29
checks passed (bank-signoff-11, on main's current RTL; bank-signoff-10
before it). It routes clean in twelve rounds and 115 minutes (bank-route-9).
Its timing ECO on the routed database takes hold at FF from -2.2 to +7.2 ps
in 14 minutes, with a clean route of the changed nets. Setup is +13.2 ps.
The static drop is 0.387% on VDD and 0.372% on VSS, against the 0.5% share.
The DRC deck finds no judged marker in its sampled windows. Figures on the
SRAM paths rest on the macro's typical-only view and are estimates.

The top has had its first whole sign-off run (slice-signoff-7, on the working
tree of 0fe2426: slice-route-7's route with the ECO of slice-eco-3). It gives
SIGNOFF FAIL with 26 checks passed. Passed: lvs, routing, the DRC deck (no
judged marker), static drop (2.20% against 2.5%), setup at every corner
(+2.3 ps at SS), port skew, function, coverage, mutants, gatesim, equivalence
and the RTL match. Three checks miss:

* hold: -0.9 ps at FF on two request inputs;
* slew: up to 0.349 ns against 0.32 ns on five pins;
* clock slew: 106.7 ps at TT against 60 ps on the four registers of one leaf,
  whose net the ECO routed again onto M2.

A second whole run on the same database with `--record` (slice-signoff-8)
gave the same figures and wrote the top's rows of `runs/signoff.csv`, which
the first run lacked.

The scan shift, reset and target scripts pass on the same build. The banks'
registers lie 22.4 ps ahead of the top's mean at SS, against 30 ps. The ECO
changes that took setup from -34.0 to +2.3 ps are in slice-eco-3: hold buffers
kept off the port nets, and new nets estimated on M2 and M3. Flat timing
across the levels still misses: -28.4 ps setup at SS into a bank's walker,
and -5.7 ps hold at FF out of the banks' response registers. On those paths
the bank's views give more slack than flat timing does. Every miss stands in
`signoff/pending` with its figure and run. The top's figures rest on the
bank's views and the SRAM's typical-only view, so they are estimates.

The first `make signoff` from a clean checkout (make-signoff-1, on a clean
clone of 8d76fa8 with an empty build folder) rebuilt both levels from their
sources. The bank's flow took 93 minutes, its route 75 minutes at 12 threads
(clean in 12 rounds, as bank-route-9 at six), and its whole run again gave
SIGNOFF PASS. The top reached its routed ECO after 193 minutes, with a clean
route in 6 rounds and 62 minutes. make's ECO session stopped with an error 30
minutes later, so the run's total time and the top's verdict are not known.

make-signoff-2 ran `make signoff` again on that build folder (d94d729), with
the bank's views changed as below, so the bank's ECO and views and the whole
top ran again. The bank again gave SIGNOFF PASS (29 passed, the lock check
included). The top's ECO stopped in the same place, on `DRT-1231` (a pin
without an access point, on a net that the ECO had not touched), which is the
likely cause in make-signoff-1 too. We finished that ECO by hand through
the retry path that the flow now has, and ran the top's sign-off on the
result. It passed hold at every corner, lvs, IR drop and the other timing and
function checks, and left setup (-9.8 ps at SS on 7 endpoints), slew (80 pins
up to 0.404 ns, far loads of high-fanout placement buffers), clock slew
(106.6 ps at TT on two bank reset registers) and one M2 routing marker open.
The DRC deck passed. The record check failed on the grown cell area
(7,250.5 against 7,057.4 um2).

Causes found on those runs' databases, each fixed in the flow:

* The bank's Liberty models hold the late delay of each arc with the bank's
  derates in it, and the top derated them early by 0.95 once more, so the
  top read hold out of the banks about 11 ps better than flat timing. The
  top's constraints now derate the bank models early by 0.905 (0.95 / 1.05).
  The late derate stays at 1.05, as sign-off's constraint check requires.
* The clock tree left leaf drivers of 88.8 ps at SS (BUFx8 over far-apart
  registers). The clock stage now sizes the leaf drivers to 60 ps at SS, and
  the ECO no longer resizes clock cells.
* The bank's models computed their input constraints at an ideal input slew,
  while the top gave the bank pins 95 ps in the median and up to 437 ps at
  SS, with no limit. A constraint moves by about a third of the slew. The
  views now limit every data input to 150 ps and write setup at that slew and
  hold at an ideal slew (make-signoff-2).
* The top's hold repair at global route put hold buffers on a port net ahead
  of a clock gate's enable (-48.8 ps after the route). It now holds the port
  nets, as the ECO does. Not yet run.
* The global route read 4 to 19% less wire capacitance on M2 to M6 than
  extraction, and paths lost up to 73 ps to the route. The top's global-route
  sessions scale the layer values to the extracted ones. Not yet run.
* The ECO's router can stop on `DRT-1231`. The stage now routes the repaired
  database again with the named pins' nets from scratch, and `make signoff`
  no longer lets the hand-off step start a failed ECO again.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, bank | 943.4 ps, no negative slack | met: +13.2 ps extracted (`acc_sector[1]` to `wr_hold`) | bank-signoff-11, f3245a8 |
| Core clock at SS, top | 943.4 ps, no negative slack | **missed** in make-signoff-3: -48.7 ps on 194 output endpoints (`wb_mask[28]`), -12.6 ps on 58 register endpoints; met in slice-signoff-7: +2.3 ps in sign-off timing (+118.6 ps at TT, +162.8 ps at FF); **missed** in make-signoff-2's run: -9.8 ps on 7 endpoints (TNS -35.4 ps) | make-signoff-3, 639a242; slice-signoff-7, 0fe2426; make-signoff-2, d94d729 (ECO finished by hand) |
| Hold, bank | no negative slack at SS and FF | met: +7.2 ps at FF after the ECO (-2.2 ps on the route alone), 991 hold buffers | bank-signoff-11, f3245a8; bank-route-9 |
| Hold, top | no negative slack at SS and FF | met in make-signoff-3 (+4.9 ps at FF in the flow) and in make-signoff-2's run at every corner; slice-signoff-7 missed by 0.9 ps at FF on 2 request inputs | make-signoff-2, d94d729 (ECO finished by hand); slice-signoff-7, 0fe2426 |
| SRAM input hold | 50 ps at every corner | met: sign-off's hold check, which includes the macro inputs, passes at SS, TT and FF | bank-signoff-11, f3245a8 |
| Read latency | at most 9 cycles, equal on all banks | 9 on every bank from both ports (10 when port 1 meets port 0 at one bank) | slice-signoff-7 (`make targets`), 0fe2426 |
| Sustained throughput | 67.8 GB/s (goal `bench_sustained_gbps`) | 67.84 GB/s | slice-signoff-7, 0fe2426 |
| Bank utilization | 56% of the area left by macros and halos, the floorplan figure | 55.3% at placement; 61.6% routed, with the clock tree and hold buffers | slice-signoff-7 (`make targets`), 0fe2426 |
| Bank outline | fixed at RTL freeze | 136.080 x 90.180 um, 12,271.7 um2 (frozen) | bank-place-3, a6bda6b |
| Slice outline | roughly 2:1, fixed at RTL freeze | 575.424 x 256.500 um, 147,596.3 um2, 2.24:1 (frozen) | slice-place-4, 7d82ab7 |
| Channels between partitions | at most 10 um | 8.21 um | slice-signoff-7 (`make targets`), 0fe2426 |
| Partition orientation | mirrored, not rotated | north row R0, south row MX | slice-signoff-7 (`make targets`), 0fe2426 |
| SLVT share | at most 35% of cells | bank 9.6%, top 7.8%, routed | slice-signoff-7 (`make targets`), 0fe2426 |
| Clock balance between levels | banks' registers within 30 ps of the top's mean | met: 20.1 ps ahead at SS, 17.1 ps at FF | make-signoff-3 (`make targets`), 639a242 |
| Spine routing | no overflow (design review row 9) | none anywhere at global route (394 in slice-route-6, at pins beside M7 straps) | slice-route-7, 8b2a0ab |
| Routing layers | bank M1 to M6, top M1 to M7, M8 and M9 power | both routes within them | slice-signoff-7 (`make targets`), 0fe2426 |
| Scan chains | about 1,500 flops at most, one clock domain each, flushed in `shift` | bank 4 chains of 1,260 to 1,262, top 40 chains (32 through the banks); every chain shifts at its length and polarity on the final netlists | slice-signoff-7 (`make scan-shift`), 0fe2426 |
| Reset, four-state | no control output unknown after reset | all control outputs known, handshakes low through reset, on the final netlists (Icarus) | slice-signoff-7 (`make reset-sim`), 0fe2426 |
| Static IR drop | 0.5% bank, 2.5% top | met: bank VDD 0.387%, VSS 0.372%; top 2.20% | bank-signoff-11, f3245a8; slice-signoff-7, 0fe2426 |
| Power (typical-only SRAM view, estimate) | 1.2 mW a macro | bank 70.5 mW on the sustained workload, about 63 mW of it the macros; top 0.587 W in the drop analysis | bank-signoff-11, f3245a8; slice-signoff-7, 0fe2426 |
| DRC and LVS | no class of error beyond a stock block's | met at both levels: lvs and routing pass, no judged DRC marker in the deck's sampled windows | bank-signoff-11, f3245a8; slice-signoff-7, 0fe2426 |
| Clock slew | 60 ps at TT | bank met; top **missed**: 116.3 ps on 2 of 8,881 register clock pins (`bank_rst_n[3]_reg`, on a level-2 tree net) | make-signoff-3, 639a242; make-signoff-2, d94d729; slice-signoff-7, 0fe2426 |
| Cells (estimates) | bank about 22,000, top about 18,000 | bank 31,218, top 33,890 after synthesis | bank-depth-sweep, 3e2853c; slice-signoff-7, 0fe2426 |
| Testbench | `BENCH PASS` on every run | slice testbench 15 of 15 items through the bank and 16 of 16 at the top on RTL; gatesim 24 of 24 on each level's netlist | bank-signoff-11, f3245a8; slice-signoff-7, 0fe2426 |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | bank-signoff-11, f3245a8; slice-signoff-7, 0fe2426 |
| Mutants | 85% of 30, 70% of 20 | bank: 90% with its own testbench, survivors 0 and 23; slice: only 96 survives (a clock gate's enable); each survivor explained in its record; 0 and 23 change only the walker's `hold` edges and claim cycles, 96 is proved to change no output | bank-signoff-11, f3245a8; slice-signoff-7, 0fe2426; bank-mutants-4, 67c0805; bank-mutants-5, ae0efe9 |
| Protocol models | no error, no deadlock | both pass (2.8 and 8.1 million states) | protocol-models-1, 51d4f03 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS, 29 passed (make-signoff-3 from a clean checkout, lock included); top not signed off: SIGNOFF FAIL in make-signoff-3 with setup, slew, clock slew and record open; in make-signoff-2's run setup, slew, clock slew and routing (one marker) open, hold met | bank-signoff-11, f3245a8; make-signoff-2, d94d729; slice-signoff-7, 0fe2426 |
| Flat timing | no negative slack across both levels | **missed**: func SS setup -40.0 ps, hold -1.0 ps at FF in func and shift | make-signoff-3 (`make flat-timing`), 639a242 |
| `make signoff` time | within six hours from a clean checkout | 4 h 59 min (bank flow 86 min, top flow to GDS 156 min, top sign-off 44 min), but without SIGNOFF PASS at the top | make-signoff-3, 639a242 |

Open items stand in `signoff/pending`. The timing figures rest on the SRAM's
typical-only view, and at the top on the bank's views, so they are estimates.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command, which CI runs: function checks, coverage and mutants of both levels, the bank through placement with its checks, `signoff run --early` on both levels (the top synthesized on views of the placed bank), and the floorplan targets |
| `make bench` | The slice testbench, every run, with Verilator |
| `make cases` | Regenerates `tests/cases/` from the Python reference model |
| `make model` | The two Murphi models (outside CI, about 4 minutes) |
| `make bank-place`, `make slice-place` | Each level through placement, into `build/` |
| `make bank-gds bank-views`, `make slice-gds` | Each level through clock tree, routing and stream-out, and the bank's views for the top, one session a corner |
| `make bank-eco`, `make slice-eco` | Each level's timing ECO on its routed database (setup and hold repair, then the changed nets routed again, with parasitics extracted in a session before it); the final stages read its database |
| `make signoff` | Both levels from their sources to GDS, `signoff run` on each (bank, then top), then the scripts below, and only SIGNOFF PASS counts |
| `make scan-shift`, `make reset-sim` | Scan shift through every chain, and the four-state reset simulation, on the final netlists |
| `make flat-timing`, `make targets` | Flat timing across both levels from the sign-off runs' netlists and SPEF, and the layout, latency and clock targets |
| `make pictures` | The layout pictures in `runs/` |
| `make pin-tables` | The pin order tables of both levels in `doc/pin_order.rst`, after the floorplans (with `PIN_TABLES_AFTER=` empty, from the `pin_order.txt` files named by `PIN_BANK_ORDER` and `PIN_SLICE_ORDER`) |

Make `build` a link to a folder outside the checkout before a long run.

The scan shift and reset simulations depend on `build/l2s_bank/6_final.v`, so
make rebuilds the bank first whenever its flow has changed. To run them on
netlists that already exist, copy those and name them with `BANK_NETLIST`,
`SLICE_NETLIST`, `BANK_CHAINS` and `SLICE_CHAINS`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD with its Python, OpenSTA, Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3. The
ASAP7 platform files are read where they lie in
`$FLOW_HOME/platforms/asap7`. `make model` needs Debian's `rumur`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | Slice testbench, the simulation models of the SRAM macro and the clock gate, and the gate-level scan and reset benches (`tb/netlist/`) |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | Generated test inputs (with their generator) |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing, finishing and view scripts |
| `signoff/` | Sign-off configurations and the locked limits |
| `scripts/` | Floorplan and final target checks, flat timing, scan trace, GDS stream-out, layout pictures, pin order tables, miters of mutant survivors |
| `doc/` | Specification, interface, integration notes, pin order (generated), design review, protocol models |
| `runs/` | Run table, run records, layout pictures |
