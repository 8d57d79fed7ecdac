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
make-signoff-10, commit c812d72, after its ECO), drawn from its GDS
by `scripts/layout_picture.py` with M2 to M5 and M7 shown. The spine runs
across the middle between the two rows of four banks, and the request,
response and writeback buses cross the middle banks on M7 (teal) to the north
and south pins. The routed bank alone, from the same run, is in `runs/l2s_bank_route.png`.

## Status

Neither level is signed off.

The latest `make signoff` is make-signoff-10, in the project's checkout at
c812d72 (runs/make-signoff-10). It reused the bank's stages through the
detailed route from make-signoff-8 (3ce4ce1), whose inputs to them are the
same, and ran everything from the bank's ECO on. Two runs before it were
stopped when the bank's ECO sized and moved the buffers that drive the
spine outputs out of the packed pin band (-450.5 ps, then -147.1 ps;
runs/make-signoff-8). The ECO now leaves each output's chain of buffers as
placed (e973113, c812d72).

The bank gave SIGNOFF FAIL with 27 checks passed:

* setup at SS: -37.8 ps on 11 endpoints (TNS -285.4 ps), all from the input
  `acc_sector[5]` into `hold_reg`, `wr_hold_reg`, `claim_reg` and the
  walker's wait count. The input first passes 157 ps of hold delay cells
  that the hold repair put at the port, ahead of every load. TT +46.9 ps,
  FF +69.3 ps.
* the record rows, which predate the new netlist;
* electrical failed only because its pending row had nothing left under it
  (the slew repair on the extracted route cleared every pin), and the row is
  now removed.

Every output that crosses the spine now meets the Specification's 765 ps
outside with 45 fF (worst `wbq_data[100]` +6.0 ps at SS), with the early
clock branch of the spine flops (a0d6e3a), the third attempt at that budget.
The scan ports have their own budget (665 ps outside), because they cross
the slice to its west pins with no register, and each bank chain now starts
and ends beside its pins (3ce4ce1). Hold +8.1 ps at FF, IR drop 0.448%.

The top was laid out on this bank from synthesis, with copies of the
ingress's read pointer (f4c4123) and of the response path's valid and port
bits (cf21fb1), which took the head select and the merge enables out of the
worst paths of make-signoff-6. Its route was clean, and its ECO was routed
once more after DRT-1231. The flow's final report reads -21.4 ps at SS (TNS
-28.0 ps) and +7.9 ps of hold at FF, against -48.0 ps (TNS -181.2 ps) in
make-signoff-6. The top's sign-off found:

* setup at SS in func: -21.4 ps on 3 endpoints, all from the writeback
  arbiter's grant register of bank 3 (`last_bank[0]`, `last_bank[1]` and
  bank 3's `wbq_grant` pin). TT and FF met, and hold met at every corner.
* slew of 0.335 and 0.324 ns against 0.32 ns at the input buffers of two
  `req0_wdata` bits, placed in the spine 96 um below their pins.
* port skew of 52.1 ps against 47.17 ps on two release port registers.

The `scan_en` paths in `shift` now meet setup and hold (bounded by one shift
period, c42110a), the output port buffers (BUFx4f) meet the slew limit, and
the scan ports meet their func budget (worst `scan_out[9]` +25.8 ps, where
`scan_out[14]` missed by 48.0 ps in make-signoff-6).

The top's verdict was SIGNOFF FAIL with 25 checks passed: failed clocks (the
port skew above) and levels (the bank fails), open slack, electrical and the
record rows. IR drop 2.18%, and DRC, LVS, routing, crossings and mutants
pass. The scan shift and the four-state reset simulation passed on the new
netlists.

Flat timing across both levels (`make flat-timing`) fails: func setup -45.3
ps at SS (TNS -485.2 ps), worst `req1_valid` into an ingress slot's clock
gate, and hold -5.0 ps at FF from the issue register `acc_sector[5]_reg`
into bank 0's `input_sector[5]_reg`. Shift setup now passes. `make targets`
passed 14 of 14.

