# Slice synthesis

yosys -import
source flow/settings.tcl
set design l2s_slice

# The reset synchronizers are the only registers with an asynchronous clear.
set dont_use [lsearch -all -inline -not -exact $dont_use DFFASR*]

# Cell libraries as black boxes
set libs [corner_libs $corner]
foreach lib $libs {
  read_liberty -lib $lib
}

# The bank is read from its abstract's Liberty, so the top sees exactly the pins of the placed block.
# The bank's own files are parsed with the rest, so its SRAM cell must be known too.
read_liberty -lib $::env(BANK_LIB)
read_liberty -lib $macro_lib

# RTL
read_slang --top $design --best-effort-hierarchy --blackboxed-module l2s_bank {*}$::env(RTL_FILES)

# slang hands every parameter of the bank, local ones too, to each black-box instance. The
# abstract's cell has none, and the top sets none, so they are taken off.
set bank_cells [tee -q -s result.string dump $design/t:l2s_bank]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $bank_cells] {
  setparam -unset $name $design/t:l2s_bank
}
hierarchy -check -top $design

# Generic synthesis
# The spine's merge stages keep their own module through mapping, so that each stays one
# AND-OR gate a bit that the placer can put beside its bank, and are flattened after it.
chformal -remove
setattr -mod -set keep_hierarchy 1 l2s_spine_merge*
synth -top $design -flatten -noabc
opt -purge

# Registers keep the names of the RTL signals they drive, so that timing reports name them.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Merge stages
# Mapped for area from the RVT cells alone, so that each bit is one AO21 gate. The delay
# script of the rest would give each bit an AOI21 and an inverter.
set merge_libs {}
foreach lib [lsearch -all -inline -glob $libs *_RVT_*] {
  lappend merge_libs -liberty $lib
}
abc {*}$merge_libs -script "+strash;map -a" l2s_spine_merge*

# Registers and logic
source flow/synth_map.tcl
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Reports and netlist
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args -liberty $::env(BANK_LIB)
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
