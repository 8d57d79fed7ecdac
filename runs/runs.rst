Runs
====

Every run that decided something, in order. Placement runs are timed at the
SS corner with scan flops, clock gates, 5% derates and the specification's
uncertainty, with an ideal clock, so hold is reported before the clock tree
and is not yet a result. From the clock tree on, hold is the worse of SS and
FF. Overflow comes from the global route of each run, and the router's
markers stand in the outcome until a detailed route finishes. Figures that
rest on the SRAM's typical-only timing view, or on the bank's views at the
top, are estimates.

=================== ========= ========= =========== ======== ========= ========= ========= =========== ================================
Run                 Commit    Level     Stage       WNS (ps) TNS (ps)  Hold (ps) Overflow  Die (um)    Outcome
=================== ========= ========= =========== ======== ========= ========= ========= =========== ================================
bank-depth-sweep    3e2853c   l2s_bank  synthesis   n/a      n/a       n/a       n/a       n/a         DEPTH kept at 4
slice-place-1       3e2853c-  l2s_slice placement   -199.2   -188,686  -128.9    n/a       n/a         scan paths timed in func
bank-place-1        3e2853c*  l2s_bank  placement   -0.5     -1.5      -58.9     n/a       135.6x95.0  51.7% utilization, missed
slice-place-2       3e2853c*  l2s_slice placement   -19.0    -47.2     -58.0     n/a       n/a         within -47 ps
protocol-models-1   51d4f03   model     model check n/a      n/a       n/a       n/a       n/a         5 counterexamples, 1 in the spec
bank-depth2-bench   51d4f03*  l2s_slice bench       n/a      n/a       n/a       n/a       n/a         splits run hangs at DEPTH 2
bank-floorplan-2    51d4f03   l2s_bank  floorplan   n/a      n/a       n/a       n/a       n/a         macro row did not fit
bank-place-3        a6bda6b   l2s_bank  placement   +1.0     0.0       -58.6     n/a       136.1x90.2  55.8% utilization, met
slice-mutants-1     3e2853c*  l2s_slice mutants     n/a      n/a       n/a       n/a       n/a         25 of 30, then 29 of 30
slice-place-3       489a8de   l2s_slice placement   -21.4    -53.9     -58.2     259,481   575.4x256.5 timing met, spine overflows
bank-mutants-1      9ec0517   l2s_bank  mutants     n/a      n/a       n/a       n/a       n/a         25 of 30, listed as pending
ci-dry-run-1        9ec0517   both      CI          n/a      n/a       n/a       n/a       n/a         2 of 3 branches passed
bank-mutants-2      a5fc5ba*  l2s_bank  mutants     n/a      n/a       n/a       n/a       n/a         27 of 30, 20 of 20
ci-dry-run-2        a5fc5ba   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 branches passed
slice-place-4       7d82ab7-  l2s_slice placement   -7.5     -7.5      -58.5     194       575.4x256.5 cut 1,685 nets, M8 named
bank-cts-1          cca0df9*  l2s_bank  global rte  -3.3     -15.3     +6.9      0         136.1x90.2  SRAM lead 71.7 ps, 63.8%
slice-cts-1         cca0df9*  l2s_slice clock tree  -88.4    -394.9    -45.1     n/a       575.4x256.5 437 ps skew, hold missed
bank-route-1        cca0df9*  l2s_bank  det. route  n/a      n/a       n/a       0         136.1x90.2  16,315 markers, stopped
ci-dry-run-3        cca0df9   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3, coverage 100%
bank-route-2        3d74d4b*  l2s_bank  det. route  -43.8    -408.7    +3.0      0         136.1x90.2  one round, 16,315 markers, GDS
bank-signoff-1      3d74d4b*  l2s_bank  sign-off    -43.8    -238.4    met       0         136.1x90.2  FAIL, 19 passed, IR 1.85%
slice-route-1       0800016*  l2s_slice det. route  -344.9   -216,216  -117.5    379       575.4x256.5 one round, 25,471 markers, GDS
bank-signoff-2      3336ab6   l2s_bank  sign-off    -43.8    -238.4    met       0         136.1x90.2  gatesim 24 of 24 after fix
slice-place-5       85c23c6*  l2s_slice placement   -24.2    -33.5     -58.6     n/a       575.4x256.5 densest bin 40% (was 60%)
slice-cts-2         85c23c6*  l2s_slice clock tree  -70.3    -222.2    -2.9      n/a       575.4x256.5 groups within 26 ps, hold met
bank-route-3        f247e3c   l2s_bank  global rte  -52.9    -532.5    +6.6      0         136.1x90.2  973 hold buffers, 61.9%
bank-route-4        f247e3c   l2s_bank  det. route  -75.2    -823.7    +1.3      0         136.1x90.2  two rounds, 2,298 markers, IR 0.43%
bank-signoff-3      e6a75d3   l2s_bank  sign-off    -43.8    -238.4    met       0         136.1x90.2  OPEN, 20 passed
slice-route-2       e6a75d3*  l2s_slice det. route  -214.5   -141,099  -29.7     0         575.4x256.5 three rounds, 3,299 markers, GDS
ci-dry-run-4        2f413df   both      CI          n/a      n/a       n/a       n/a       n/a         2 of 3, design check failed
ci-dry-run-5        db44001   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 (record: ci-dry-run-4)
slice-signoff-1     db44001   l2s_slice sign-off    -214.5   -140,600  -34.5     0         575.4x256.5 stopped for memory, no verdict
final-checks-1      bbd8f78*  both      own checks  -214.5   -141,389  -41.5     n/a       n/a         scan, reset pass; flat, targets miss
ci-dry-run-6        19247c1   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 (record: ci-dry-run-4)
slice-signoff-2     7f22376   l2s_slice sign-off    -214.5   -140,600  -34.5     0         575.4x256.5 stopped for memory at 43.5 GB; --only ir 3.70%, routing 3,030 markers
bank-signoff-4      5e992e1   l2s_bank  sign-off    -43.8    -238.4    met       0         136.1x90.2  OPEN, 20 passed (as -3, new RTL)
slice-eco-1         16de529*  l2s_slice ECO         -8.7     -8.7      +4.3      0         575.4x256.5 estimate before routing; route not finished
slice-signoff-3     433e948   l2s_slice sign-off    -214.5   -140,600  -34.5     0         575.4x256.5 stopped for memory at 44.7 GB; rest in --only groups
final-checks-2      433e948   both      own checks  -214.5   -141,389  -41.5     n/a       n/a         flat on sign-off outputs; targets 12/2
ci-dry-run-7        68da5eb   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 in 14 min (record: ci-dry-run-4)
slice-mutants-2     d980f37   l2s_slice mutants     n/a      n/a       n/a       n/a       n/a         30 of 30, 18 of 20; 92, 96 survive
bank-mutants-3      d980f37   l2s_bank  mutants     n/a      n/a       n/a       n/a       n/a         27 of 30, 20 of 20; 0, 8, 23 survive
bank-route-6        376106e   l2s_bank  det. route  +8.6     0.0       +6.9      0         136.1x90.2  clean, 0 markers in 7 rounds, 146 min
slice-route-4       376106e   l2s_slice global rte  -110.1   -22,102   -33.2     92        575.4x256.5 -38.0 ps before hold repair; early bank views
ci-dry-run-8        bdff2b4   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 in 15 min (record: ci-dry-run-4)
bank-signoff-5      376106e   l2s_bank  sign-off    -15.8    -79.9     +4.1      0         136.1x90.2  FAIL only on pending rows and record; open slack, drc, ir
bank-mutants-4      67c0805   l2s_bank  mutants     n/a      n/a       n/a       n/a       n/a         28 of 30, 20 of 20; 0, 23 survive
bank-route-7        583266e   l2s_bank  det. route  +15.6    0.0       +0.4      0         136.1x90.2  clean in 8 rounds, 85 min
bank-signoff-6      583266e   l2s_bank  sign-off    +11.3    0.0       +0.4      0         136.1x90.2  setup passes; IR 0.50/0.59%, V1.M1.EN.1 57
slice-route-5       7e68cc8   l2s_slice global rte  -65.2    -1,855    -31.7     425       575.4x256.5 scan restitched; hold repair test
slice-signoff-4     7e68cc8   l2s_slice sign-off    n/a      n/a       n/a       n/a       575.4x256.5 --only ir: 1.96%/2.05%, passes
bank-route-8        4819966   l2s_bank  det. route  +2.4     0.0       +3.7      0         136.1x90.2  clean in 12 rounds, 108 min
bank-signoff-7      4819966   l2s_bank  sign-off    -5.8     -6.3      +3.7      0         136.1x90.2  VDD passes; VSS 0.502%, V1.S.3 47
ci-dry-run-9        80aef84   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 in 24 min on two cores; slice survivor 96 only (record: ci-dry-run-4)
slice-signoff-5     7e68cc8   l2s_slice sign-off    -110.3   -7,533    -33.9     425       575.4x256.5 lvs finishes (10.3 GB); 18 M6 shorts
slice-route-6       a556492   l2s_slice det. route  -207.7   -1,373    -39.9     394       575.4x256.5 32 M6 shorts over banks 1 and 2
bank-eco-1          1173970-  l2s_bank  ECO         +15.4    0.0       +8.1      n/a       136.1x90.2  extraction dropped router patches
bank-route-9        b35fd5f   l2s_bank  det. route  +21.6    0.0       -2.2      0         136.1x90.2  clean in 12 rounds, 115 min
bank-signoff-8      948fc46   l2s_bank  sign-off    +13.4    0.0       -2.2      0         136.1x90.2  drop 0.39/0.37%, DRC 0; hold open
bank-signoff-9      d448abe   l2s_bank  sign-off    +13.2    0.0       +7.2      0         136.1x90.2  every item passes; slack row removed
bank-signoff-10     b8b6712   l2s_bank  sign-off    +13.2    0.0       +7.2      0         136.1x90.2  SIGNOFF PASS
slice-eco-2         948fc46   l2s_slice ECO         -319.6   -27,980   -11.4     n/a       575.4x256.5 776 markers after 11 rounds; DB lost
ci-dry-run-10       533bb7f   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 in 8 min on eight cores, clean clone
ci-dry-run-11       33571d0   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 in 8 min, clean clone
ci-dry-run-12       2744897   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 in 8 min, clean clone
bank-eco-2          4753062   l2s_bank  ECO         +21.7    0.0       +7.2      n/a       136.1x90.2  same database as bank-route-9's
slice-route-7       8b2a0ab   l2s_slice det. route  -43.8    -123.9    -20.2     0         575.4x256.5 clean in 7 rounds, 80 min; GR -22.7
ci-dry-run-13       e2f5cd9   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 in 9 min on seven cores, clean clone
slice-route-7       8b2a0ab   l2s_slice ECO         -34.0    -649.1    -3.3      n/a       575.4x256.5 ECO route clean in 8 rounds, 2,806 s
slice-signoff-6     401f046   l2s_slice sign-off    -34.0    -649.1    -5.1      0         575.4x256.5 lvs, routing, drc pass; clock slew at TT
bank-signoff-11     f3245a8*  l2s_bank  sign-off    +13.2    0.0       +7.2      0         136.1x90.2  SIGNOFF PASS on main's RTL
slice-eco-3         0fe2426*  l2s_slice ECO         +5.6     0.0       +1.5      n/a       575.4x256.5 clean in 6 rounds, 3,069 s; 55 hold buffers
slice-signoff-7     0fe2426*  l2s_slice sign-off    +2.3     0.0       -0.9      0         575.4x256.5 first whole run: 26 pass; hold, slews, record
ci-dry-run-14       ef04a87   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 in 10.7 min, clean clone, busy machine
slice-signoff-8     fabccbc   l2s_slice sign-off    +2.3     0.0       -0.9      0         575.4x256.5 same with --record: 38 rows written
bank-mutants-5      ae0efe9*  both      mutants     n/a      n/a       n/a       n/a       n/a         0, 23 move walker hold and claims; 96 equivalent
make-signoff-1      8d76fa8   both      full run    +13.2    0.0       +7.2      0         both        bank PASS; top route clean, ECO unfinished
ci-dry-run-15       7e1b98f   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 in 8.9 min, clean clone, beside the run
make-signoff-2      d94d729   both      full run    -9.8     -22.9     -1.0      0         both        bank PASS; top ECO DRT-1231, 4 open
ci-dry-run-16       ff3df69   both      CI          n/a      n/a       n/a       n/a       n/a         flow branch only, passed
make-signoff-3      639a242   both      full run    -48.7    -3,332.2  +4.9      0         both        clean, 4 h 59 min; bank PASS, top 4 open
ci-dry-run-17       ce43661   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 in 9.7 min, clean clone
slice-trials-1a     a8f7d8d*  l2s_slice clock tree  -101.5   -1,063.3  -39.6     n/a       575.4x256.5 own leaf buffers: 0 pins over 60 ps
slice-trials-1b     e6845e0   l2s_slice global rte  -297.9   -196,712  -66.1     17,891    575.4x256.5 edge strips blocked: overflow
slice-trials-1c     7bec722   l2s_slice global rte  -17.0    -480.7    0.0       0         575.4x256.5 channels blocked: no port net in them
ci-dry-run-18       4485921   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3, flow branch run again (env)
slice-trials-2      4485921   l2s_slice global rte  -72.2    -438.2    -0.2      156       575.4x256.5 select copies: no arbiter path in worst 10
make-signoff-4      4485921   both      full run    -40.6    -78.5     +5.8      156       both        bank PASS; top stopped at sign-off
bank-release-1      4485921   l2s_bank  release     +13.2    0.0       +7.2      0         136.1x90.2  --release: SIGNOFF PASS, 29 passed
ci-dry-run-19       e67920c   both      CI          n/a      n/a       n/a       n/a       n/a         design: 14 bench runs (12 at most)
ci-dry-run-20       713586b   both      function    n/a      n/a       n/a       n/a       n/a         both levels pass, mutants 2 of 2
make-signoff-5      713586b   both      full run    -28.3    -461.3    -52.2     0         both        bank FAIL (spine outputs, scan_en); top func met, shift scan_en open
bank-spine-trials-1 60e8baf   l2s_bank  global rte  -26.4    -521.7    -0.9      0         136.1x90.2  spine flops and buffers by the pins
ci-dry-run-21       60e8baf   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 branches passed (19 min 27 s)
make-signoff-6      c42110a   both      top ECO     -12.2    -80.8     +7.9      313       both        bank OPEN (spine -12.2 ps, slew); top stopped in ECO
bank-spine-trials-2 a0d6e3a*  l2s_bank  global rte  -23.3    -206.5    -2.5      0         136.1x90.2  early spine clocks: CTS met, GR not
ci-dry-run-22       c42110a   both      CI flow     n/a      n/a       n/a       n/a       n/a         flow branch passed (7 min, 3 cores)
ci-dry-run-23       67797e9   both      CI flow     n/a      n/a       n/a       n/a       n/a         flow branch passed (6 min, 11 cores)
make-signoff-7      ff731e9   l2s_bank  global rte  -23.3    -206.5    -2.5      0         136.1x90.2  stopped in bank route for 3ce4ce1
bank-scan-ends-1    3ce4ce1*  l2s_bank  global rte  -13.1    -106.7    0.0       0         136.1x90.2  scan chain ends at their pins
ci-dry-run-24       3ce4ce1   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 branches passed (16 min, 3 cores)
slice-copies-1      cf21fb1*  l2s_slice function    n/a      n/a       n/a       n/a       n/a         bench, coverage, mutants pass; copies kept
make-signoff-8      3ce4ce1   l2s_bank  ECO         -450.5   -7,783.1  +8.0      0         136.1x90.2  ECO moved 280 port buffers; stopped
make-signoff-9      e973113   l2s_bank  ECO         -147.1   -3,055.8  +8.2      0         136.1x90.2  ECO moved buffers before the ports
make-signoff-10     c812d72   both      sign-off    -37.8    -285.4    +4.3      0         both        bank FAIL (acc_sector); top -21.4 ps
ci-dry-run-25       848d40d   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 branches passed (16 min, 3 cores)
bank-eco-3          da395db*  l2s_bank  ECO         +2.2     0.0       +8.0      0         136.1x90.2  SDC after SPEF; own clock on hold flops
views-ocv-1         da395db*  both      flat timing -21.4    -43.8     -5.0      n/a       both        views without OCV; flat reference fixed
ci-dry-run-26       00d8d17   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 branches passed (18 min, 3 cores)
make-signoff-11     da395db   both      sign-off    -44.8    -200.6    -1.8      0         both        bank PASS; top ECO finished by hand
ci-dry-run-27       9451363   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 branches passed (23 min, 3 cores)
slice-copies-2      552aba7   l2s_slice function    n/a      n/a       n/a       n/a       n/a         bench, coverage, mutants pass; 64 copies kept
ci-dry-run-28       2a5df45   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 branches passed (18 min, 3 cores)
make-signoff-12     2a5df45   both      sign-off    -24.7    -104.0    +0.7      313       both        bank PASS; top FAIL, 26 passed
slice-eco-4         aade5e9*  l2s_slice ECO         -12.0    -28.9     +0.7      0         575.4x256.5 gate balance buffers off; wb_ready left
ci-dry-run-29       25a2285   both      CI          n/a      n/a       n/a       n/a       n/a         3 of 3 branches passed (18 min, 3 cores)
=================== ========= ========= =========== ======== ========= ========= ========= =========== ================================

A star marks a run made on the working tree just before that commit, with the
RTL of the commit and flow scripts that the next commit recorded, and a minus
a run on the working tree before the commit. The record of each run is in the
file of the same name. Area figures: the placed bank's standard cells take
4,245 um2 (31,610 cells) in bank-place-3, the top's 6,059 um2 (40,174
cells) in slice-place-4.
