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
slice-route-5, commit 7e68cc8, on early bank views), drawn from its GDS by
`scripts/layout_picture.py` with M2 to M5 and M7 shown. The spine runs across
the middle between the two rows of four banks, and the request, response and
writeback buses cross the middle banks on M7 (teal) to the north and south
pins. The routed bank alone is in `runs/l2s_bank_route.png`.

## Status

The bank is signed off and the top is not, so the slice as a whole is not
signed off. The RTL was frozen at commit 7d82ab7. Since then simulation
checks changed, and the top's writeback arbiter changed twice for timing
(25c476f, a register for the banks' queue counts, Design review row i;
8b2a0ab, the same function with `wb_ready` selecting last, proven
equivalent). The bank's logic has not changed.

The bank is signed off: its whole sign-off run gives SIGNOFF PASS (29 checks
passed, bank-signoff-10, on the flow of commit d448abe). It routes clean in
twelve rounds and 115 minutes (bank-route-9), and its timing ECO on the routed
database takes hold at FF from -2.2 to +7.2 ps in 14 minutes with a clean
route of the changed nets. Setup is +13.2 ps, the static drop 0.387% on VDD
and 0.372% on VSS against the 0.5% share, and the DRC deck finds no judged
marker in its sampled windows. Figures on the SRAM paths rest on the macro's
typical-only view and are estimates.

