# Bank global route

source flow/settings.tcl
source flow/stage_report.tcl
set start_time [clock seconds]

set corners {SS FF}
read_corners $corners $macro_lib
read_db $out_dir/5_1_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
unset_dont_use $hold_delay_cells

# Global route
# global_route stops with an error on any overflow that it cannot resolve.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/5_2_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "at global route: SS setup WNS %.1f ps; hold WNS SS %.1f ps, FF %.1f ps" [sta::worst_slack -corner SS -max] \
  [sta::worst_slack -corner SS -min] [sta::worst_slack -corner FF -min]]

# Repair on the global route
# Incremental global routing stopped in this repair with GRT-0229 (an edge usage of 65535), so
# the repaired placement is routed again from scratch.
with_scan_en_free { repair_design -slew_margin $route_slew_margin }
repair_timing -setup -setup_margin $route_setup_margin
with_scan_en_free { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
global_route -congestion_report_file $out_dir/5_2_congestion_repair.rpt -verbose
check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_db $out_dir/5_2_grt.odb
stage_report 5_2_grt $corners $start_time
