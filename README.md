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
make-signoff-6, commit c42110a, after its ECO), drawn from its GDS
by `scripts/layout_picture.py` with M2 to M5 and M7 shown. The spine runs
across the middle between the two rows of four banks, and the request,
response and writeback buses cross the middle banks on M7 (teal) to the north
and south pins. The routed bank alone, from the same run, is in `runs/l2s_bank_route.png`.

## Status

Neither level is signed off.

The latest `make signoff` is make-signoff-6, in the project's checkout. It
started at d60e401, and the top's SDC was changed to that of c42110a before
any stage of the top ran (runs/make-signoff-6). Its bank gave SIGNOFF OPEN
with 27 checks passed and three items open:

* setup at SS: -12.2 ps on 15 of the 595 outputs that cross the spine (worst
  `epoch_idle[13]`, then `wbq_data[164]`, `ev_walk` and `ev_split`), against
  the 150 ps inside that the Specification's budget leaves, and -0.05 ps on
  `starve_limit[0]` into the walker's limit register;
* slew at SS: up to 0.398 ns against 0.32 ns at the input delay cells of four
  `acc_wdata` bits, whose registers now lie past the band of spine flops;
* the record rows, which predate the new port budgets.

`scan_en` now has its port buffer and meets hold in `shift` at the bank
(+21.8 ps at SS), and every other check passed (hold +7.9 ps at FF, IR drop
0.445%, mutants 93.3%).

The top was laid out again on these bank views to GDS. Its ECO's detailed
route stopped twice on DRT-1231 and was routed again each time. The run was
stopped four minutes into the top's sign-off run, so the top's sign-off, the
scan shift, flat timing and `make targets` were not run on it (the reset
simulation on the new netlists passed). The top's last sign-off figures are
therefore still those of make-signoff-5 (713586b), and its fixes of this run
have no sign-off figure yet. They are:

* `scan_en` in `shift`: the paths from one clock's input delay to the other
  clock's registers are bounded by one shift period (c42110a) in place of the
  943.4 ps bound between the clocks. An early sign-off run passes the
  constrained check with it, and on make-signoff-5's database the worst shift
  setup goes from -5.44 ns to +453 ps (without parasitics).
* the output port buffers are BUFx4f. Before the ECO the flow reported no
  port buffer over the slew limit.

The flow's final report reads -48.0 ps of setup at SS (TNS -181.2 ps), worst
on `scan_out[14]` in func, the end of a chain through bank 3, and +5.0 ps of
hold at FF. At global route the
bank's `starve_limit` inputs also missed, because the new bank keeps less of
the period for the top on them. Both are new against make-signoff-5 and open.

Two flow changes follow the run and have not been through `make signoff`:

* The bank's spine flops are clocked early: the 25 on the ungated tree hang
  on a branch of their own 30 ps ahead of the register mean, and the clock
  gate of the writeback entry's 300 is tapped earlier (`flow/cts.tcl`). On a
  trial through global route (runs/bank-spine-trials-2) the clock tree met
  every spine output and the global route read -23.3 ps against -26.4 ps
  without it. This is the third attempt at the spine budget, after the pin
  copies with SDFHx4 flops (e67920c) and the placement by the pins (60e8baf).
* The bank's ECO repairs slew on the extracted route before it repairs
  timing (`flow/eco.tcl`). On make-signoff-6's routed bank it left no pin over
  the limit, and the ECO's setup result moved from -27.5 to -28.7 ps.

