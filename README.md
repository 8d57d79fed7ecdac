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
make-signoff-11, commit da395db, after its ECO, which was finished by hand),
drawn from its GDS
by `scripts/layout_picture.py` with M2 to M5 and M7 shown. The spine runs
across the middle between the two rows of four banks, and the request,
response and writeback buses cross the middle banks on M7 (teal) to the north
and south pins. The routed bank alone, from make-signoff-11 (da395db), is in
`runs/l2s_bank_route.png`, and the placements of make-signoff-11's top and of
the bank (placed in make-signoff-8, 3ce4ce1, on the same inputs) are in
`runs/l2s_slice_place.png` and `runs/l2s_bank_place.png`.

## Status

The bank is signed off. The top is not.

The latest `make signoff` is make-signoff-11, in the project's checkout at
da395db (runs/make-signoff-11). It started at the bank's ECO and ran the top
from synthesis. Four causes found on make-signoff-10's results were mended
before it (runs/bank-eco-3, runs/views-ocv-1):

* Every stage after the clock tree read its SDC before any parasitics, so the
  port budgets counted from a register chosen by latencies without wire, 27 ps
  before the mean in the bank's ECO. Those stages now read parasitics first.
* The bank's views left the derates out of their setup and hold constraints.
  The views target now adds what the derates take from each input's slack, so
  the top's hold repair sees the 14 ps that flat timing had found into bank 0.
* The bank's ECO takes hold delay cells off an input port net that misses
  setup, so that hold repair puts delay only on the branch that needs it, and
  gives the flops of `hold` and `wr_hold` one or two clock buffers of their own
  on the early spine branch.
* Flat timing chooses the top's port reference among the top's own registers,
  as the top's sign-off does. With the banks' registers counted it had read
  -45.3 ps on `req1_valid`.

The bank's sign-off in make-signoff-11 failed only on its stale pending row and
its record rows. With those removed, `signoff run signoff/l2s_bank.toml
--record` on the same build gave **SIGNOFF PASS** with 29 checks passed
(00d8d17): setup +2.4 ps at SS (TT +47.1 ps, FF +69.2 ps), hold +8.0 ps at FF,
every output that crosses the spine within the Specification's 765 ps with
45 fF (+5.6 ps), port skew 37.8 ps, IR drop 0.448%. A later full run on the
same build compared the new records and passed with 30 checks.

The top was laid out again from synthesis on those views, which now give the
banks' inputs their OCV. Its worst paths after the route were -47.7 ps at SS
(TNS -238.0 ps): the writeback arbiter's grant register of bank 3 into
`last_bank`, whose buffers for the long wire to the bank come before the grant
logic, and the wires across the spine to banks 3 and 7 (`wbq_grant`,
`scan_in`, `starve_limit`, -23 to -28 ps). The ECO's detailed route then
stopped on DRT-1231 three times, and make allows two retries, so the top's
flow failed and the top has no new sign-off. The recipe went on to check
make-signoff-10's top files, which dfe55f2 now prevents. Started once more by
hand with all three pins, the ECO routed clean. Sign-off of its timing items
alone (`signoff run --only slack,electrical,clocks`, outside make) reads
-44.8 ps at SS on 11 endpoints (TNS -200.6 ps) with the same worst paths,
hold -0.3 ps at FF in func and -1.8 ps in shift, and slew up to 0.368 ns at
three `req0_wdata` input buffers, which sit 96 um below their pins. Every
clock item passed (port skew 37.7 ps, clock slew 39.7 ps), and its pending row
is removed (runs/make-signoff-11).

9451363 gives the grant logic a kept copy of the grant register beside it, so
that `wbq_grant` drives only the banks. The slice bench, coverage and mutants
pass on it, and its assertion fires on a held copy, but it is not laid out.

Flat timing in func of that top with the signed-off bank now agrees with the
top's own reading: -44.8 ps of setup at SS and -1.3 ps of hold at FF (the
top's views read -0.3 ps). The -5.0 ps of hold into bank 0 that
make-signoff-10's views had hidden is gone. The shift sessions, the rest of
the top's sign-off, the scan shift and the reset simulation were not run on
it.

