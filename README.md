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

The slice is not signed off. The bank is, and the top is not.

The latest `make signoff` to reach its end is make-signoff-3, on a clean
checkout of 639a242, in 4 h 59 min. The bank gave SIGNOFF PASS (29 passed, the
lock check included). The top routed clean and gave SIGNOFF FAIL with 25
checks passed. Hold, DRC, LVS and IR drop passed there, and four items were
open:

* setup at SS: -48.7 ps on 194 `wb_data` and `wb_mask` outputs and -12.6 ps
  on 58 registers of the writeback arbiter;
* slew: 4 port pins, up to 0.341 ns against 0.32 ns;
* clock slew: 116.3 ps at TT on one bank reset register, against 60 ps;
* record: the cell area and setup had moved from `runs/signoff.csv`.

Flat timing missed by -40.0 ps setup and -1.0 ps hold. The scan shift,
reset and target scripts passed.

make-signoff-4, on a clean checkout of 4485921 with the arbiter's select
copies and the clock, channel and ECO fixes, ran while this status was
written and had reached the top's sign-off run when it was stopped. Its bank
again gave SIGNOFF PASS (identical netlist), and `signoff run --release`
passed on that bank. The top routed clean in eight rounds. Its setup at SS
was -22.0 ps after the route (make-signoff-3: -52.4 ps), with the writeback
arbiter off the worst paths. After its ECO the flow read -40.6 ps on one
issue register (9 endpoints, TNS -78.5 ps), hold +5.8 ps at FF, and 14 slew
items over the limit at port buffers. Its reset simulation passed. The
top's verdict, flat timing and the other scripts of that run were not
recorded (runs/make-signoff-4).

