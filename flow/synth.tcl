# Bank synthesis

yosys -import
source flow/settings.tcl

# Cell libraries as black boxes
set libs [corner_libs $corner]
foreach lib $libs {
  read_liberty -lib $lib
}
read_liberty -lib $macro_lib

# RTL
set parameters {}
if {[info exists ::env(DEPTH)] && $::env(DEPTH) ne ""} {
  lappend parameters -G DEPTH=$::env(DEPTH)
}
read_slang --top $design {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $design
chformal -remove

# Generic synthesis
# Registers are named after the signal they hold, so that timing reports read like the RTL.
synth -top $design -flatten -noabc
opt -purge
yosys rename -wire -suffix _reg {t:$_*FF*}

# Clock gates
# Each enable shared by four or more flops gets its own gate, in place of a feedback mux on every
# flop. SE is tied low here, and the scan swap in the place stage joins it to scan_en.
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Registers and logic
source flow/synth_map.tcl

# Reports and netlist
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
