# Figures of a bank stage after placement, appended to OUT_DIR/<stage>_report.txt

proc stage_report {stage corners start_time} {
  global out_dir macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set report [open $out_dir/${stage}_report.txt w]

  # Slack at each corner
  foreach corner $corners {
    puts $report [format "%s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }

  # Cells and area
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set keepout_area 0.0
  set cell_area 0.0
  set counts {cells 0 hold 0 clock 0 filler 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set keepout_area [expr {$keepout_area + ([$master getWidth] / double($dbu) + 2 * $macro_halo) * ([$master getHeight] / double($dbu) + 2 * $macro_halo)}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    if {[$master isFiller]} {
      dict incr counts filler
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    dict incr counts cells
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
      dict incr counts clock
    }
  }
  puts $report [format "standard cells %d (taps and fillers left out), hold buffers %d, clock buffers %d, fillers %d" \
    [dict get $counts cells] [dict get $counts hold] [dict get $counts clock] [dict get $counts filler]]
  puts $report [format "cells %.1f um2, utilization of the area left by macros and halos %.1f%%" \
    $cell_area [expr {100 * $cell_area / ($core_area - $keepout_area)}]]

  # Worst paths
  foreach {side corner} [list max [lindex $corners 0] min [lindex $corners end]] {
    puts $report "worst $side paths at $corner: slack ps, start, end"
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 8 -endpoint_path_count 1 -sort_by_slack] {
      puts $report [format "  %7.1f %s %s" [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
    }
  }
  puts $report [format "run time %d s" [expr {[clock seconds] - $start_time}]]
  close $report
}

# Clock arrival of the rising clock edge at a pin, in ps, at one corner (early with min, late
# with max), or empty when the clock does not reach the pin
proc clock_arrival {pin corner side} {
  sta::worst_slack_cmd max
  set found ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner]} {
        continue
      }
      if {$path_corner ne $corner} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}
