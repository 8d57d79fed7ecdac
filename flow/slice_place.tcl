# Slice placement at SS

source flow/settings.tcl
set design l2s_slice
set sdc_file constraints/l2s_slice.sdc
set start_time [clock seconds]

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $::env(BANK_LIB)
read_db $out_dir/3_pdn.odb
set block [ord::get_db_block]

# Scan flops
# The common swap stops on any register left without a scan twin. In the top those can only be
# the four flops of the two reset synchronizers, which have an asynchronous clear and stay out
# of the chains.
if {[catch {source flow/scan_swap.tcl} message]} {
  set unswapped {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
      lappend unswapped $inst
    }
  }
  set others [lsearch -all -inline -not -regexp [lmap inst $unswapped {[$inst getMaster] getName}] {^DFFASRHQN}]
  if {[llength $unswapped] != 4 || [llength $others] > 0} {
    error $message
  }
  puts "scan swap: [llength $unswapped] reset synchronizer flops kept"
}

# Timing setup
# Clocks stay ideal. The bank's views already hold the insertion that its flow expects inside
# the block, so its clock pins are set that much earlier and its registers line up with the
# top's, as a balanced tree will have them. Clock gates sit about 100 ps higher in the tree than
# their registers.
read_sdc $sdc_file
source $platform_dir/setRC.tcl
# Signal wires are estimated as M2 across and M3 up and down. The global router put most short
# nets and a third of the long spine runs on those two layers, where the platform's mean wire
# had read a quarter too little resistance, so repair here missed the long nets that landed there.
set_wire_rc -signal -layers {M2 M3}
set_dont_use $dont_use

set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == l2s_bank" *] -filter "name == clk_core"]
set_clock_latency [expr {-$clock_latency}] $bank_clock_pins
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates] > 0} {
  set_clock_latency [expr {$gate_latency - $clock_latency}] [get_pins -of_objects $gates -filter "name == CLK"]
}

# Global placement
# Rows exist only in the spine, so the cells cannot spread over the banks. The top's cells fill
# about a seventh of the spine's rows. At the bank's target density the placer packed the port
# registers into blocks at 65%, and the router left most of its markers there (slice-route-1),
# so the top spreads them to a lower density.
set spine_density 0.40

global_placement -timing_driven -routability_driven -density $spine_density -pad_left 1 -pad_right 1

