# Slice timing ECO on the routed database, one round a session
#
# ECO_IN names the database that a round starts from and ECO_NAME the files that it writes: the
# first round starts from the route (5_2_route into 5_3_eco) and the second from the first
# (5_3_eco into 5_4_eco). The second round repairs what the first round's own new nets left, on
# their extracted parasitics, since the first round judges them on estimates: in slice-route-7 a
# slew buffer that the first round added drove 110 loads over low-layer wires and cost 73 ps
# after the route.

source flow/settings.tcl
source flow/eco_procs.tcl
set design l2s_slice
set sdc_file constraints/l2s_slice.sdc
set start_time [clock seconds]
set eco_in $::env(ECO_IN)
set eco_name $::env(ECO_NAME)

read_corners {SS FF} [string map {_SS.lib _{corner}.lib} $::env(BANK_LIB)]

# Route again after DRT-1231
# The router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did not
# touch, as on rsp1_rdata[175]_reg/SE after the second round in make-signoff-2. make then starts
# the session again with ECO_RETRY_PINS, which routes the repaired database once more, with the
# nets of the named pins stripped of their wires as well.
set retry_pins {}
if {[info exists ::env(ECO_RETRY_PINS)]} {
  set retry_pins [lsearch -all -inline -not -exact [split [string trim $::env(ECO_RETRY_PINS)]] {}]
}
if {[llength $retry_pins]} {
  read_db $out_dir/${eco_name}_placed.odb
} else {
  read_db $out_dir/$eco_in.odb
}
set block [ord::get_db_block]

# Parasitics
# Nets that the repair changes are estimated from placement, and every other net keeps the
# values that flow/extract.tcl wrote in a session before this one, since extraction drops the
# router's patches, so the placement estimate goes first and the SPEF overwrites it.
#
# The repair's new nets are estimated with the resistance and capacitance of M2 and M3, as in the
# clock stage, and not with the platform's average of all layers: in slice-route-7 the net of a
# slew buffer that the first round added ran 106 of its 159 um on M2 and M3 and read 73 ps more
# after its route than the estimate had given.
#
# Clock leaf drivers are sized in the clock stage and not here. slice-eco-3 made one larger and
# routed its net again, and the global router keeps only clock nets that drive no register on the
# clock layers, so the leaf went from M6 to 49.5 um of M2 and from 67.7 to 106.7 ps at TT.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M2 M3}
estimate_parasitics -placement
if {![llength $retry_pins]} {
  foreach timing_corner {SS FF} {
    read_spef -corner $timing_corner $out_dir/${eco_name}_route.spef
  }
}

# Constraints after the parasitics
# The port budgets count from the register nearest the mean clock arrival, chosen when the SDC is
# read, so the parasitics come first, as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

