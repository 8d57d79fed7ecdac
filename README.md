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
make-signoff-12, commit 2a5df45, after its ECO), drawn from its GDS
by `scripts/layout_picture.py` with M2 to M5 and M7 shown. The spine runs
across the middle between the two rows of four banks, and the request,
response and writeback buses cross the middle banks on M7 (teal) to the north
and south pins. The routed bank alone, from make-signoff-11 (da395db), is in
`runs/l2s_bank_route.png`, and the placements of make-signoff-12's top and of
the bank (placed in make-signoff-8, 3ce4ce1, on the same inputs) are in
`runs/l2s_slice_place.png` and `runs/l2s_bank_place.png`.

## Status

The bank is signed off. The top is not.

The latest `make signoff` is make-signoff-12, in the project's checkout at
2a5df45 (runs/make-signoff-12). The bank's stages were up to date from
make-signoff-11, and the top ran from synthesis with these changes:

* The writeback arbiter's grant logic reads a kept copy of the grant register
  (9451363), and placement pins that copy at the spine centre, so `wbq_grant`
  moves towards its bank: +113.4 ps into bank 3 at global route, where
  make-signoff-11 had -28.8 ps after the route.
* Each bank reads `starve_limit` from a copy of `CONTROL`'s field registered
  beside it (552aba7): +213.8 ps into bank 3 at global route, where
  make-signoff-11 had -25.7 ps.
* The clock stage puts repeaters on the wire to a far tree root, hold is
  repaired to 5 ps at global route, and make allows four ECO retries.

The bank's sign-off passed again with its records compared (**SIGNOFF PASS**,
30 checks): setup +2.4 ps at SS (TT +47.1 ps, FF +69.2 ps), hold +8.0 ps at
FF, every output that crosses the spine within the Specification's 765 ps
with 45 fF (+5.6 ps), port skew 37.8 ps, IR drop 0.448% (make-signoff-11's
layout, unchanged).

The top's sign-off gave SIGNOFF FAIL with 26 checks passed. Hold, slew,
capacitance, port skew, IR drop (2.03%), DRC, LVS, routing and the levels
check all pass. Open:

* Setup in func at SS, -24.7 ps on 13 endpoints (TNS -104 ps): bank 6's issue
  registers into its `acc_sector` and `acc_epoch` pins, and `wb_ready` into
  the writeback arbiter's `outstanding`, `valid_q` and `count` (-14.6 ps).
  The bank 6 registers are clocked late behind their clock gate and keep
  164 ps of slack at their inputs.
* Clock slew 68.9 ps at TT on `bank_rst_n[1]_reg/CLK` against 60 ps.
* The electrical item failed only on its stale pending row, now removed, and
  the record rows still predate the current netlist.

Flat timing with the banks' netlists misses only the arbiter paths, -17.2 ps
in func at SS; hold passes in every session. The targets find the banks'
registers 59.5 ps ahead of the top's mean at SS against 30 ps, though the
clock stage balanced them within 15 ps on its estimates. That skew costs
every path from a top register into a bank, as on bank 6's issue registers.
Scan shift and the reset simulation pass.

An ECO step that takes the balance buffer off the clock gate of a late issue
group was run outside make on this run's route (runs/slice-eco-4). Signed off
for slack alone, that layout misses by -12.0 ps on 4 endpoints, all `wb_ready`
into the arbiter, with hold met; bank 6's paths pass. The step is now in
`flow/slice_eco.tcl`, and no `make signoff` has run it.

