# Flat timing of the slice with every bank copy in place, one mode and corner a session (make flat-timing)

# The flow's settings set corner, and the top's SDC sets mode, so this session's own names differ.
set ::env(OUT_DIR) $::env(FLAT_DIR)
source flow/settings.tcl

set flat_mode $::env(FLAT_MODE)
set flat_corner $::env(FLAT_CORNER)
set result_file $::env(FLAT_RESULT)
# FLAT_DEVELOPMENT=1 lets the SPEF be "none" and the clock tree be missing, so that a placed
# database can be tried, and marks the result as no sign-off figure.
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set start_time [clock seconds]
file delete -force $result_file

proc fail {message} {
  puts "FLAT ERROR: $message"
  exit 1
}

proc require_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$what is missing or empty: $path"
  }
}

if {$flat_mode ni {func shift}} {
  fail "unknown mode $flat_mode"
}
if {$flat_corner ni {SS FF}} {
  fail "unknown corner $flat_corner"
}

# Inputs
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set slice_spef [string map [list "{corner}" $flat_corner] $::env(FLAT_SLICE_SPEF)]
set bank_spef [string map [list "{corner}" $flat_corner] $::env(FLAT_BANK_SPEF)]
require_file $slice_netlist "slice netlist"
require_file $bank_netlist "bank netlist"
set with_parasitics [expr {!$development || ($slice_spef ne "none" && $bank_spef ne "none")}]
if {$with_parasitics} {
  require_file $slice_spef "slice SPEF"
  require_file $bank_spef "bank SPEF"
}

# Liberty of the corner
# The flow's own list is used, with its run-time copies under FLAT_DIR/lib. The SRAM has only the
# kit's typical view, so every figure that rests on it is an estimate.
suppress_msg 1212

# The ICG's conditional CLK to GCLK fall arc lets no rising edge through while ENA or SE is held
# at 1, which leaves every gated register untimed in shift mode. The SEQ files are read from copies
# without that condition.
set gated_dir $lib_dir/gated
file mkdir $gated_dir
foreach lib [corner_libs $flat_corner] {
  if {![string match *_${flat_corner}_* [file tail $lib]]} {
    fail "$lib is not of corner $flat_corner"
  }
  if {[string match *_SEQ_* [file tail $lib]]} {
    set source [open $lib]
    set text [read $source]
    close $source
    set arcs [regsub -all {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$arcs == 0} {
      fail "no conditional ICG arc found in $lib"
    }
    set lib $gated_dir/[file tail $lib]
    set copy [open $lib.[pid] w]
    puts -nonewline $copy $text
    close $copy
    file rename -force $lib.[pid] $lib
  }
  read_liberty $lib
}
read_liberty $macro_lib

# Netlists, linked flat
read_verilog $bank_netlist
read_verilog $slice_netlist
if {[catch {link_design -no_black_boxes l2s_slice} message]} {
  fail "link: $message"
}

set banks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "l2s_bank"} {
    lappend banks [get_full_name $cell]
  }
}
set banks [lsort -dictionary $banks]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}} {
  fail "expected bank copies u_bank0 to u_bank7, found: $banks"
}

# Parasitics
# The top's SPEF ends at the banks' pins, and each copy's own SPEF is read under its instance path.
proc read_parasitics {file design args} {
  set divider /
  set named ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> named
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
      break
    }
  }
  close $stream
  if {$named ne $design} {
    fail "$file is the SPEF of '$named', not of $design"
  }
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$failed} {
    fail "read_spef $args $file: $message"
  }
}

if {$with_parasitics} {
  read_parasitics $slice_spef l2s_slice
  foreach bank $banks {
    read_parasitics $bank_spef l2s_bank -path $bank
  }
}

# Port reference registers
# The top's SDC counts its port budgets from the register nearest the mean clock arrival. The
# top's sign-off sees the banks as blocks, so that is the mean of the top's registers alone. Here
# the banks' registers would count too: make-signoff-10's flat timing took u_bank2's
# data.lookup_wdata[82]_reg, clocked 686.7 ps after the edge at SS, and read req1_valid 45.3 ps
# short. The SDC therefore takes its reference from top_reference, which ranks the top's
# registers as at_mean_arrival does.
proc top_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set top_pins [dict filter $pins script {pin corners} {expr {![string match u_bank* [sta::get_full_name $pin]]}}]
  if {![dict size $top_pins]} {
    fail "top_reference: no register of the top has a propagated arrival of $clock"
  }
  set times {}
  dict for {pin corners} $top_pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set top_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $top_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    fail "top_reference: every register of the top takes $clock inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "port reference of %s: %s, %.1f ps from the mean of %d top registers" $name $label \
    [expr {$off * 1e12}] [dict size $top_pins]]
  return [list -clock $name -reference_pin $pin]
}
set ::flat_port_reference top_reference

# Constraints of the top
# The tree is built, so the SDC's port budgets count from the registers' mean arrival.
set ::SIGNOFF_MODE $flat_mode
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc constraints/l2s_slice.sdc} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$failed} {
  fail "read_sdc: $message"
}
if {[regexp -nocase {error} $sdc_messages]} {
  fail "the top's SDC reads with errors"
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Clocks propagated
set ideal {}
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
if {[llength $ideal]} {
  fail "clocks not propagated: $ideal"
}
if {[llength [all_clocks]] != 2} {
  fail "expected clk_core and clk_fabric, found [llength [all_clocks]] clocks"
}

# Clock tree built
# A net that drives hundreds of register clock pins directly means no tree, and propagated
# latencies through it mean nothing.
set widest_clock_net 0
set widest_clock_name ""
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict incr clock_nets [get_full_name $net]
  }
}
dict for {net count} $clock_nets {
  if {$count > $widest_clock_net} {
    set widest_clock_net $count
    set widest_clock_name $net
  }
}
set tree_built [expr {$widest_clock_net <= 64}]
set problems {}
if {!$tree_built} {
  lappend problems "no clock tree: $widest_clock_name drives $widest_clock_net register clock pins"
}

