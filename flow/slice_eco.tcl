# Slice timing ECO on the routed database

source flow/settings.tcl
source flow/eco_procs.tcl
set design l2s_slice
set sdc_file constraints/l2s_slice.sdc
set start_time [clock seconds]

read_corners {SS FF} [string map {_SS.lib _{corner}.lib} $::env(BANK_LIB)]
read_db $out_dir/5_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Parasitics
# Nets that the repair changes are estimated from placement, and every other net keeps the
# values that flow/extract.tcl wrote in a session before this one, since extraction drops the
# router's patches, so the placement estimate goes first and the SPEF overwrites it.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach timing_corner {SS FF} {
  read_spef -corner $timing_corner $out_dir/5_3_eco_route.spef
}
set report [open $out_dir/5_3_eco_report.txt w]
foreach timing_corner {SS FF} {
  puts $report "routed: [slack_line $timing_corner]"
}
flush $report
report_check_types -max_slew -max_capacitance -violators > $out_dir/5_3_eco_electrical_before.txt

# Repair
# The long spine nets kept weak drivers, since repair_design at global route did not finish, so
# slew is repaired first with a margin and timing after it, and hold last. The global router's
# incremental mode is open from here on, because the resizer reports each changed net to it,
# and without it repair_timing stopped with a segmentation fault (GlobalRouter::addDirtyNet) in
# the bank's ECO. Buffer removal estimates its nets on a global route that a routed database
# does not hold, so it is left out.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental
record_design
repair_design -slew_margin 20 -cap_margin 10
foreach timing_corner {SS FF} {
  puts $report "after repair_design: [slack_line $timing_corner]"
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
foreach timing_corner {SS FF} {
  puts $report "after repair_timing: [slack_line $timing_corner]"
}
flush $report
legalize_changed

# Changed nets lose their wires and are routed again
lassign [reroute_changed 1] changed_cells changed_nets
puts $report "cells new, resized or moved: $changed_cells; nets routed again: $changed_nets"
flush $report

# Route
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/5_3_eco_congestion.rpt
global_connect
write_db $out_dir/5_3_eco_placed.odb

clear_tree_rules

set_routing_layers -signal M2-M7 -clock M4-M7
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set_thread_count $threads
set end_iter {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route -output_drc $out_dir/5_3_eco_drc.rpt {*}$end_iter -verbose 1
write_db $out_dir/5_3_eco.odb

# Timing on the new route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco.spef
foreach timing_corner {SS FF} {
  read_spef -corner $timing_corner $out_dir/5_3_eco.spef
  puts $report "routed again: [slack_line $timing_corner]"
}
puts $report [format "run time %d s" [expr {[clock seconds] - $start_time}]]
close $report
report_check_types -max_slew -max_capacitance -violators > $out_dir/5_3_eco_electrical.txt
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/5_3_eco_paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out_dir/5_3_eco_paths.txt
