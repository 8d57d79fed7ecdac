# Slice finishing

source flow/settings.tcl
set design l2s_slice
set sdc_file constraints/l2s_slice.sdc
set start_time [clock seconds]

read_corners {SS FF} [string map {_SS.lib _{corner}.lib} $::env(BANK_LIB)]
# FINAL_IN names the last round of the timing ECO
read_db $::env(FINAL_IN)
set block [ord::get_db_block]

# Fill
# Decap cells are left out, since after routing they can break spacing to wires.
# Rows mix three Vt implants, so every flavour of the fillers is offered (DPL-0050 otherwise).
set fillers {}
foreach flavour {L R SL} {
  lappend fillers {*}[string map [list _L _$flavour] $filler_cells]
}
filler_placement $fillers
global_connect
check_placement

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $out_dir/6_final.v

# Timing on extracted parasitics
# The SDC comes after the parasitics, so that its port budgets count from the register that
# sign-off takes as nearest the mean clock arrival.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach timing_corner {SS FF} {
  read_spef -corner $timing_corner $out_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set report [open $out_dir/6_final_report.txt w]
foreach timing_corner {SS FF} {
  puts $report [slack_line $timing_corner]
}
puts $report [format "run time %d s" [expr {[clock seconds] - $start_time}]]
close $report
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/6_final_paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out_dir/6_final_paths.txt