The top is now built on the signed bank's views (slice-route-7, commit
8b2a0ab, estimates). Two changes came from slice-route-6's reports. The
writeback arbiter registers the banks' queue counts at the spine centre
(Design review, row i), and the north and south pins avoid the M7 strap
columns. Its global route has no overflow (394 before) and its repair reaches
-22.7 ps setup on a scan output in `func` (-74.9 ps before), with hold met at
SS and -0.4 ps at FF. Its detailed route is clean in seven rounds and 80
minutes (56 rounds, 128 minutes and 32 shorts before). Its ECO routes the
changed nets clean and ends at -34.0 ps setup at SS on the issue registers and
-3.3 ps hold at FF. Its static drop passed on an older route (VDD 1.96%,
VSS 2.05% against 2.5%, slice-signoff-4), and its lvs check finishes in 7
minutes at 10.3 GB (slice-signoff-5). No sign-off run of the top has been
made on the current flow. Every miss stands in `signoff/pending` with its
figure and run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, bank | 943.4 ps, no negative slack | met: +13.2 ps extracted (`acc_sector[1]` to `wr_hold`) | bank-signoff-10, d448abe |
| Core clock at SS, top | 943.4 ps, no negative slack | **missed**: -34.0 ps after the ECO (TNS -649 ps, issue registers), flow's extraction, not sign-off's (estimates) | slice-route-7, 8b2a0ab |
| Hold, bank | no negative slack at SS and FF | met: +7.2 ps at FF after the ECO (-2.2 ps on the route alone), 991 hold buffers | bank-signoff-10, d448abe; bank-route-9 |
| Hold, top | no negative slack at SS and FF | **missed**: -3.3 ps at FF after the ECO (TNS -4.2 ps), +11.8 ps at SS, flow's extraction (estimates) | slice-route-7, 8b2a0ab |
| SRAM input hold | 50 ps at every corner | met: sign-off's hold check, which includes the macro inputs, passes at SS, TT and FF | bank-signoff-10, d448abe |
| Read latency | at most 9 cycles, equal on all banks | 9 on every bank from both ports (10 when port 1 meets port 0 at one bank) | bank-signoff-6 (bench), 583266e |
| Sustained throughput | 67.8 GB/s (goal `bench_sustained_gbps`) | 67.84 GB/s | bank-signoff-6 (bench), 583266e |
| Bank utilization | 56% of the area left by macros and halos, the floorplan figure | 55.3% at placement; 61.6% after the ECO, with the clock tree and 991 hold buffers | bank-signoff-10, d448abe |
| Bank outline | fixed at RTL freeze | 136.080 x 90.180 um, 12,271.7 um2 (frozen) | bank-place-3, a6bda6b |
| Slice outline | roughly 2:1, fixed at RTL freeze | 575.424 x 256.500 um, 147,596.3 um2, 2.24:1 (frozen) | slice-place-4, 7d82ab7 |
| Channels between partitions | at most 10 um | 8.21 um | slice-place-4, 7d82ab7 |
| Partition orientation | mirrored, not rotated | north row R0, south row MX | slice-place-5, 85c23c6 |
| SLVT share | at most 35% of cells | bank 10.0%, top 6.0%, at placement | bank-route-7, 583266e; slice-route-7, 8b2a0ab |
| Spine routing | no overflow (design review row 9) | none anywhere at global route (394 in slice-route-6, at pins beside M7 straps) | slice-route-7, 8b2a0ab |
| Routing layers | bank M1 to M6, top M1 to M7, M8 and M9 power | both routes within them | bank-route-9, b35fd5f; slice-route-6, a556492 |
| Scan chains | about 1,500 flops at most, one clock domain each, flushed in `shift` | bank 4 chains of 1,260 to 1,262, top 40 chains (32 through the banks); every chain shifts at its length and polarity on the final netlists | `make scan-shift`, final-checks-1, bbd8f78 |
| Reset, four-state | no control output unknown after reset | all nine control outputs known, handshakes low through reset, on the final netlists (Icarus) | `make reset-sim`, final-checks-1, bbd8f78 |
| Static IR drop | 0.5% bank, 2.5% top | met: bank VDD 0.387%, VSS 0.372%; top VDD 1.96%, VSS 2.05% on the previous route | bank-signoff-10, d448abe; slice-signoff-4, 7e68cc8 |
| Power (typical-only SRAM view, estimate) | 1.2 mW a macro | bank 70.5 mW on the sustained workload, about 63 mW of it the macros; top 0.586 W in the drop analysis | bank-signoff-10, d448abe; slice-signoff-4, 7e68cc8 |
| DRC and LVS | no class of error beyond a stock block's | bank met: lvs and routing pass, no judged DRC marker in the deck's sampled windows; top: the router's own check is clean after the route and the ECO, but the deck and lvs have not run on that database | bank-signoff-10, d448abe; slice-route-7, 8b2a0ab |
| Cells (estimates) | bank about 22,000, top about 18,000 | bank 31,218, top 34,028 after synthesis | bank-depth-sweep, 3e2853c; slice-place-4, 7d82ab7 |
| Testbench | `BENCH PASS` on every run | slice testbench 15 of 15 items through the bank and 16 of 16 at the top on RTL; the bank's own testbench passes in the mutant check; gatesim 24 of 24 on each level's netlist | bank-signoff-7, 4819966; slice-signoff-3, 433e948 |
| Coverage | 90% of lines and branches | bank 100% and 100% (283 lines, 108 branches), slice 100% and 100% (688, 233) | bank-signoff-7, 4819966; slice-signoff-3, 433e948 |
| Mutants | 85% of 30, 70% of 20 | bank 28 of 30 with its own testbench (27 by the slice testbench alone, which binds at a release) and 20 of 20, survivors 0 and 23; slice survivors 92 and 96 in slice-mutants-2, and only 96 in the CI dry run of 80aef84; each survivor explained in its record | bank-signoff-7, 4819966; bank-mutants-4, 67c0805; slice-mutants-2, d980f37; ci-dry-run-9, 80aef84 |
| Protocol models | no error, no deadlock | both pass (2.8 and 8.1 million states) | protocol-models-1, 51d4f03 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF PASS, also under the release bars; top: no whole-run verdict yet | bank-signoff-10, d448abe |
| Flat timing | no negative slack across both levels | **missed**: func SS setup -214.5 ps, hold -41.5 ps at FF, on the older routes of both levels | `make flat-timing`, final-checks-2, 433e948 |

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
| `scripts/` | Floorplan and final target checks, flat timing, scan trace, GDS stream-out, layout pictures, pin order tables |
| `doc/` | Specification, interface, integration notes, pin order (generated), design review, protocol models |
| `runs/` | Run table, run records, layout pictures |
