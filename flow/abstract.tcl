# Views of a routed level at one corner

source flow/settings.tcl
set view_corner $::env(CORNER)
set view_dir $out_dir/views
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# Level
# The top's views describe l2s_slice as a block for the chip, with the banks' own views below.
set block_models [list $macro_lib]
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "l2s_slice"} {
  set design l2s_slice
  set sdc_file constraints/l2s_slice.sdc
  set block_models [list [string map [list _SS.lib _$view_corner.lib] $::env(BANK_LIB)]]
}

# One corner
# With several corners loaded, every timing model would get the slow clock-to-output, so each
# corner has a session of its own.
define_corners $view_corner
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $view_corner] {
  read_liberty -corner $view_corner $lib
}
foreach model $block_models {
  read_liberty -corner $view_corner $model
}
# VIEW_STAGE=5_2_grt gives early views of the globally routed bank, with parasitics estimated
# from placement and no SPEF.
set view_stage 6_final
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne ""} {
  set view_stage $::env(VIEW_STAGE)
}
read_db $out_dir/$view_stage.odb

# Constraints of one mode
# SIGNOFF_MODE=shift gives only the shift mode's constraints as the tool reads them.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
  read_sdc $sdc_file
  write_sdc $view_dir/${design}_shift.sdc
  exit
}

# Parasitics
if {$view_stage eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $view_dir/${design}_$view_corner.spef
  read_spef -corner $view_corner $view_dir/${design}_$view_corner.spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  file delete $view_dir/${design}_$view_corner.spef
}

# Constraints without driving cells or port budgets
# write_timing_model counts the clock port's driving cell into every arc, so the model is
# written from a copy of the SDC without set_driving_cell. The model takes nothing from the port
# budgets, and without them each input can be timed from the clock's edge below.
set source [open $sdc_file]
set constraints [regsub -all -line {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M.*$} [read $source] ""]
close $source
set view_sdc $view_dir/${design}_views.sdc
set copy [open $view_sdc w]
puts -nonewline $copy $constraints
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
# One model serves both modes. func holds scan_en low, so it is freed here and the model keeps
# its setup and hold checks for the level above to time in shift.
unset_case_analysis [get_ports scan_en]
if {$view_stage ne "6_final"} {
  estimate_parasitics -placement
}

# Input slew
# The model's setup and hold constraints are single values at one input slew, and a bank's SS
# constraints move by about a third of that slew (32 ps at 100 ps in make-signoff-1's bank).
# Every data input therefore gets a slew limit in the model, the setup constraints are written
# at that limit and the hold constraints at an ideal slew, so that both hold for any slew that
# the level above gives within the limit.
set view_input_slew 150
set ideal_model $view_dir/${design}_${view_corner}_ideal.lib
set slew_model $view_dir/${design}_${view_corner}_slew.lib
write_timing_model -library_name ${design}_$view_corner -cell_name $design $ideal_model
set_input_transition $view_input_slew [all_inputs -no_clocks]
write_timing_model -library_name ${design}_$view_corner -cell_name $design $slew_model
set data_inputs [dict create]
foreach port [all_inputs -no_clocks] {
  dict set data_inputs [get_full_name $port] 1
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# On-chip variation
# write_timing_model leaves the SDC's timing derates out, so its setup and hold constraints are
# those without OCV. Flat timing of make-signoff-10 read the hold into bank 0's input_sector[5]
# 14 ps worse than the top did through the bank's view. Each input is timed here from the edge
# of the clocks that its checks name, with and without the derates, and each constraint moves
# by what the derates take from that input's worst slack: setup at the model's input slew limit,
# hold at an ideal slew, as in the model. Early views from placement have no clock tree, and
# their one clock net would take most of the move, so they keep the constraints as written.
set ocv_moves [dict create]
set derates 0
if {$view_stage eq "6_final"} {
  set input_clocks [dict create]
  set pin ""
  foreach line [split [read_text $slew_model] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {related_pin : "([^"]+)";} $line -> clock_pin] && [dict exists $data_inputs $pin]} {
      dict set input_clocks $pin $clock_pin 1
    }
  }
  dict for {pin clock_pins} $input_clocks {
    foreach clock_pin [dict keys $clock_pins] {
      set clock [get_clocks -quiet $clock_pin]
      if {$clock eq ""} {
        error "views: $pin has checks against $clock_pin, which is no clock"
      }
      set_input_delay 0 -clock $clock -add_delay [get_ports $pin]
    }
  }
  proc input_slacks {side} {
    global input_clocks
    set slacks [dict create]
    foreach pin [dict keys $input_clocks] {
      set slack [get_property [get_ports $pin] slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict set slacks $pin $slack
      }
    }
    return $slacks
  }
  set setup_derated [input_slacks max]
  set_input_transition 0 [all_inputs -no_clocks]
  set hold_derated [input_slacks min]
  foreach line [split $constraints \n] {
    if {[regexp {^\s*set_timing_derate\M} $line]} {
      eval [regsub {\s[0-9]*\.[0-9]+(\s|$)} $line { 1.0\1}]
      incr derates
    }
  }
  if {$derates == 0} {
    error "views: the SDC sets no timing derate, so the model's constraints would stay without OCV"
  }
  set hold_plain [input_slacks min]
  set_input_transition $view_input_slew [all_inputs -no_clocks]
  set setup_plain [input_slacks max]
  foreach {kind derated plain} [list hold $hold_derated $hold_plain setup $setup_derated $setup_plain] {
    dict for {pin slack} $plain {
      if {![dict exists $derated $pin]} {
        error "views: $pin has a $kind slack without derates and none with them"
      }
      dict set ocv_moves "$pin $kind" [expr {$slack - [dict get $derated $pin]}]
    }
  }
  if {[dict size $ocv_moves] == 0} {
    error "views: no input has a timed check"
  }
}

