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

# Port budgets of the partition
# The top registers acc_* and rd_* beside the bank and the rest at the spine centre; every
# port leaves 150 ps outside except hold and wr_hold, which feed the top's issue decision in the
# same cycle. An entry after "*" can only tighten it, so those two come first.
[[timing.port]]
name = "hold"
modes = ["func", "shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "wr_hold"
modes = ["func", "shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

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
  "+test=pressure +seed=5"
]
