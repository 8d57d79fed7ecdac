# Bank partition, tested by the slice testbench where it stands and by its own at its ports
include = "signoff/l2s_bank.limits.toml"
design = "designs/l2s_bank.json"

[files]
synth = "build/l2s_bank/1_synth.v"
odb = "build/l2s_bank/6_final.odb"
gds = "build/l2s_bank/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/l2s_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2s_bank.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement, and the RTL ties scan_out low"

# Port budgets of the partition (Specification, Bank ports and budgets)
# The access, the response and rst_n meet a register beside the bank and leave 150 ps outside.
# The spine outputs leave 765 ps outside and drive 45 fF of spine wire, and the spine inputs
# leave 400 ps outside. An entry after "*" can only tighten it, so the spine ports come first.
[[timing.port]]
name = "wbq_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.765]
load_ff = 45

[[timing.port]]
name = "ack_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "closed*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "starve_limit*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "hold"
modes = ["func", "shift"]
output_ns = [0.0, 0.765]
load_ff = 45

[[timing.port]]
name = "wr_hold"
modes = ["func", "shift"]
output_ns = [0.0, 0.765]
load_ff = 45

[[timing.port]]
name = "epoch_idle*"
modes = ["func", "shift"]
output_ns = [0.0, 0.765]
load_ff = 45

[[timing.port]]
name = "ev_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.765]
load_ff = 45

[[timing.port]]
name = "err_ack"
modes = ["func", "shift"]
output_ns = [0.0, 0.765]
load_ff = 45

# The scan ports cross the slice to its west pins after the tester's 188.7 ps, and leave 665 ps
# outside.
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.665]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.665]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Spine budgets planted back at 150 ps
[[fault]]
patch = "tests/cases/bank_spine_budgets.patch"
fails = "sdc"

# Scan budgets planted back at 150 ps
[[fault]]
patch = "tests/cases/bank_scan_budgets.patch"
fails = "sdc"

# The bank at its own ports, for what no slice port shows (response registers between responses)
[[extra_bench]]
top = "l2s_bank_tb"
files = [
  "rtl/l2s_check_start.sv",
  "rtl/l2s_clock_gate.sv",
  "rtl/l2s_sram_128x64.sv",
  "rtl/l2s_bank_tags.sv",
  "rtl/l2s_bank_lookup.sv",
  "rtl/l2s_bank_data.sv",
  "rtl/l2s_snapshot_queue.sv",
  "rtl/l2s_drain_walker.sv",
  "rtl/l2s_epoch_counters.sv",
  "rtl/l2s_bank.sv",
  "tb/l2s_bank_tb.sv"
]
plusargs = [
  "+test=traffic +seed=1",
  "+test=traffic +seed=2",
  "+test=walker +seed=3",
  "+test=starve +seed=4",
  "+test=pressure +seed=5",
  "+test=requeue +seed=6"
]