Open items stand in `signoff/pending` with their figures. The assertion on
the unacknowledged-writeback count allows the 256 writebacks out plus the
entries claimed and not yet sent (up to `DEPTH` in the bank and 4 in the
writeback arbiter's output buffer); the `wblink` run of the slice testbench
reaches both cases, and the bank testbench the first.

Since the RTL freeze at 7d82ab7 the top's writeback arbiter has changed three
times for timing (25c476f, 8b2a0ab, 4485921), the ingress and the response
path once each (f4c4123, cf21fb1), and the bank has pin copies of `hold`,
`wr_hold` and `wbq_count` (e67920c). `v1.0` is not tagged. Figures on the
SRAM paths rest on the macro's typical-only view, and at the top on the
bank's views, so they are estimates. Earlier runs, and the causes found on
them, are in `runs/runs.rst` and the records beside it. Rows of the table
that make-signoff-10 has not measured keep the figures of an earlier run,
which each row names.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, bank | 943.4 ps, no negative slack, within the Specification's port budgets | **missed**: -37.8 ps on 11 endpoints, all from the input `acc_sector[5]` into the holds and the walker (TT +46.9 ps, FF +69.3 ps); every output that crosses the spine met (+6.0 ps) | make-signoff-10, c812d72 |
| Bank port budgets | Specification, Bank ports and budgets: spine outputs 765 ps outside with 45 fF, spine inputs 400 ps, scan ports 665 ps, the rest 150 ps | spine outputs and inputs and scan ports met; **missed** on the `acc_sector[5]` input by 37.8 ps (157 ps of hold delay cells at the port) | make-signoff-10, c812d72 |
| Core clock at SS, top | 943.4 ps, no negative slack | **missed** in func: -21.4 ps on 3 endpoints from the arbiter's grant register of bank 3 (TT and FF met); shift met | make-signoff-10, c812d72 |
| Hold, bank | no negative slack at SS, TT and FF | met in func and shift (+8.1 ps at FF, +25.3 ps at SS) | make-signoff-10, c812d72 |
| Hold, top | no negative slack at SS, TT and FF | met in func and shift (+4.3 ps at SS, +7.9 ps at FF) | make-signoff-10, c812d72 |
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
| Scan chains | about 1,500 flops at most, one clock domain each, flushed in `shift` | bank 4 chains of 5,051 flops in all; top 40 chains (32 through the banks); every chain shifts at its length and polarity on the final netlists | make-signoff-10, c812d72 (`make scan-shift`) |
| Reset, four-state | no control output unknown after reset | all control outputs known, handshakes low through reset, on the final netlists (Icarus) | make-signoff-10, c812d72 (`make reset-sim`) |
| Static IR drop | 0.5% bank, 2.5% top | met: bank 0.448%, top 2.18% | make-signoff-10, c812d72 |
| Power (typical-only SRAM view, estimate) | 1.2 mW a macro | bank 70.62 mW on the sustained workload; slice 589.4 mW | make-signoff-10, c812d72 |
| DRC and LVS | no class of error beyond a stock block's | met at both levels: lvs and routing pass, no judged DRC marker | make-signoff-3, 639a242 |
| Clock slew | 60 ps at TT | met at both levels: bank 47.8 ps, top 39.8 ps | make-signoff-10, c812d72 |
| Slew | 320 ps at SS | bank met; top **missed** on 2 pins, 0.335 and 0.324 ns at the input buffers of `req0_wdata[205]` and `[207]` | make-signoff-10, c812d72 |
| Cells (estimates) | bank about 22,000, top about 18,000 | bank 31,273 after synthesis and 35,175 placed; top 34,662 after synthesis and 49,079 placed | make-signoff-5, 713586b |
| Testbench | `BENCH PASS` on every run | bench 15 of 15 items at the bank's sign-off and 16 of 16 at the top's (the slice testbench's 12 runs on RTL), gatesim 24 of 24 on each level's netlist | make-signoff-5, 713586b |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | make-signoff-5, 713586b |
| Mutants | 85% of 30, 70% of 20 control | bank 93.3% (28 of 30) and 100% of control (make-signoff-10); slice 100% and 95% of control (make-signoff-5); each survivor is explained in its record | make-signoff-10, c812d72; make-signoff-5, 713586b; bank-mutants-5, ae0efe9 |
| Protocol models | no error, no deadlock | both pass (2.8 and 8.1 million states) | protocol-models-1, 51d4f03 |
| Sign-off | SIGNOFF PASS at both levels | **missed**: bank SIGNOFF FAIL (27 passed; electrical on a stale pending row, now removed; slack and record open); top SIGNOFF FAIL (25 passed; clocks and levels failed; slack, electrical and record open) | make-signoff-10, c812d72 |
| Flat timing | no negative slack across both levels | **missed**: func SS setup -45.3 ps (`req1_valid` into `u_ingress1.g_slot[0].u_gate`), func and shift FF hold -5.0 ps (`acc_sector[5]_reg` into bank 0); shift setup met | make-signoff-10, c812d72 (`make flat-timing`) |
| `make signoff` time | within six hours from a clean checkout | **missed**: no single run from a clean checkout has passed; make-signoff-10 took 181 min from the bank's ECO to the top's verdict (top flow 129 min, top sign-off 42 min), on bank stages of make-signoff-8 | make-signoff-10, c812d72 |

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
