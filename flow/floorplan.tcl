# Bank floorplan

source flow/settings.tcl

# Views and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_verilog $out_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech_db [ord::get_db]

# Cell area after the scan swap
# Every DFFHQN becomes an SDFH of the same drive in the place stage.
set cell_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match DFFHQNx* [$master getName]]} {
    set scan_master [$tech_db findMaster [string map {DFFHQN SDFH} [$master getName]]]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 9} {
  error "expected nine SRAM macros, found [llength $macros]"
}

# Die from the utilization target
# The cells with their growth allowance fill the utilization target of what the macros and
# their halos leave.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set keepout_area [expr {9 * ($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo)}]
set core_area [expr {$keepout_area + $cell_area * $repair_growth / $utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]

# Die edges on the cell site, M5 pitch and row pairs, so that mirrored copies keep their rails
set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / 0.54) * 0.54}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro row
# The nine macros sit along the north edge. Data macros k and k + 4 hold the same 64 bits of
# the even and odd sector, so each such pair faces across one channel (left one MY, right one
# R0) and the lane's read select sits below it. The mask macro is in the middle.
set mask_macro {}
set data_macros {}
foreach inst $macros {
  set name [$inst getName]
  if {[string match -nocase *mask* $name]} {
    set mask_macro $inst
  } elseif {[regexp {(\d+)} $name -> index]} {
    lappend data_macros [list $index $inst]
  }
}
if {$mask_macro eq "" || [llength $data_macros] != 8} {
  error "could not tell the mask macro from the eight data macros"
}
set data_macros [lsort -integer -index 0 $data_macros]
set row_order {}
foreach {lane orient_left orient_right} {0 MY R0 1 MY R0} {
  lappend row_order [list [lindex $data_macros $lane 1] $orient_left]
  lappend row_order [list [lindex $data_macros [expr {$lane + 4}] 1] $orient_right]
}
lappend row_order [list $mask_macro R0]
foreach {lane orient_left orient_right} {2 MY R0 3 MY R0} {
  lappend row_order [list [lindex $data_macros $lane 1] $orient_left]
  lappend row_order [list [lindex $data_macros [expr {$lane + 4}] 1] $orient_right]
}

# Channels
# Backs of macros share one halo pair. The five channels with pins split the rest.
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set back_gap [expr {2 * $macro_halo}]
set pin_gap [expr {($core_right - $core_left - 9 * $macro_width - 2 * $macro_halo - 3 * $back_gap) / 5.0}]
if {$pin_gap - 2 * $macro_halo < $strap_pitch + $strap_pair_width} {
  error "macro row does not fit: channel of [format %.2f $pin_gap] um leaves no room for a strap pair"
}
set gaps [list $pin_gap $back_gap $pin_gap $pin_gap $back_gap $pin_gap $back_gap $pin_gap]
set macro_y [expr {floor(($core_top - $macro_halo - $macro_height) / 0.048) * 0.048}]
set x [expr {$core_left + $macro_halo}]
foreach entry $row_order gap [concat $gaps 0] {
  lassign $entry inst orient
  set snapped_x [expr {round($x / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $snapped_x $macro_y] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + $macro_width + $gap}]
}

# Taps
# Rows are cut under each macro and its halo.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Interface pins
# All pins are on the south edge, which faces the spine, grouped by interface in the order
# acc_*, rd_*, wbq_* and the rest, ports as in the netlist and each bus from bit 0 up. The clock
# pin is in the middle.
proc pin_group {name} {
  foreach {index prefix} {0 acc_ 1 rd_ 2 wbq_} {
    if {[string match $prefix* $name]} {
      return $index
    }
  }
  return 3
}
set netlist [open $out_dir/1_synth.v]
regexp "module $design\\s*\\((\[^)\]*)\\)" [read $netlist] -> port_list
close $netlist
set bases [lmap port [split $port_list ","] {string trim $port}]
set members {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_core"} {
    continue
  }
  set base $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  lappend members [list [pin_group $name] [lsearch -exact $bases $base] $bit $name]
}
set ordered {}
foreach member [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $members]]] {
  lappend ordered [lindex $member 3]
}
set middle [expr {[llength $ordered] / 2}]
set ordered [linsert $ordered $middle clk_core]

set pin_count [llength $ordered]
set track_pitch 0.048
set pin_pitch [expr {max(1, int(($core_right - $core_left) / $pin_count / $track_pitch)) * $track_pitch}]
set span [expr {($pin_count - 1) * $pin_pitch}]
set first_x [expr {round(($die_width - $span) / 2.0 / $track_pitch) * $track_pitch + 0.012}]
set report [open $out_dir/pin_order.txt w]
puts $report "# south edge, west to east, layer M5, pitch $pin_pitch um"
puts $report "# pin x_um"
set index 0
foreach name $ordered {
  set pin_x [expr {$first_x + $index * $pin_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $pin_x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  puts $report [format "%s %.3f" $name $pin_x]
  incr index
}
close $report

# Summary
set report [open $out_dir/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width - 2 * $core_margin}] [expr {$die_height - 2 * $core_margin}]]
puts $report [format "cell area %.1f um2 with %d scan flops, macro keep-out %.1f um2, pin channel %.2f um" \
  $cell_area $flop_count $keepout_area $pin_gap]
foreach entry $row_order {
  lassign $entry inst orient
  set box [$inst getBBox]
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db $out_dir/2_floorplan.odb
