# Slice repair on the global route, one step a session (REPAIR_STEP=setup or hold)

source flow/settings.tcl
set design l2s_slice
set sdc_file constraints/l2s_slice.sdc
set start_time [clock seconds]
set step $::env(REPAIR_STEP)
set input [dict get {setup 5_1_grt_first hold 5_1_grt_setup} $step]
set output [dict get {setup 5_1_grt_setup hold 5_1_grt} $step]

read_corners {SS FF} [string map {_SS.lib _{corner}.lib} $::env(BANK_LIB)]
read_db $out_dir/$input.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
scale_layer_capacitance $slice_capacitance_factors
set_dont_use $dont_use

# The port budgets count from the register nearest the mean clock arrival, chosen when the SDC is
# read, so the parasitics come first.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set report [open $out_dir/5_1_grt_report.txt [expr {$step eq "setup" ? "w" : "a"}]]
foreach timing_corner {SS FF} {
  puts $report "before $step repair: [slack_line $timing_corner]"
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

# Repair
# Each step is the first repair of its session. After the global route or another repair in the
# same session, repair_timing -hold inserted 3 or 4 buffers for some 450 endpoints and reported
# them met, while as the first repair of a session it inserted 709 and met them (slice-route-5).
# At the first route, 152 pins broke the slew limit (up to 0.66 ns), and the worst setup paths
# ran through weak drivers of long spine nets.
if {$step eq "setup"} {
  with_scan_en_free { repair_design -slew_margin $route_slew_margin }
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_last_gasp
} else {
  # In make-signoff-2 two hold buffers sat on the req1_valid port net, ahead of its branch to the
  # ingress slot clock gates, whose clock arrives 195 ps before the register mean. They cost that
  # enable path 104 ps, and it read -48.8 ps after the route. Held port nets send the buffers to
  # the branches that miss hold.
  #
  # The detailed route took up to 18.4 ps of hold from 1,059 endpoints at FF in make-signoff-11,
  # and the ECO's repair then stopped 2.5 ps short of its margin (RSZ-0064), so hold is repaired
  # here to 5 ps.
  set port_nets [hold_port_nets 0]
  with_scan_en_free { repair_timing -hold -hold_margin 5 -max_buffer_percent 10 }
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
}
foreach timing_corner {SS FF} {
  puts $report "after $step repair: [slack_line $timing_corner]"
}
flush $report

# Legalization
# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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
# A route from scratch after the hold repair gave -88.2 ps setup and -20.7 ps hold at FF,
# against -65.2 and -10.4 ps when only the changed nets were routed again.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/5_1_congestion_$step.rpt
estimate_parasitics -global_routing
global_connect

write_db $out_dir/$output.odb

# Report
foreach timing_corner {SS FF} {
  puts $report "after the changed nets' route: [slack_line $timing_corner]"
}
puts $report [format "%s step: cells new, resized or moved %d, nets routed again %d, run time %d s" $step \
  [dict size $moved] $rerouted [expr {[clock seconds] - $start_time}]]
close $report
if {$step eq "hold"} {
  report_checks -path_delay max -group_path_count 10 -format end > $out_dir/5_1_grt_paths.txt
  report_checks -path_delay min -group_path_count 10 -format end >> $out_dir/5_1_grt_paths.txt
}
