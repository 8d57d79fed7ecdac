# Slice top level with eight hardened bank partitions
include = "signoff/l2s_slice.limits.toml"
design = "designs/l2s_slice.json"
patience = 4

[files]
synth = "build/l2s_slice/1_synth.v"
odb = "build/l2s_slice/6_final.odb"
gds = "build/l2s_slice/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "l2s_bank"
lef = "build/l2s_bank/views/l2s_bank.lef"
gds = "build/l2s_bank/6_final.gds"
lib = { slow = "build/l2s_bank/views/l2s_bank_SS.lib", typical = "build/l2s_bank/views/l2s_bank_TT.lib", fast = "build/l2s_bank/views/l2s_bank_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/l2s_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2s_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously from outside and released through their synchronizers"

# Ports that the locked limits leave open, and the shift mode's copies of the interface budgets.
# The scan ports get a fifth of the core period, as the SDC gives them.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.1887]
output_ns = [0.0, 0.1887]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "req*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rel_*"
modes = ["shift"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