Open items stand in `signoff/pending` with their figures. The assertion on
the unacknowledged-writeback count allows the 256 writebacks out plus the
entries claimed and not yet sent (up to `DEPTH` in the bank and 4 in the
writeback arbiter's output buffer); the `wblink` run of the slice testbench
reaches both cases, and the bank testbench the first.

Since the RTL freeze at 7d82ab7 the top's writeback arbiter has changed four
times for timing (25c476f, 8b2a0ab, 4485921, 9451363), the ingress and the
response path once each (f4c4123, cf21fb1), the top gained the banks'
starvation limit copies (552aba7), and the bank has pin copies of `hold`,
`wr_hold` and `wbq_count` (e67920c). `v1.0` is not tagged. Figures on
the SRAM paths rest on the macro's typical-only view, and at the top on the
bank's views, so they are estimates. Earlier runs, and the causes found on
them, are in `runs/runs.rst` and the records beside it. Rows of the table
that make-signoff-12 has not measured keep the figures of an earlier run,
which each row names.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, bank | 943.4 ps, no negative slack, within the Specification's port budgets | met: +2.4 ps at SS (`acc_sector[1]` into the walker's wait count), TT +47.1 ps, FF +69.2 ps; every output that crosses the spine met (+5.6 ps); the same layout signed off again with its records compared | make-signoff-11, da395db; `--record` run, 00d8d17; make-signoff-12, 2a5df45 |
| Bank port budgets | Specification, Bank ports and budgets: spine outputs 765 ps outside with 45 fF, spine inputs 400 ps, scan ports 665 ps, the rest 150 ps | met on every port, at every corner | make-signoff-11, da395db |
| Core clock at SS, top | 943.4 ps, no negative slack | **missed** in func: -24.7 ps on 13 endpoints (TNS -104 ps), bank 6's issue registers into its `acc_sector` and `acc_epoch` pins (clocked late behind their gate), and `wb_ready` into the writeback arbiter's `outstanding`, `valid_q` and `count` (-14.6 ps) | make-signoff-12, 2a5df45 |
| Hold, bank | no negative slack at SS, TT and FF | met in func and shift (+8.0 ps at FF, +14.3 ps at TT, +25.5 ps at SS) | make-signoff-11, da395db |
| Hold, top | no negative slack at SS, TT and FF | met in func and shift at every corner (+0.7 ps at FF, `acc_sector[3]_reg` into bank 0) | make-signoff-12, 2a5df45 |
| SRAM input hold | 50 ps at every corner | met: sign-off's hold check, which includes the macro inputs, passes at SS, TT and FF | make-signoff-3, 639a242 |
| Read latency | at most 9 cycles, equal on all banks | 9 on every bank from both ports (10 when port 1 meets port 0 at one bank) | make-signoff-12 (`make targets` and the bench), 2a5df45 |
| Sustained throughput | 68 GB/s (goal `bench_sustained_gbps`) | 67.84 GB/s | make-signoff-12, 2a5df45 |
| Bank utilization | 56% of the area left by macros and halos, the floorplan figure | 57.0% at placement (4,331 of 7,605 um2); 63.3% routed, with the clock tree and hold buffers | make-signoff-12 (`make targets`, on the bank placed in make-signoff-8), 2a5df45 |
| Bank outline | fixed at RTL freeze | 136.08 x 90.18 um, 12,271.7 um2 | make-signoff-12 (`make targets`), 2a5df45 |
| Slice outline | roughly 2:1, fixed at RTL freeze | 575.42 x 256.50 um, 147,596.3 um2, 2.24:1 | make-signoff-12 (`make targets`), 2a5df45 |
| Channels between partitions | at most 10 um | 8.21 um (6 channels) | make-signoff-12 (`make targets`), 2a5df45 |
| Partition orientation | mirrored, not rotated | north row R0, south row MX | make-signoff-12 (`make targets`), 2a5df45 |
| SLVT share | at most 35% of cells | bank 13.1%, top 5.4%, routed | make-signoff-12 (`make targets`), 2a5df45 |
| Clock balance between levels | banks' registers within 30 ps of the top's mean | **missed**: 59.5 ps ahead at SS, 33.3 ps at FF; the clock stage had them within 15 ps on its placement estimates | make-signoff-12 (`make targets`), 2a5df45 |
| Spine routing | no overflow (Design review row 9) | 313 overflows at global route (at most 1 on an edge), which detailed routing cleared (0 markers); none in make-signoff-3 | make-signoff-12, 2a5df45; make-signoff-3, 639a242 |
| Routing layers | bank M1 to M6, top M1 to M7, M8 and M9 power | both routes within them | make-signoff-12 (`make targets`), 2a5df45 |
| Scan chains | about 1,500 flops at most, one clock domain each, flushed in `shift` | bank 4 chains of 5,051 flops in all; top 40 chains (32 through the banks); every chain shifts at its length and polarity on the final netlists | make-signoff-12, 2a5df45 (`make scan-shift`) |
| Reset, four-state | no control output unknown after reset | all control outputs known, handshakes low through reset, on the final netlists (Icarus) | make-signoff-12, 2a5df45 (`make reset-sim`) |
| Static IR drop | 0.5% bank, 2.5% top | met: bank 0.448% (make-signoff-11's layout), top 2.03% on VDD and 1.82% on VSS | make-signoff-11, da395db; make-signoff-12, 2a5df45 |
| Power (typical-only SRAM view, estimate) | 1.2 mW a macro | bank 70.63 mW on the sustained workload; slice 590.0 mW | make-signoff-11, da395db; make-signoff-12, 2a5df45 |
| DRC and LVS | no class of error beyond a stock block's | met at both levels: drc, lvs and routing pass | make-signoff-12, 2a5df45 |
| Clock slew | 60 ps at TT | bank met (47.8 ps); top **missed**: 68.9 ps at TT on `bank_rst_n[1]_reg/CLK`, 1 of 9,041 pins; top port skew 34.3 ps against 47.17 ps | make-signoff-11, da395db; make-signoff-12, 2a5df45 |
| Slew | 320 ps at SS | met at both levels: bank worst 0.295 ns, top worst 0.314 ns at SS (`input30138/A`) | make-signoff-11, da395db; make-signoff-12, 2a5df45 |
| Cells (estimates) | bank about 22,000, top about 18,000 | bank 31,273 after synthesis and 34,857 routed; top 34,935 after synthesis and 49,717 routed (the Vt counts of the targets) | make-signoff-12, 2a5df45 |
| Testbench | `BENCH PASS` on every run | bench 15 of 15 items at the bank's sign-off and 16 of 16 at the top's (the slice testbench's 12 runs on RTL), gatesim 24 of 24 on each level's netlist | make-signoff-12, 2a5df45 |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | make-signoff-12, 2a5df45 (bank); make-signoff-5, 713586b (slice percentages) |
| Mutants | 85% of 30, 70% of 20 control | bank 93.3% (28 of 30; 86.7% by the bank's own bench alone, the figure that the tool says binds at a release) and 100% of control; slice 100% and 95% of control (make-signoff-5), and 2 of 2 items in make-signoff-12; each survivor is explained in its record | make-signoff-12, 2a5df45; make-signoff-5, 713586b; bank-mutants-5, ae0efe9 |
| Protocol models | no error, no deadlock | both pass (2.8 and 8.1 million states) | protocol-models-1, 51d4f03 |
| Sign-off | SIGNOFF PASS at both levels | bank **SIGNOFF PASS** (30 passed, records compared); top **missed**: SIGNOFF FAIL, 26 passed, failed clocks (one clock pin's slew) and electrical (its stale pending row only), open slack and record | make-signoff-12, 2a5df45 |
| Flat timing | no negative slack across both levels | **missed**: func SS setup -17.2 ps (TNS -58.4 ps, `wb_ready` into `u_wb_arbiter.outstanding[8]_reg`); func FF, shift SS and shift FF met; hold met in every session (+0.2 ps at FF) | make-signoff-12, 2a5df45 |
| `make signoff` time | within six hours from a clean checkout | **missed**: no single run from a clean checkout has passed; make-signoff-12 took 204 min from the bank's views to the end of the targets, the top from synthesis with one DRT-1231 stop in its ECO; the bank's stages take about 96 min more | make-signoff-12, 2a5df45 |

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