# Hold and removal values of the ideal model, in file order for each pin and check
set hold_values [dict create]
set pin ""
set check ""
foreach line [split [read_text $ideal_model] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {timing_type : (\w+);} $line -> check]} {
  } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> value] && [regexp {^(hold|removal)_} $check]} {
    dict lappend hold_values "$pin $check" $value
  }
}

set lines {}
set pin ""
set check ""
set used [dict create]
set replaced 0
set moved 0
foreach line [split [read_text $slew_model] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {timing_type : (\w+);} $line -> check]} {
  } elseif {[regexp {^(\s*values\(")[^"]*("\).*)$} $line -> head tail] && [regexp {^(hold|removal)_} $check]} {
    set key "$pin $check"
    dict incr used $key
    set value [lindex [dict get $hold_values $key] [dict get $used $key]-1]
    if {[dict exists $ocv_moves "$pin hold"]} {
      set value [join [lmap number [split $value ,] {format %.5f [expr {$number + [dict get $ocv_moves "$pin hold"]}]}] ,]
      incr moved
    }
    set line $head$value$tail
    incr replaced
  } elseif {[regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head value tail] && [regexp {^(setup|recovery)_} $check]
            && [dict exists $ocv_moves "$pin setup"]} {
    set line $head[join [lmap number [split $value ,] {format %.5f [expr {$number + [dict get $ocv_moves "$pin setup"]}]}] ,]$tail
    incr moved
  }
  lappend lines $line
  if {[dict exists $data_inputs $pin] && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend lines "${indent}max_transition : $view_input_slew;"
  }
}
set expected 0
dict for {key values} $hold_values {
  incr expected [llength $values]
}
if {$replaced != $expected || $expected == 0} {
  error "views: $replaced hold and removal values replaced of $expected in the ideal-slew model"
}
set model [open $view_dir/${design}_$view_corner.lib w]
puts -nonewline $model [join $lines \n]
close $model
file delete $ideal_model $slew_model
puts "views: $replaced hold and removal values from the ideal-slew model, input slew limit $view_input_slew ps"
set hold_moves [lmap {key move} $ocv_moves {if {[lindex $key 1] eq "hold"} {set move} else continue}]
set setup_moves [lmap {key move} $ocv_moves {if {[lindex $key 1] eq "setup"} {set move} else continue}]
puts [format "views: %d constraints moved for the OCV of %d derates, hold by up to %.1f ps, setup by up to %.1f ps" $moved $derates \
  [tcl::mathfunc::max 0 {*}$hold_moves] [tcl::mathfunc::max 0 {*}$setup_moves]]

# Register insertion
# The Liberty model gives only the earliest and latest register, and the top balances its own
# registers against the mean of the bank's, so the mean is written beside the model.
set insertion [open $view_dir/${design}_clock_$view_corner.txt w]
puts $insertion [format "mean register clock arrival at %s: %.1f ps" $view_corner [mean_clock_arrival clk_core]]
close $insertion

# Corner-free views
# The netlist for the chip leaves out fill and taps, and the physical one keeps every cell and
# the supply pins, as LVS wants it.
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers {*}[string map [list _L _$flavour] $filler_cells]
  }
  write_verilog -remove_cells [concat $fillers $tap_cell] $view_dir/$design.v
  write_verilog -include_pwr_gnd $view_dir/${design}_physical.v
  read_sdc $sdc_file
  write_sdc $view_dir/${design}_func.sdc
}
