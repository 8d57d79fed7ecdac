# Tonguefish-L2S

Tonguefish-L2S is the data side of one GPU L2 cache slice in ASAP7 at
1.06 GHz: 64 KB in eight hardened bank partitions (`l2s_bank`, nine 128x64
1R1W SRAM macros each, 72 in all), the request and response crossbars between
two request ports and the banks, a writeback arbiter, and the release-epoch
tracker that completes a release only once everything written before it in its
scope has reached memory. The top level `l2s_slice` is a spine between two
rows of four banks. The RTL is SystemVerilog, and the flow is our own Yosys
and OpenROAD Tcl, one script per stage, driven by make.

![Placed slice](runs/l2s_slice_place.png)

The picture is the placed top level (run slice-place-5, commit 85c23c6): banks as blue
abstracts, top cells green, registers and clock gates orange, signal pins red.

## Status

The bank flow of commit 376106e routes the bank clean for the first time:
seven router rounds, 0 markers, 146 minutes (bank-route-6), with +8.6 ps of
setup and +6.9 ps of hold at global route. Its whole sign-off run (bank-signoff-5)
leaves open only setup (-15.8 ps on 10 endpoints), one DRC class
(V1.M1.EN.1, 55 markers) and static drop (VDD 0.63%, VSS 0.85%). The top's flow of the same
commit keeps no metal of its own inside the banks on M1 to M5 and balances its
tree to the bank's mean register insertion. It reads -38.0 ps at its first
global route, but its hold repair between two global routes takes setup to
-110.1 ps and leaves hold at -33.2 ps at FF on scan links between gated groups
(slice-route-4, on early bank views, an estimate). That top has not been
routed in detail. The older figures below stand until these runs replace them.

The RTL is frozen (commit 7d82ab7). Since then only the simulation checks
inside the RTL changed (held off until four reset edges after a gatesim
failure, then one start-up module in place of nine copies), and the
synthesized logic is the same. Neither level is signed off.

The bank's whole sign-off run gives SIGNOFF OPEN with 20 checks passed and
every miss under a pending row (bank-signoff-4). The top's whole run cannot
finish on this 48 GB machine. Its lvs check grows the command's main process
by about 1 GB a minute, and the kernel stopped it in both whole runs
(slice-signoff-2 and -3) and in every group that held lvs (at 37.5 to
46.6 GB), while each other check finishes under 4 GB. That is a fault of the
command at this size and stands in `signoff/pending` as `tool:` rows. The
routing check's trace (0 opens, 267 shorts) stands in for lvs. The clocks
check has not finished on the top either (it went down with lvs, and alone it
ran for an hour), so the clock reports of `make targets` stand in for it.
Every other check of the top has run with `--only`, in groups, and each miss
is listed in `signoff/pending`. Every figure names the commit and the run (see
`runs/runs.rst`) that made it.