# Writeback arbiter
# The arbiter registers the banks' queue counts beside its grant logic, but the placer drew those
# registers and their compare gates towards the banks' pins, which put the spine wire back into
# the grant path (-41 ps at placement, slice-route-7). The arbiter's control registers are moved
# to the spine centre after global placement, and the legalizer and the repair below take them
# from there. A placement region for them made the placer diverge (GPL-0304), and so did placing
# their fan-in cones again in incremental mode (GPL-0305). The grant logic reads grant_local;
# wbq_grant drives only the banks and the stage copies, so the placer keeps it free to move
# towards its bank (pinned here, it read -28.8 ps into bank 3 in make-signoff-11).
set names {queue_count grant_local sending sending_bank last_bank count write_slot valid_q outstanding}
set arbiter {}
set found {}
foreach inst [$block getInsts] {
  if {[regexp {^u_wb_arbiter\.([a-z_]+)(\\\[[0-9]+\\\])?_reg$} [$inst getName] -> name] && $name in $names} {
    lappend arbiter [list [lindex [$inst getLocation] 1] $inst]
    dict incr found $name
  }
}
set missing {}
foreach name $names {
  if {![dict exists $found $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "arbiter control registers not found: $missing"
}

set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set spine_low [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set spine_high [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set row_pitch [expr {round(0.27 * $dbu)}]
set column_pitch [expr {round(1.5 * $dbu)}]
set columns 8
set first_row [expr {($spine_low + $spine_high) / 2 - 4 * $row_pitch}]
set west [expr {[[$block getDieArea] xCenter] - $columns * $column_pitch / 2}]
set slot 0
foreach entry [lsort -integer -index 0 $arbiter] {
  set inst [lindex $entry 1]
  $inst setLocation [expr {$west + ($slot % $columns) * $column_pitch}] [expr {$first_row + ($slot / $columns) * $row_pitch}]
  incr slot
}
puts "arbiter: [llength $arbiter] control registers placed at the spine centre"

# Top scan chains
# Chains 32 to 38 take the core registers and chain 39 the fabric registers. The spine's core
# registers are cut into 14 bands of equal count from south to north, and chain 32 + c runs
# east through band 2c and back west through band 2c + 1, so both of its ends are at the west
# edge with the scan pins. No chain may end on the first stage of a synchronizer (meta in
# l2s_sync), so the last other flop of the chain is moved to its end.
set fabric_registers {}
foreach cell [all_registers -clock clk_fabric -cells] {
  dict set fabric_registers [sta::sta_to_db_inst $cell] 1
}
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $fabric_registers $inst]} {
    lappend fabric_flops [list $x $y $inst]
  } else {
    lappend core_flops [list $x $y $inst]
  }
}

set core_flops [lsort -integer -index 1 $core_flops]
set band_size [expr {int(ceil([llength $core_flops] / 14.0))}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set eastward [lrange $core_flops [expr {2 * $chain * $band_size}] [expr {(2 * $chain + 1) * $band_size - 1}]]
  set westward [lrange $core_flops [expr {(2 * $chain + 1) * $band_size}] [expr {(2 * $chain + 2) * $band_size - 1}]]
  set order [concat [lsort -integer -index 0 $eastward] [lsort -integer -decreasing -index 0 $westward]]
  dict set chains [expr {32 + $chain}] [lmap flop $order {lindex $flop 2}]
}
set fabric_order [lsort -integer -index 0 [lsort -integer -index 1 $fabric_flops]]
dict set chains 39 [lmap flop $fabric_order {lindex $flop 2}]

set report [open $out_dir/scan_chains.txt w]
dict for {chain order} $chains {
  set last {}
  foreach inst $order {
    if {![string match *.meta_reg [$inst getName]]} {
      set last $inst
    }
  }
  set order [concat [lsearch -all -inline -not -exact $order $last] $last]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The port leaves the tie net for the last flop's output.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts $report "chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report
estimate_parasitics -placement

# Repair
if {$place_mode eq "full"} {
  with_scan_en_free { buffer_ports -inputs }

  # Output port buffers sit at the spine's edge, and the north and south pins are about 96 um of
  # M7 away. In make-signoff-5 the default BUFx2 drove them with up to 0.345 ns of slew at SS.
  buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L
  input_delay_buffers

  with_scan_en_free { repair_design }
  repair_tie_fanout -separation 1.0 $tie_low/L
  repair_tie_fanout -separation 1.0 $tie_high/H
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
}

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out_dir/4_place.odb
source flow/report.tcl

# Worst paths with their wire
# The long spine wires decide the top's paths, so the worst ones are listed again with the
# summed half perimeters of their nets and the distance from start to end.
proc pin_location {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    set box [[sta::sta_to_db_port [$pin port]] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  lassign [$db_pin getAvgXY] found x y
  return [list $x $y]
}

set report [open $out_dir/4_place_report.txt a]
puts $report "worst paths with wire: slack ps, cells, net length um, distance um, start, end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set pins [lreverse [$path pins]]
  set pins [lrange $pins [lsearch -exact $pins [[$path start_path] pin]] end]
  set cells 0
  set length 0
  foreach pin $pins {
    if {![$pin is_driver]} {
      continue
    }
    if {![$pin is_top_level_port]} {
      incr cells
    }
    set xs {}
    set ys {}
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    foreach member [get_pins -quiet -of_objects $net] {
      lassign [pin_location $member] x y
      lappend xs $x
      lappend ys $y
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lassign [pin_location [sta::get_port_pin $port]] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] > 1} {
      set length [expr {$length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
  }
  lassign [pin_location [lindex $pins 0]] start_x start_y
  lassign [pin_location [lindex $pins end]] end_x end_y
  set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  puts $report [format "  %7.1f %3d %7.1f %7.1f %s %s" [sta::time_sta_ui [$path_end slack]] $cells \
    [expr {$length / double($dbu)}] [expr {$distance / double($dbu)}] \
    [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}
close $report

# Congestion
# A global route of the placed top, kept out of the database, gives the overflow. Its guides
# give the nets that cross the spine at the middle of each bank and of each channel, against
# the horizontal tracks of the spine (M2 counted at half).
if {$place_mode eq "full"} {
  # M8 is named with no capacity, because the global router closes its top layer over the
  # banks (see flow/slice_global_route.tcl).
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M8 1.0
  set_routing_layers -signal M2-M8 -clock M4-M7
  global_route -congestion_report_file $out_dir/4_place_congestion.rpt -allow_congestion \
    -congestion_iterations 10 -verbose

  set rows [$block getRows]
  set spine_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set spine_top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
  set tracks 0.0
  foreach {layer pitch weight} {M2 0.036 0.5 M4 0.048 1.0 M6 0.064 1.0} {
    set tracks [expr {$tracks + $weight * ($spine_top - $spine_bottom) / ($pitch * $dbu)}]
  }
  set banks [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]]
  set cuts {}
  foreach {west east} [lsort -integer -unique [concat {*}$banks]] {
    lappend cuts [expr {($west + $east) / 2}]
  }
  foreach {west east} [lrange [lsort -integer -unique [concat {*}$banks]] 1 end-1] {
    lappend cuts [expr {($west + $east) / 2}]
  }

  set cuts [lsort -integer -unique $cuts]
  set crossing [dict create {*}[concat {*}[lmap cut $cuts {list $cut 0}]]]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set crossed {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} {
        continue
      }
      foreach cut $cuts {
        if {[$box xMin] < $cut && [$box xMax] > $cut} {
          dict set crossed $cut 1
        }
      }
    }
    foreach cut [dict keys $crossed] {
      dict incr crossing $cut
    }
  }

  set report [open $out_dir/4_place_report.txt a]
  puts $report [format "spine cuts: %.0f horizontal tracks (M2 at half, M4, M6)" $tracks]
  dict for {cut count} $crossing {
    puts $report [format "  x %7.2f um: %5d nets, %.0f%% of the tracks" [expr {$cut / double($dbu)}] $count [expr {100.0 * $count / $tracks}]]
  }
  close $report
}
