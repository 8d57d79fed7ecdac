# Slice hold repair on the global route

source flow/settings.tcl
set design l2s_slice
set sdc_file constraints/l2s_slice.sdc
set start_time [clock seconds]

read_corners {SS FF} [string map {_SS.lib _{corner}.lib} $::env(BANK_LIB)]
read_db $out_dir/5_1_grt_first.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -global_routing
set report [open $out_dir/5_1_grt_report.txt w]
foreach timing_corner {SS FF} {
  puts $report "first route: [slack_line $timing_corner]"
}

# Pins of every net and place of every cell before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold repair
# Repair in the session of the first route inserted 3 buffers for 452 endpoints and reported
# them met (slice-route-5), while a session that reads the routed database inserts some 700
# and meets them, so the repair has a session of its own. A second route from scratch then
# undid most of it (hold -20.7 ps at FF, setup -65.2 to -88.2 ps), so only the changed nets
# are routed again.
repair_timing -hold -hold_margin 0 -max_buffer_percent 10
foreach timing_corner {SS FF} {
  puts $report "after hold repair: [slack_line $timing_corner]"
}

# Legalization of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed nets routed again
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
global_connect

write_db $out_dir/5_1_grt.odb

# Report
foreach timing_corner {SS FF} {
  puts $report "after the changed nets' route: [slack_line $timing_corner]"
}
puts $report "nets routed again: $rerouted"
puts $report [format "run time %d s" [expr {[clock seconds] - $start_time}]]
close $report
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out_dir/5_1_grt_paths.txt