The RTL was frozen at commit 7d82ab7. Since then the top's writeback arbiter
has changed three times for timing: a register for the banks' queue counts
(25c476f, Design review row i), `wb_ready` selecting last (8b2a0ab, proven
equivalent), and copies of the read pointer and of the stage selects
(4485921, runs/slice-trials-2). The bank's logic has not changed. Every miss
stands in `signoff/pending` with its figure and run. `v1.0` is not tagged.
Figures on the SRAM paths rest on the macro's typical-only view, and at the
top on the bank's views, so they are estimates. Earlier runs, and the causes
found on them, are in `runs/runs.rst` and the records beside it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, bank | 943.4 ps, no negative slack | met: +13.2 ps in sign-off timing | make-signoff-3, 639a242 |
| Core clock at SS, top | 943.4 ps, no negative slack | **missed** in make-signoff-3: -48.7 ps on 194 `wb_data` and `wb_mask` outputs, -12.6 ps on 58 registers; make-signoff-4's flow read -22.0 ps after the route and -40.6 ps (9 endpoints) after the ECO, not yet signed | make-signoff-3, 639a242; make-signoff-4, 4485921 |
| Hold, bank | no negative slack at SS, TT and FF | met: +7.2 ps at FF | make-signoff-3, 639a242 |
| Hold, top | no negative slack at SS, TT and FF | met in make-signoff-3 at every corner (+4.9 ps at FF in the flow) | make-signoff-3, 639a242 |
| SRAM input hold | 50 ps at every corner | met: sign-off's hold check, which includes the macro inputs, passes at SS, TT and FF | make-signoff-3, 639a242 |
| Read latency | at most 9 cycles, equal on all banks | 9 on every bank from both ports (10 when port 1 meets port 0 at one bank) | make-signoff-3 (`make targets`), 639a242 |
| Sustained throughput | 68 GB/s (goal `bench_sustained_gbps`) | 67.84 GB/s | make-signoff-3, 639a242 |
| Bank utilization | 56% of the area left by macros and halos, the floorplan figure | 55.3% at placement; 61.6% routed, with the clock tree and hold buffers | make-signoff-3 (`make targets`), 639a242 |
| Bank outline | fixed at RTL freeze | 136.08 x 90.18 um, 12,271.7 um2 | make-signoff-3, 639a242 |
| Slice outline | roughly 2:1, fixed at RTL freeze | 575.42 x 256.50 um, 147,596.3 um2, 2.24:1 | make-signoff-3, 639a242 |
| Channels between partitions | at most 10 um | 8.21 um | make-signoff-3 (`make targets`), 639a242 |
| Partition orientation | mirrored, not rotated | north row R0, south row MX | make-signoff-3 (`make targets`), 639a242 |
| SLVT share | at most 35% of cells | bank 9.6%, top 8.6%, routed | make-signoff-3 (`make targets`), 639a242 |
| Clock balance between levels | banks' registers within 30 ps of the top's mean | met: 20.1 ps ahead at SS, 17.1 ps at FF | make-signoff-3 (`make targets`), 639a242 |
| Spine routing | no overflow (Design review row 9) | none in make-signoff-3; 156 in one M7 column over bank 1 in make-signoff-4, which detailed routing cleared | make-signoff-3, 639a242; make-signoff-4, 4485921 |
| Routing layers | bank M1 to M6, top M1 to M7, M8 and M9 power | both routes within them | make-signoff-3 (`make targets`), 639a242 |
| Scan chains | about 1,500 flops at most, one clock domain each, flushed in `shift` | bank 4 chains of 1,260 to 1,262; top 40 chains (32 through the banks, 7 of 1,252 to 1,260 core flops, 1 of 65 fabric flops); every chain shifts at its length and polarity on the final netlists | make-signoff-3 (`make scan-shift`), 639a242 |
| Reset, four-state | no control output unknown after reset | all control outputs known, handshakes low through reset, on the final netlists (Icarus) | make-signoff-3 (`make reset-sim`), 639a242 |
| Static IR drop | 0.5% bank, 2.5% top | met: bank 0.387% (VDD), 0.372% (VSS); top 2.33% (VDD), 2.19% (VSS) | make-signoff-3, 639a242 |
| Power (typical-only SRAM view, estimate) | 1.2 mW a macro | bank 70.5 mW on the sustained workload, 63.3 mW of it the macros; slice 586.7 mW | make-signoff-3, 639a242 |
| DRC and LVS | no class of error beyond a stock block's | met at both levels: lvs and routing pass, no judged DRC marker | make-signoff-3, 639a242 |
| Clock slew | 60 ps at TT | bank met (24.0 ps); top **missed**: 116.3 ps on 2 of 8,881 register clock pins (`bank_rst_n[3]_reg`); the clock stage of make-signoff-4 left no pin over 60 ps at SS, not yet judged at TT | make-signoff-3, 639a242; make-signoff-4, 4485921 |
| Slew | 320 ps at SS | bank met; top **missed**: 4 port pins up to 0.341 ns | make-signoff-3, 639a242 |
| Cells (estimates) | bank about 22,000, top about 18,000 | bank 31,158 after synthesis and 34,580 placed; top 33,890 after synthesis and 49,182 placed (make-signoff-3) | make-signoff-3, 639a242 |
| Testbench | `BENCH PASS` on every run | bench 15 of 15 items at the bank's sign-off and 16 of 16 at the top's (the slice testbench's 12 runs on RTL), gatesim 24 of 24 on each level's netlist | make-signoff-3, 639a242 |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | make-signoff-3, 639a242 |
| Mutants | 85% of 30, 70% of 20 control | bank 93.3% (28 of 30) and 100% of control; slice 100% (30 of 30, one set aside) and 95% of control; each survivor is explained in its record | make-signoff-3, 639a242; bank-mutants-5, ae0efe9 |
| Protocol models | no error, no deadlock | both pass (2.8 and 8.1 million states) | protocol-models-1, 51d4f03 |
| Sign-off | SIGNOFF PASS at both levels | **missed**: bank SIGNOFF PASS (29 passed, lock included); top SIGNOFF FAIL with setup, slew, clock slew and record open | make-signoff-3, 639a242 |
| Flat timing | no negative slack across both levels | **missed**: func SS setup -40.0 ps, hold -1.0 ps at FF in func and shift | make-signoff-3 (`make flat-timing`), 639a242 |
| `make signoff` time | within six hours from a clean checkout | 4 h 59 min, but without SIGNOFF PASS at the top | make-signoff-3, 639a242 |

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