The assertion on the unacknowledged-writeback count allows the 256
writebacks out plus the entries claimed and not yet sent (up to `DEPTH` in the
bank and 4 in the writeback arbiter's output buffer). The `wblink` run of the
slice testbench reaches both cases, and the bank testbench the first.

Since the RTL freeze at 7d82ab7 the top's writeback arbiter has changed three
times for timing (25c476f, 8b2a0ab, 4485921), and the bank has pin copies of
`hold`, `wr_hold` and `wbq_count` (e67920c). Every miss stands in
`signoff/pending` with its figure and run. `v1.0` is not tagged. Figures on
the SRAM paths rest on the macro's typical-only view, and at the top on the
bank's views, so they are estimates. Earlier runs, and the causes found on
them, are in `runs/runs.rst` and the records beside it. Rows of the table
that make-signoff-6 has not measured again keep the figures of
make-signoff-5 or make-signoff-3.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, bank | 943.4 ps, no negative slack, within the Specification's port budgets | **missed**: -37.8 ps on 11 endpoints, all from the input `acc_sector[5]` into the holds and the walker (TT +46.9 ps, FF +69.3 ps); every output that crosses the spine met (+6.0 ps) | make-signoff-10, c812d72 |
| Bank port budgets | Specification, Bank ports and budgets: spine outputs 765 ps outside with 45 fF, spine inputs 400 ps, scan ports 665 ps, the rest 150 ps | spine outputs and inputs and scan ports met; **missed** on the `acc_sector[5]` input by 37.8 ps (157 ps of hold delay cells at the port) | make-signoff-10, c812d72 |
| Core clock at SS, top | 943.4 ps, no negative slack | func met: +9.9 ps at SS; **missed** in shift on `scan_en` (-6.49 ns, the cross-clock bound, see Status) | make-signoff-5, 713586b |
| Hold, bank | no negative slack at SS, TT and FF | met in func and shift (+8.1 ps at FF, +25.3 ps at SS) | make-signoff-10, c812d72 |
| Hold, top | no negative slack at SS, TT and FF | func met (+0.1 ps at FF); **missed** in shift: -53.5 ps at SS on 18 `scan_en` to SE endpoints | make-signoff-5, 713586b |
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
| Scan chains | about 1,500 flops at most, one clock domain each, flushed in `shift` | bank 4 chains of 5,051 flops in all; top 40 chains (32 through the banks); every chain shifts at its length and polarity on the final netlists | make-signoff-5, 713586b (`make scan-shift`) |
| Reset, four-state | no control output unknown after reset | all control outputs known, handshakes low through reset, on the final netlists (Icarus) | make-signoff-5, 713586b (`make reset-sim`) |
| Static IR drop | 0.5% bank, 2.5% top | met: bank 0.448% (make-signoff-10, c812d72), top 2.13% (make-signoff-5, 713586b) | make-signoff-10, make-signoff-5 |
| Power (typical-only SRAM view, estimate) | 1.2 mW a macro | bank 70.62 mW on the sustained workload (make-signoff-10, c812d72); slice 588.8 mW (make-signoff-5, 713586b) | make-signoff-10, make-signoff-5 |
| DRC and LVS | no class of error beyond a stock block's | met at both levels: lvs and routing pass, no judged DRC marker | make-signoff-3, 639a242 |
| Clock slew | 60 ps at TT | met at both levels: bank 47.8 ps (make-signoff-10, c812d72), top 37.4 ps (make-signoff-5, 713586b) | make-signoff-10, make-signoff-5 |
| Slew | 320 ps at SS | bank met (make-signoff-10, c812d72); top **missed**: 15 port output buffers up to 0.345 ns (make-signoff-5, 713586b; BUFx4f since c42110a, not yet signed off) | make-signoff-10, make-signoff-5 |
| Cells (estimates) | bank about 22,000, top about 18,000 | bank 31,273 after synthesis and 35,175 placed; top 34,662 after synthesis and 49,079 placed | make-signoff-5, 713586b |
| Testbench | `BENCH PASS` on every run | bench 15 of 15 items at the bank's sign-off and 16 of 16 at the top's (the slice testbench's 12 runs on RTL), gatesim 24 of 24 on each level's netlist | make-signoff-5, 713586b |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | make-signoff-5, 713586b |
| Mutants | 85% of 30, 70% of 20 control | bank 93.3% (28 of 30) and 100% of control (make-signoff-10); slice 100% and 95% of control (make-signoff-5); each survivor is explained in its record | make-signoff-10, c812d72; make-signoff-5, 713586b; bank-mutants-5, ae0efe9 |
| Protocol models | no error, no deadlock | both pass (2.8 and 8.1 million states) | protocol-models-1, 51d4f03 |
| Sign-off | SIGNOFF PASS at both levels | **missed**: bank SIGNOFF OPEN (27 passed; slack, electrical, record) in make-signoff-6 (c42110a); top SIGNOFF FAIL (24 passed) in make-signoff-5 (713586b), and stopped in make-signoff-6 | make-signoff-6, make-signoff-5 |
| Flat timing | no negative slack across both levels | **missed**: func SS setup -6.1 ps (`wb_ready` into `u_wb_arbiter.outstanding`); func FF hold +3.4 ps; shift setup -6.76 ns and hold -35.3 ps at SS on `scan_en` | make-signoff-5, 713586b (`make flat-timing`) |
| `make signoff` time | within six hours from a clean checkout | **missed**: make-signoff-6 reached the top's sign-off run after 5 h 16 min (bank 96 min; the top's ECO routed three times after DRT-1231) and was stopped there; make-signoff-5 took 5 h 22 min without SIGNOFF PASS | make-signoff-6, c42110a; make-signoff-5, 713586b |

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
