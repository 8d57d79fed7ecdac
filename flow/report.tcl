# Placement figures at SS, sourced by the place stage into OUT_DIR/4_place_report.txt

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $out_dir/4_place_report.txt w]

# Timing
puts $report [format "worst setup slack %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "worst hold slack %.1f ps (ideal clock)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Area and cells
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set keepout_area 0.0
set cell_area 0.0
set cell_count 0
set flavour_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set keepout_area [expr {$keepout_area + ([$master getWidth] / double($dbu) + 2 * $macro_halo) * ([$master getHeight] / double($dbu) + 2 * $macro_halo)}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavour_count $flavour
}
puts $report [format "core %.1f um2, macros with halos %.1f um2, cells %.1f um2" $core_area $keepout_area $cell_area]
puts $report [format "utilization of the area left by macros and halos %.1f%%" [expr {100 * $cell_area / ($core_area - $keepout_area)}]]
puts $report "standard cells $cell_count (taps and endcaps left out)"
foreach {flavour name} {L LVT R RVT SL SLVT} {
  puts $report [format "  %-4s %6d  %.1f%%" $name [dict get $flavour_count $flavour] [expr {100.0 * [dict get $flavour_count $flavour] / $cell_count}]]
}

# Worst paths
# Two at most from each start point, so that one wide net does not fill the list. Depth counts
# the cells after the launching register or port, buffers included.
puts $report "worst paths: slack ps, logic depth, start, end"
set listed {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  if {[dict exists $listed $start] && [dict get $listed $start] >= 2} {
    continue
  }
  dict incr listed $start
  set depth 0
  foreach pin [$path pins] {
    if {[$pin is_driver] && ![$pin is_top_level_port] && ![sta::is_clock $pin] && [get_full_name $pin] ne $start} {
      incr depth
    }
  }
  puts $report [format "  %7.1f %3d %s %s" [sta::time_sta_ui [$path_end slack]] $depth $start [get_full_name [$path_end pin]]]
  if {[dict size $listed] >= 15} {
    break
  }
}
puts $report [format "run time %d s" [expr {[clock seconds] - $start_time}]]
close $report