The top of this pass was built on the bank of bank-route-2. The bank flow now
in the repository (bank-route-3 and -4) has a denser M6 grid and fewer hold
buffers, and its database has not yet been signed off whole or used by the
top. The top's timing ECO (`make slice-eco`, slice-eco-1) repairs the long
spine nets, setup and hold on the routed database (-8.7 ps setup and +4.3 ps
hold before its route, an estimate), but its detailed route has not yet
finished (its first round counts hundreds of thousands of violations against
the wires it keeps), so the final stage still reads the route of
slice-route-2.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, bank | 943.4 ps, no negative slack | **missed**: -43.8 ps, 23 of 16,966 endpoints (signoff, extracted, on the dirty route); current flow -15.8 ps, 10 endpoints (signoff, extracted, on the clean route; +8.6 ps at global route) | bank-signoff-3, e6a75d3; bank-signoff-5 and bank-route-6, 376106e |
| Core clock at SS, top | 943.4 ps, no negative slack | **missed**: -214.5 ps extracted, 2,327 of 20,523 endpoints, and the writeback outputs -66.8 ps (signoff, on a route of three rounds with 3,299 markers, estimate); -211.9 ps at global route; -70.3 ps after the clock tree; the ECO reaches -8.7 ps before its route (placement estimate for the changed nets); current flow -38.0 ps at its first global route and -110.1 ps after hold repair (estimate) | slice-signoff-3, 433e948; slice-route-2, e6a75d3; slice-cts-2, 85c23c6; slice-eco-1, 16de529; slice-route-4, 376106e |
| Hold, bank | no negative slack at SS and FF | met in signoff's slack check at every mode and corner, 2,358 hold buffers; current flow 973 buffers, +1.3 ps | bank-signoff-3, e6a75d3; bank-route-4 |
| Hold, top | no negative slack at SS and FF | **missed**: -25.2 ps at SS (49 endpoints), -34.5 ps at FF (692, request port inputs) in signoff; flow -14.7 ps (SS) and -29.7 ps (FF) extracted; -2.8 and -2.9 ps after the clock tree; the ECO reaches +4.3 ps before its route (estimate); current flow -18.0 ps (SS) and -33.2 ps (FF) at global route, scan links between gated groups (estimate) | slice-signoff-3, 433e948; slice-route-2; slice-cts-2, 85c23c6; slice-eco-1; slice-route-4, 376106e |
| SRAM input hold | 50 ps at every corner | SRAM branch 70.6 ps (SS) and 42.8 ps (FF) ahead of the registers' mean in the routed bank; no SRAM input among the hold misses | `make bank-clock-report` at 6_final of bank-route-2, e6a75d3 |
| Read latency | at most 9 cycles, equal on all banks | 9 on every bank from both ports (10 when port 1 meets port 0 at one bank) | bank-signoff-3 (bench), e6a75d3 |
| Sustained throughput | 67.8 GB/s (goal `bench_sustained_gbps`) | 67.84 GB/s | bank-signoff-3 (bench), e6a75d3 |
| Bank utilization | 56% of the area left by macros and halos | 55.8% at placement; 63.8% with the clock tree and hold buffers; current flow 55.3% at placement and 61.5% after global route | bank-place-3, a6bda6b; bank-cts-1, cca0df9; bank-route-6, 376106e |
| Bank outline | fixed at RTL freeze | 136.080 x 90.180 um, 12,271.7 um2 (frozen) | bank-place-3, a6bda6b |
| Slice outline | roughly 2:1, fixed at RTL freeze | 575.424 x 256.500 um, 147,596.3 um2, 2.24:1 (frozen) | slice-place-4, 7d82ab7 |
| Channels between partitions | at most 10 um | 8.21 um | slice-place-4, 7d82ab7 |
| Partition orientation | mirrored, not rotated | north row R0, south row MX | slice-place-5, 85c23c6 |
| SLVT share | at most 35% of cells | bank 10.3% (clock tree), top 6.1% (placement) | bank-cts-1; slice-place-5 |
| Spine routing | no overflow (design review row 9) | no overflow at the top's global route after the clock tree and hold repair (M7 at full capacity, M8 named at no capacity) | slice-route-2, e6a75d3 |
| Routing layers | bank M1 to M6, top M1 to M7, M8 and M9 power | both routes within them | bank-route-4; slice-route-2 |
| Scan chains | about 1,500 flops at most, one clock domain each, flushed in `shift` | bank 4 chains of 1,260 to 1,262, top 40 chains (32 through the banks); every chain shifts at its length and polarity on the final netlists | `make scan-shift`, final-checks-1, bbd8f78 |
| Reset, four-state | no control output unknown after reset | all nine control outputs known, handshakes low through reset, on the final netlists (Icarus) | `make reset-sim`, final-checks-1, bbd8f78 |
| Static IR drop | 0.5% bank, 2.5% top | **missed**: bank VDD 0.63%, VSS 0.85% in sign-off (bank-signoff-5, 376106e, after VDD 1.85%, VSS 1.72% in bank-signoff-4); bank-route-4 read VDD 0.43%, VSS 0.38% (--only) with two-cut rail stacks; top VDD 3.70%, VSS 3.72%, worst over the banks of the signed grid (--only) | bank-signoff-4, 5e992e1; bank-route-4, f247e3c; slice-signoff-2, 7f22376 |
| Power (typical-only SRAM view, estimate) | 1.2 mW a macro | bank 70.4 mW on the sustained workload, 63.3 mW of it the macros | bank-signoff-3, e6a75d3 |
| DRC and LVS | no class of error beyond a stock block's | **missed**: bank V1.M1.EN.1 55 markers, 0 router markers, 0 shorts, lvs passes (bank-signoff-5, 376106e); before that bank M4.AUX.3 193, M4.S.1 184 and more, 737 shorts (current bank flow after two rounds: 2,003 checker markers, 86 shorts); top 16 rules beyond a stock block's on 302 of 1,508 windows (M4.AUX.3 391, M4.S.1 316 and more), 3,030 router markers and 267 shorts, 0 opens; the top's lvs cannot run on this machine (`tool:` row) | bank-signoff-4, 5e992e1; bank-route-4; slice-signoff-2, 7f22376; slice-signoff-3, 433e948 |
| Cells (estimates) | bank about 22,000, top about 18,000 | bank 31,218, top 34,028 after synthesis | bank-depth-sweep, 3e2853c; slice-place-4, 7d82ab7 |
| Testbench | `BENCH PASS` on every run | bank 15 of 15 and top 16 of 16 items on RTL; gatesim 24 of 24 on each level's netlist | bank-signoff-4, 5e992e1; slice-signoff-3, 433e948 |
| Coverage | 90% of lines and branches | slice 100% and 100% (688 lines, 233 branches), bank 100% and 100% (283, 108) | slice-signoff-3, 433e948; bank-signoff-4, 5e992e1 |
| Mutants | 85% of 30, 70% of 20 | slice 100% and 90%, bank 93% and 100% with its own testbench (90% by the slice testbench alone, which is what binds at a release); survivors slice 92 and 96, bank 0 and 23 (8 too at a release), each explained in its record | slice-signoff-3, 433e948; bank-signoff-4, 5e992e1; slice-mutants-2, d980f37; bank-mutants-4, 67c0805 |
| Protocol models | no error, no deadlock | both pass (2.8 and 8.1 million states) | protocol-models-1, 51d4f03 |
| Sign-off | SIGNOFF PASS at both levels | bank SIGNOFF FAIL in bank-signoff-5 (376106e) only through four pending rows that no longer cover a failure (removed since) and the record, with slack, drc and ir open; routing, lvs, clocks and electrical pass; before that bank SIGNOFF OPEN, 20 passed, open routing, ir, drc, lvs, slack, clocks, electrical; top: no whole-run verdict, since lvs outgrows the 48 GB machine (`tool:` rows) and clocks has not finished; in --only groups lock, size, design, structure, coverage, bench, equiv, crossings, placement, gatesim, rtl, mutants, power, parasitics, corners, grid, macros, sdc, constrained and exceptions pass, levels is OPEN because the bank is, and slack, electrical, routing, ir and drc fail under pending rows | bank-signoff-4, 5e992e1; slice-signoff-2, 7f22376; slice-signoff-3, 433e948 |
| Flat timing | no negative slack across both levels | **missed**: func SS setup -214.5 ps (the top's own issue paths), hold -5.3 ps at SS and -41.5 ps at FF (from the top's issue registers into a bank's input registers); shift met for setup, same hold | `make flat-timing` on the netlists and SPEF of bank-signoff-4 and slice-signoff-3, 433e948 |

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
| `make slice-eco` | The top's timing ECO on its routed database (slew, setup and hold repair, then the changed nets routed again), not yet in the chain to `slice-final` |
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
