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
modes = ["func", "shift"]
reason = "both resets are asserted asynchronously from outside and released through their synchronizers, in both modes"

# The AHB side's core register access (Registers and clock crossing in the specification)
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_reg", "u_registers.request_reg"]
reason = "the four-phase request and acknowledge of a core register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n_reg"]
reason = "the core's synchronized reset tells the AHB side that the core is in reset, through the fabric side's own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_ahb.write_data[*]_reg", "u_registers.u_ahb.write_reg", "u_registers.u_ahb.word[*]_reg"]
reason = "word address, write data and direction of a core register access, held from the request until the acknowledge and read in the core domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data[*]_reg", "u_registers.read_error_reg"]
reason = "read data and error status, held in the core domain while the acknowledge is high and read by the AHB side only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[*]", "ahb_htrans[0]",
  "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every AHB access is a 32-bit access to the word at haddr[11:2] with hsize unchecked, htrans[1] alone tells an active transfer, and the writable register fields are at most 8 bits wide (Interface, Register port and Registers)"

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