# Registers without a clock, and endpoints without a check
sta::redirect_string_begin
check_setup -no_clock -unconstrained_endpoints
set unchecked [string trim [sta::redirect_string_end]]
if {$unchecked ne ""} {
  puts $unchecked
  fail "registers without a clock or endpoints without a check in $flat_mode mode"
}

# Annotation
# A driver whose net has no load (an unused input port) has nothing to annotate and is left out.
proc has_load {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    fail "report_parasitic_annotation names $name, which is no pin"
  }
  if {$net eq ""} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

set annotation "none"
if {$with_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation_text [sta::redirect_string_end]
  set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation_text]
  if {[llength $counts] != 6 || [lindex $counts 2] ne "unannotated" || [lindex $counts 5] ne "partially unannotated"} {
    puts $annotation_text
    fail "cannot read report_parasitic_annotation"
  }
  set unannotated {}
  set partial {}
  set listed {unannotated 0 partial 0}
  set section ""
  foreach line [split $annotation_text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict incr listed $section
      if {$section eq "unannotated" && [has_load $name]} {
        lappend unannotated $name
      } elseif {$section eq "partial"} {
        lappend partial $name
      }
    } elseif {[regexp {^  \S} $line] || [string trim $line] eq ""} {
      continue
    } else {
      puts $annotation_text
      fail "unread line in report_parasitic_annotation: $line"
    }
  }
  if {[dict get $listed unannotated] != [lindex $counts 1] || [dict get $listed partial] != [lindex $counts 4]} {
    fail "report_parasitic_annotation counts [lindex $counts 1] and [lindex $counts 4] drivers, and lists $listed"
  }
  puts "unannotated drivers with a load: [llength $unannotated] of [lindex $counts 1]"
  set annotation "complete"
  if {[llength $unannotated] || [llength $partial]} {
    puts "unannotated: [lrange $unannotated 0 19]"
    puts "partially annotated: [lrange $partial 0 19]"
    set annotation "missing:[llength $unannotated]+partial:[llength $partial]"
    lappend problems "[llength $unannotated] loaded nets unannotated and [llength $partial] partially annotated"
  }
}

# A development run goes on to the slack with its problems noted, and any other run stops here.
foreach problem $problems {
  puts "FLAT PROBLEM: $problem"
}
if {[llength $problems] && !$development} {
  fail [join $problems "; "]
}

# Slack
proc picoseconds {seconds} {
  if {![string is double -strict $seconds] || abs($seconds) > 1.0} {
    fail "no finite figure: $seconds"
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}

# A path that passes an SRAM rests on its typical-only view.
proc worst_path {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $side path was timed"
  }
  set end [lindex $ends 0]
  set path [$end path]
  set through_sram 0
  foreach pin [$path pins] {
    if {![$pin is_top_level_port] && [get_name [[$pin instance] cell]] eq $::macro_name} {
      set through_sram 1
    }
  }
  return [list [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]] $through_sram]
}

set setup_wns [picoseconds [sta::worst_slack_cmd max]]
set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
set hold_wns [picoseconds [sta::worst_slack_cmd min]]
set hold_tns [picoseconds [sta::total_negative_slack_cmd min]]
lassign [worst_path max] setup_start setup_end setup_sram
lassign [worst_path min] hold_start hold_end hold_sram

report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1

# Scan enable
# In shift, scan_en changes between the shift and capture cycles, so its paths to the scan flops
# and clock gates of both levels must be timed. A case analysis on it would leave them out.
set scan_enable_setup none
set scan_enable_hold none
if {$flat_mode eq "shift"} {
  foreach side {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fail "no $side path from scan_en is timed in shift mode"
    }
    set scan_enable_[expr {$side eq "max" ? "setup" : "hold"}] [picoseconds [[lindex $ends 0] slack]]
  }
  report_checks -from [get_ports scan_en] -path_delay min_max -fields {fanout cap slew} -digits 1
  puts "scan_en in shift: setup slack $scan_enable_setup ps, hold slack $scan_enable_hold ps"
}

# Result
set result [open $result_file.tmp w]
foreach {key value} [list \
    mode $flat_mode corner $flat_corner \
    setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns \
    setup_start $setup_start setup_end $setup_end setup_sram $setup_sram \
    hold_start $hold_start hold_end $hold_end hold_sram $hold_sram \
    scan_enable_setup_ps $scan_enable_setup scan_enable_hold_ps $scan_enable_hold \
    parasitics $annotation development $development tree_built $tree_built widest_clock_net $widest_clock_net \
    problems [expr {[llength $problems] ? [join $problems "; "] : "none"}] \
    slice_netlist $slice_netlist bank_netlist $bank_netlist \
    slice_spef [expr {$with_parasitics ? $slice_spef : "none"}] bank_spef [expr {$with_parasitics ? $bank_spef : "none"}] \
    seconds [expr {[clock seconds] - $start_time}]] {
  puts $result "$key\t$value"
}
close $result
file rename -force $result_file.tmp $result_file
puts "FLAT DONE $flat_mode $flat_corner setup $setup_wns ps, hold $hold_wns ps"
