# Clock insertion and skew of one level at SS and FF

set level l2s_bank
if {[info exists ::env(CLOCK_LEVEL)] && $::env(CLOCK_LEVEL) ne ""} {
  set level $::env(CLOCK_LEVEL)
}
set stage 6_final
if {[info exists ::env(CLOCK_STAGE)] && $::env(CLOCK_STAGE) ne ""} {
  set stage $::env(CLOCK_STAGE)
}
set level_dir build/$level
set report_file $level_dir/clock_report.txt
set clock_name clk_core

# Sections each level must fill
set expected_sections [dict create \
  l2s_bank {registers srams} \
  l2s_slice {registers blocks}]

# One session a corner
# A session with both corners loaded mixes their latencies, so without CORNER the script starts
# itself once for each corner and then merges the two sections.
if {![info exists ::env(CORNER)]} {
  set failed 0
  file delete $report_file
  foreach corner {SS FF} {
    file delete $level_dir/clock_report_$corner.txt
    if {[catch {exec env CORNER=$corner OUT_DIR=$level_dir openroad -exit -no_init \
        -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr} message]} {
      puts "clock report at $corner failed: $message"
      set failed 1
    }
  }
  set merged [open $report_file w]
  foreach corner {SS FF} {
    if {[file exists $level_dir/clock_report_$corner.txt]} {
      set part [open $level_dir/clock_report_$corner.txt]
      puts -nonewline $merged [read $part]
      close $part
    } else {
      puts $merged "$corner: no figures"
      set failed 1
    }
  }
  close $merged
  if {$failed} {
    exit 1
  }
  exit 0
}

# Session for one corner
set out_dir $level_dir
source flow/settings.tcl
set corner $::env(CORNER)

# Rising-edge arrival of one clock (or of any, with *) at a pin, late, in ps, or empty when none
proc clock_arrival {pin corner clock} {
  sta::worst_slack_cmd max
  set found ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} {
        continue
      }
      if {$path_corner ne $corner || ![string match $clock $path_clock]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}
define_corners $corner
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $macro_lib
set bank_lib build/l2s_bank/views/l2s_bank_$corner.lib
if {$level ne "l2s_bank"} {
  read_liberty -corner $corner $bank_lib
}
read_db $level_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

# Parasitics
# A routed database is extracted and an earlier one estimated from placement.
source $platform_dir/setRC.tcl
if {[string match 6_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Nominal arrivals
# The SDC's derates would widen every figure by 5% each way, so they are taken off here.
unset_timing_derate
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
  error "$level has no clock $clock_name"
}
if {![$clock is_propagated]} {
  error "$clock_name is not propagated in $level at $stage"
}

# Sinks by kind
set block [ord::get_db_block]
set sinks {registers {} srams {} blocks {}}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock]} {
    dict lappend sinks registers $pin
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    if {[string match fakeregfile* [$master getName]] || [string match fakeram* [$master getName]]} {
      dict lappend sinks srams $pin
    } else {
      dict lappend sinks blocks $pin
    }
  }
}

# A sink counts only behind a built tree, that is with a buffer or an inverter on its clock path.
proc behind_tree {pin corner} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} {
    return 0
  }
  foreach path_pin [$path pins] {
    if {[$path_pin is_top_level_port]} {
      continue
    }
    set cell [[sta::sta_to_db_inst [$path_pin instance]] getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$cell getName]]} {
      return 1
    }
  }
  return 0
}

set report [open $level_dir/clock_report_$corner.txt w]
puts $report "$corner: $clock_name insertion at $stage, parasitics $parasitics, nominal (no derates), ps"
puts $report [format "  %-10s %6s %8s %8s %8s %8s" section sinks min mean max spread]
set failures {}
set means {}
foreach section {registers srams blocks} {
  set pins [dict get $sinks $section]
  set required [expr {[dict exists $expected_sections $level] && $section in [dict get $expected_sections $level]}]
  if {![llength $pins]} {
    puts $report [format "  %-10s %6d %8s %8s %8s %8s" $section 0 - - - -]
    if {$required} {
      lappend failures "no $section on $clock_name"
    }
    continue
  }
  set arrivals {}
  set untreed 0
  set missing 0
  set other_clocks 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner $clock_name]
    if {$arrival eq "" && [clock_arrival $pin $corner *] ne ""} {
      incr other_clocks
      continue
    }
    if {$arrival eq ""} {
      incr missing
      continue
    }
    if {![behind_tree $pin $corner]} {
      incr untreed
      continue
    }
    lappend arrivals $arrival
  }
  if {$untreed} {
    lappend failures "$untreed $section have no clock tree before them"
  }
  if {$missing} {
    lappend failures "$missing of [llength $pins] $section have no propagated arrival"
  }
  if {![llength $arrivals]} {
    puts $report [format "  %-10s %6d %8s %8s %8s %8s" $section 0 - - - -]
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $section $mean
  puts $report [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f" $section [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  if {$other_clocks} {
    puts $report "  ($other_clocks $section on other clocks left out)"
  }
}

# Skew between launch and capture registers
sta::redirect_string_begin
report_clock_skew -setup -corner $corner
set skew_text [sta::redirect_string_end]
if {![regexp {(-?[0-9.]+)\s+setup skew} $skew_text -> setup_skew]} {
  lappend failures "report_clock_skew gave no setup skew"
  set setup_skew -
}
puts $report "  worst setup skew, clock gates included (report_clock_skew, with uncertainty): $setup_skew"
if {[dict exists $means srams] && [dict exists $means registers]} {
  puts $report [format "  SRAM lead over the registers' mean: %.1f" [expr {[dict get $means registers] - [dict get $means srams]}]]
}
if {[dict exists $means blocks] && [dict exists $means registers]} {
  puts $report [format "  block clock pins after the registers' mean: %.1f" [expr {[dict get $means blocks] - [dict get $means registers]}]]
}
foreach failure $failures {
  puts $report "  FAIL $failure"
}
close $report
if {[llength $failures]} {
  error "clock report at $corner: [join $failures {; }]"
}
