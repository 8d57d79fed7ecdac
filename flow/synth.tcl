# Bank synthesis: yosys -c flow/synth.tcl, with OUT_DIR and RTL_FILES set by flow/flow.mk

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

# Registers
# Flops come from the first Vt flavour only.
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline -glob $libs *SEQ_[lindex $vt_flavours 0]_*] {*}$dont_use_args
opt
setundef -zero

# Logic mapped for delay at the clock period
set constraints_file $out_dir/abc.constr
set constraints [open $constraints_file w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D 943 -constr $constraints_file {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports and netlist
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
