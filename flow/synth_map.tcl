# Register and logic mapping shared by both levels' synthesis, sourced after the generic passes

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