Open items stand in `signoff/pending` with their figures. The assertion on
the unacknowledged-writeback count allows the 256 writebacks out plus the
entries claimed and not yet sent (up to `DEPTH` in the bank and 4 in the
writeback arbiter's output buffer); the `wblink` run of the slice testbench
reaches both cases, and the bank testbench the first.

Since the RTL freeze at 7d82ab7 the top's writeback arbiter has changed four
times for timing (25c476f, 8b2a0ab, 4485921, 9451363), the ingress and the
response path once each (f4c4123, cf21fb1), and the bank has pin copies of
`hold`, `wr_hold` and `wbq_count` (e67920c). `v1.0` is not tagged. Figures on
the SRAM paths rest on the macro's typical-only view, and at the top on the
bank's views, so they are estimates. Earlier runs, and the causes found on
them, are in `runs/runs.rst` and the records beside it. Rows of the table
that make-signoff-11 has not measured keep the figures of an earlier run,
which each row names.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, bank | 943.4 ps, no negative slack, within the Specification's port budgets | met: +2.4 ps at SS (`acc_sector[1]` into the walker's wait count), TT +47.1 ps, FF +69.2 ps; every output that crosses the spine met (+5.6 ps) | make-signoff-11, da395db; `--record` run, 00d8d17 |
| Bank port budgets | Specification, Bank ports and budgets: spine outputs 765 ps outside with 45 fF, spine inputs 400 ps, scan ports 665 ps, the rest 150 ps | met on every port, at every corner | make-signoff-11, da395db |
| Core clock at SS, top | 943.4 ps, no negative slack | **missed** in func: -44.8 ps on 11 endpoints (TNS -200.6 ps), worst `last_bank[1]` from the grant register of bank 3, then the spine wires to banks 3 and 7; on make-signoff-11's top finished by hand, `--only` sign-off | make-signoff-11, da395db |
| Hold, bank | no negative slack at SS, TT and FF | met in func and shift (+8.0 ps at FF, +14.3 ps at TT, +25.5 ps at SS) | make-signoff-11, da395db |
| Hold, top | no negative slack at SS, TT and FF | **missed** at FF by 0.3 ps in func and 1.8 ps in shift, on views that now carry the banks' OCV | make-signoff-11, da395db (`--only` sign-off) |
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
| Static IR drop | 0.5% bank, 2.5% top | met: bank 0.448% (make-signoff-11), top 2.18% (make-signoff-10) | make-signoff-11, da395db; make-signoff-10, c812d72 |
| Power (typical-only SRAM view, estimate) | 1.2 mW a macro | bank 70.63 mW on the sustained workload (make-signoff-11); slice 589.4 mW (make-signoff-10) | make-signoff-11, da395db; make-signoff-10, c812d72 |
| DRC and LVS | no class of error beyond a stock block's | met at both levels: lvs and routing pass, no judged DRC marker | make-signoff-3, 639a242 |
| Clock slew | 60 ps at TT | met at both levels: bank 47.8 ps, top 39.7 ps; top port skew 37.7 ps against 47.17 ps | make-signoff-11, da395db (top: `--only` sign-off) |
| Slew | 320 ps at SS | bank met (worst 0.295 ns); top **missed** on 3 pins at SS, up to 0.368 ns at `req0_wdata` input buffers 96 um below their pins, and 0.336 ns at TT at `clkbuf_0_clk_core` | make-signoff-11, da395db |
| Cells (estimates) | bank about 22,000, top about 18,000 | bank 31,273 after synthesis and 35,175 placed; top 34,662 after synthesis and 49,079 placed | make-signoff-5, 713586b |
| Testbench | `BENCH PASS` on every run | bench 15 of 15 items at the bank's sign-off and 16 of 16 at the top's (the slice testbench's 12 runs on RTL), gatesim 24 of 24 on each level's netlist | make-signoff-5, 713586b |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | make-signoff-5, 713586b |
| Mutants | 85% of 30, 70% of 20 control | bank 93.3% (28 of 30) and 100% of control (make-signoff-11); slice 100% and 95% of control (make-signoff-5), and 2 of 2 items on 9451363; each survivor is explained in its record | make-signoff-11, da395db; make-signoff-5, 713586b; bank-mutants-5, ae0efe9 |
| Protocol models | no error, no deadlock | both pass (2.8 and 8.1 million states) | protocol-models-1, 51d4f03 |
| Sign-off | SIGNOFF PASS at both levels | bank **SIGNOFF PASS** (29 passed with `--record`, then 30 passed with the records compared); top **missed**: no full sign-off of make-signoff-11, whose top flow stopped in its ECO; on its layout finished by hand, slack and electrical are open; make-signoff-10's top gave SIGNOFF FAIL (25 passed) | make-signoff-11, da395db, 00d8d17; make-signoff-10, c812d72 |
| Flat timing | no negative slack across both levels | **missed**: func SS setup -44.8 ps (`last_bank[1]`), func FF hold -1.3 ps (`u_bank3/rd_data[90]_reg` into the response capture); shift not run | make-signoff-11, da395db (top finished by hand) |
| `make signoff` time | within six hours from a clean checkout | **missed**: no single run from a clean checkout has passed; make-signoff-11 took 191 min from the bank's ECO to the failure of the top's flow (three DRT-1231 stops in its ECO, about 25 minutes each) | make-signoff-11, da395db |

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
