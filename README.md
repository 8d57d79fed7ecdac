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

The picture is the placed top level (run slice-place-3, commit 489a8de): banks as blue
abstracts, top cells green, registers and clock gates orange, signal pins red.

## Status

The design is at its trial netlist: full-size RTL of both levels passes the
testbench and the protocol models, both levels are synthesized and placed at
the real clock. It is not routed and not signed off. Every figure names the
commit and the run (see `runs/runs.rst`) that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, placed (ideal clock) | 943.4 ps; worst slack no worse than -47 ps at this stage | bank +1.0 ps; slice -21.4 ps (TNS -53.9 ps) | bank-place-3, a6bda6b; slice-place-3, 489a8de |
| Fabric clock at SS, placed | 2.5 ns | inside the slice's worst slack above; not reported on its own | slice-place-3, 489a8de |
| Read latency | at most 9 cycles, equal on all banks | 9 on every bank from both ports (10 when port 1 meets port 0 at one bank) | bench `+test=latency`, ci-dry-run-2, a5fc5ba |
| Sustained throughput | 67.8 GB/s (goal `bench_sustained_gbps`) | 67.84 GB/s | bench `+test=workload`, ci-dry-run-2, a5fc5ba |
| Bank utilization | 56% of the area left by macros and halos | 55.8% at placement | bank-place-3, a6bda6b |
| Bank outline | fixed at RTL freeze | 136.08 x 90.18 um (not frozen) | bank-place-3, a6bda6b |
| Slice outline | roughly 2:1 | 575.4 x 256.5 um, 2.24:1 | slice-place-3, 489a8de |
| Channels between partitions | at most 10 um | 8.21 um | slice-place-3, 489a8de |
| Partition orientation | mirrored, not rotated | north row R0, south row MX | slice-place-3, 489a8de |
| SLVT share | at most 35% of cells | bank 11.4%, top 8.7% | bank-place-3; slice-place-3 |
| Spine routing | no overflow (design review row 9) | **missed**: global route overflow 259,481, centre cut 2,717 nets | slice-place-3, 489a8de |
| Routing layers | bank M1 to M6, top M1 to M7, M8 and M9 power | pins on M5 (bank), M4 and M7 (top); not routed yet | |
| Scan chains | about 1,500 flops at most, one clock domain each | bank 4 chains of 1,260 to 1,262; top 8 chains, 1,106 on average; shift simulation not written yet | bank-place-3; slice-place-3 |
| Hold, every mode and corner | no negative slack | not measured (no clock tree yet) | |
| Static IR drop | 0.5% bank, 2.5% top | not measured | |
| Cells (estimates) | bank about 22,000, top about 18,000 | bank 31,218, top 31,022 after synthesis | bank-depth-sweep, 3e2853c; slice-place-3, 489a8de |
| Testbench | `BENCH PASS` on every run | 12 of 12 runs pass | ci-dry-run-2, a5fc5ba |
| Mutants | 85% of 30, 70% of 20 | slice 96.7% and 90%; bank 90% and 100% (six survivors listed in runs/) | ci-dry-run-2, a5fc5ba |
| Protocol models | no error, no deadlock | both pass (2.8 and 8.1 million states) | protocol-models-1, 51d4f03 |
| Early constraint checks | `signoff run --early` | SIGNOFF PARTIAL at both levels | ci-dry-run-2, a5fc5ba |
| Sign-off | SIGNOFF PASS at both levels | not run: no routed database yet | |
| Flat timing, coverage, gate-level simulation | | not run yet | |

Open items stand in `signoff/pending`. The timing figures rest on the SRAM's
typical-only view and, at the top, on the bank's abstract, so they are
estimates.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command, which CI runs: function checks and mutants of both levels, the bank through placement with its checks, `signoff run --early` on both levels, and the floorplan targets |
| `make bench` | The slice testbench, every run, with Verilator |
| `make cases` | Regenerates `tests/cases/` from the Python reference model |
| `make model` | The two Murphi models (outside CI, about 4 minutes) |
| `make bank-place`, `make slice-place` | Each level through placement, into `build/` |
| `make pictures` | The layout pictures in `runs/` |

Make `build` a link to a folder outside the checkout before a long run.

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
| `tb/` | Slice testbench and the simulation models of the SRAM macro and the clock gate |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | Generated test inputs (with their generator) |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | Synthesis, floorplan, power grid, scan and placement scripts |
| `signoff/` | Sign-off configurations and the locked limits |
| `scripts/` | Floorplan target check and layout pictures |
| `doc/` | Specification, interface, integration notes, design review, protocol models |
| `runs/` | Run table, run records, layout pictures |