if {[llength $retry_pins]} {
  set report [open $out_dir/${eco_name}_report.txt a]
  global_route -start_incremental
  foreach pin $retry_pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "slice_eco: no net found for pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $report "routed again after DRT-1231: net [$net getName] of pin $pin"
  }
  flush $report
  global_route -end_incremental -allow_congestion
  global_connect
} else {
  set report [open $out_dir/${eco_name}_report.txt w]
  foreach timing_corner {SS FF} {
    puts $report "routed: [slack_line $timing_corner]"
  }
  flush $report
  report_check_types -max_slew -max_capacitance -violators > $out_dir/${eco_name}_electrical_before.txt
  record_design

  # Repair
  # Slew is repaired first, timing after it, and hold last. Nets that the repair leaves alone keep
  # their wires and their extracted slews, so the slew margin is small and covers only the new
  # nets' estimate. In make-signoff-1 a margin of 20% took 228 nets, where 46 pins were over the
  # limit, and with the cells that legalization moved for them 2,439 nets were routed again.
  #
  # The global router's incremental mode is open from here on, because the resizer reports each
  # changed net to it, and without it repair_timing stopped with a segmentation fault
  # (GlobalRouter::addDirtyNet) in the bank's ECO. Buffer removal estimates its nets on a global
  # route that a routed database does not hold, so it is left out.
  global_route -start_incremental
  with_scan_en_free { repair_design -slew_margin 5 -cap_margin 5 }

  # Far loads on extracted wires
  # repair_design judges each net on its own estimate. On make-signoff-2's route it read 120 ps at
  # the far loads of a 111-load select net (net22230) whose extracted slew was 415 ps at FF, and
  # it left the net as it was. The loads over the limit of a signal net with four or more of them
  # are taken over by BUFx4 cells, one at the centre of every 24 loads in order of height, and the
  # net is routed again with the others.
  report_check_types -max_slew -violators -max_count 100000 -no_line_splits > $out_dir/${eco_name}_far_loads.txt
  set slew_file [open $out_dir/${eco_name}_far_loads.txt]
  set far_loads [dict create]
  foreach line [split [read $slew_file] \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      error "slice_eco: slew report line not read: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "slice_eco: no pin or port named $name"
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [get_property $pin direction] ne "input" || [[$db_pin getNet] getSigType] eq "CLOCK"} {
      continue
    }
    lassign [$db_pin getAvgXY] found pin_x pin_y
    dict lappend far_loads [get_nets -of_objects $pin] [list $pin $pin_x $pin_y]
  }
  close $slew_file
  set far_count 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {net loads} $far_loads {
    if {[llength $loads] < 4} {
      continue
    }
    set placed [lsort -integer -index 2 $loads]
    for {set first 0} {$first < [llength $placed]} {incr first 24} {
      set group [lrange $placed $first [expr {$first + 23}]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]) / $dbu}]
      incr far_count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins [lmap entry $group {lindex $entry 0}] \
        -location [list $x $y] -buffer_name eco_far_$far_count -net_name eco_far_net_$far_count
    }
    puts $report "far loads: [llength $loads] loads of [get_full_name $net] over the slew limit, taken over in groups of up to 24"
  }

  foreach timing_corner {SS FF} {
    puts $report "after repair_design: [slack_line $timing_corner]"
  }
  # Earlier clocks for late issue groups
  # The clock stage balances on placement estimates, and in make-signoff-12 the routed top's
  # registers came 59.5 ps after the banks' at SS. Bank 6's issue registers, behind a clock gate
  # with three balance buffers ahead of it, missed its acc_sector pins by 24.7 ps with 164 ps to
  # spare at their own inputs. Where a bank input misses setup from a register behind a clock
  # gate whose clock pin is fed by a balance buffer, that buffer goes, if the gate's enable and
  # every register behind the gate keep 40 ps of setup slack (a balance buffer is about 27 ps at
  # SS).
  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  set advanced {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == l2s_bank" *] -filter "direction == input"] {
    if {[get_property $pin slack_max] >= 0} {
      continue
    }
    set path [find_timing_paths -to $pin -path_delay max]
    set start_name [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set start_inst [$block findInst $start_name]
    if {$start_inst eq "NULL"} {
      set start_inst [$block findInst [string map {[ \\[ ] \\]} $start_name]]
    }
    if {$start_inst eq "NULL" || [$start_inst findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$start_inst findITerm CLK] getNet]
    set gate ""
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set gate $driver
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$gate eq "" || [lsearch -exact $advanced [$gate getName]] >= 0} {
      continue
    }
    set balance [net_driver [[$gate findITerm CLK] getNet]]
    if {$balance eq "" || ![string match clk_core_balance_*_buffer [$balance getName]]} {
      continue
    }
    set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    set worst_data 1e9
    set queue [list [[$gate findITerm GCLK] getNet]]
    set count 0
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[$inst findITerm D] ne "NULL"} {
          incr count
          set worst_data [expr {min($worst_data, [get_property [get_pins [$inst getName]/D] slack_max])}]
        }
      }
    }
    puts $report [format "issue gate %s: %d registers, D slack %.1f ps, enable slack %.1f ps, from %s at %.1f ps" \
      [$gate getName] $count $worst_data $enable_slack [get_full_name $pin] [get_property $pin slack_max]]
    if {$worst_data < 40 || $enable_slack < 40} {
      continue
    }
    lappend advanced [$gate getName]
    set balance_name [$balance getName]
    set upper [[$balance findITerm A] getNet]
    set clock_pin [$gate findITerm CLK]
    set lower [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    odb::dbInst_destroy $balance
    odb::dbNet_destroy $lower
    puts $report "  balance buffer $balance_name taken off"
  }
  flush $report
  foreach timing_corner {SS FF} {
    puts $report "after earlier gate clocks: [slack_line $timing_corner]"
  }
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
  # Hold buffers stay off the port nets. Those run straight over the banks on M7, and in
  # slice-route-7 the first round's hold buffers on request inputs, placed beside the ingress
  # registers, changed those nets; routed again, they left M7 and took detours of up to 2.4 times
  # their length on M2 to M5, with slews of up to 0.50 ns at SS. Behind the port's input buffer the
  # net is short.
  set port_nets [hold_port_nets 1]
  with_scan_en_free { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 }
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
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
  global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/${eco_name}_congestion.rpt
  global_connect
  write_db $out_dir/${eco_name}_placed.odb
}

clear_tree_rules

set_routing_layers -signal M2-M7 -clock M4-M7
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
set_thread_count $threads
set end_iter {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route -output_drc $out_dir/${eco_name}_drc.rpt {*}$end_iter -verbose 1
write_db $out_dir/$eco_name.odb

# Timing on the new route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$eco_name.spef
foreach timing_corner {SS FF} {
  read_spef -corner $timing_corner $out_dir/$eco_name.spef
  puts $report "routed again: [slack_line $timing_corner]"
}
puts $report [format "run time %d s" [expr {[clock seconds] - $start_time}]]
close $report
report_check_types -max_slew -max_capacitance -violators > $out_dir/${eco_name}_electrical.txt
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/${eco_name}_paths.txt
report_checks -path_delay min -group_path_count 10 -format end >> $out_dir/${eco_name}_paths.txt
