# Bank power grid

source flow/settings.tcl

read_db $out_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# The M6 straps are the block's supply pins, so the top drops its M7 straps straight onto them.
# They are twice as dense as the M5 straps need, because each SRAM draws about 10 mA through
# the M5 segments and M5 to M6 vias over it, and at a 5.4 um pitch that alone came close to
# the bank's share of the static drop.
set m6_pitch 2.7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
# Two cuts a level in the rail stacks. The stock three-cut arrays left a 90 nm M3 bar over three
# tracks at every other row of each strap, and the router's first round put most of its markers
# beside them (bank-route-4). With one cut the bank routed clean, but the clock buffers, which
# draw half the logic's power, then set a drop of 0.59% on VSS through their stacks
# (bank-signoff-6).
add_pdn_connect -grid core -layers {M1 M5} -max_rows 1 -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The macros' supply bars run on M4, and the cell grid's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_name -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Channel straps
# Each pin channel's rows draw the SRAM clock leaves and input registers through the rail stacks
# of one strap pair, up to 3.4 um of M1 rail away, which set the bank's worst drop at the
# channels' top rows. Copies of that pair, with its rail stacks and M6 vias, go into the widest
# gaps until no row point is more than 1.5 um from one. They start at the macro row's bottom
# halo, so the logic below keeps its routing tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(2.0 * $dbu)}]
set reach [expr {round(1.5 * $dbu)}]
set spans {}
set macro_bottom 1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  set macro_bottom [expr {min($macro_bottom, [$box yMin] - $halo)}]
}
set spans [lsort -integer -index 0 $spans]
set channels {}
for {set i 0} {$i < [llength $spans] - 1} {incr i} {
  set left [lindex $spans $i 1]
  set right [lindex $spans [expr {$i + 1}] 0]
  if {$right - $left > round(1.0 * $dbu)} {
    lappend channels [list $left $right]
  }
}
set copies 0
foreach channel $channels {
  lassign $channel left right
  # Strap pairs inside the channel
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box xMin] >= $left && [$box xMax] <= $right} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    error "no strap pair in the channel from [expr {$left / double($dbu)}] um"
  }
  set straps [lsort -integer -index 0 $straps]
  set pairs {}
  for {set i 0} {$i < [llength $straps]} {incr i 2} {
    lappend pairs [list [lindex $straps $i 0] [lindex $straps [expr {$i + 1}] 1]]
  }
  set model [lindex $pairs 0]
  set width [expr {[lindex $model 1] - [lindex $model 0]}]
  # Widest reach first. An edge gap counts whole and a gap between pairs by half.
  for {set round 0} {$round < 3} {incr round} {
    set pairs [lsort -integer -index 0 $pairs]
    set worst 0
    set place 0
    set previous_right $left
    set edge 1
    foreach pair [concat $pairs [list [list $right $right]]] {
      set gap [expr {[lindex $pair 0] - $previous_right}]
      set last [expr {[lindex $pair 0] == $right}]
      if {$edge || $last} {
        set distance $gap
        set center [expr {$previous_right + max(0, ($gap - $width) / 2)}]
      } else {
        set distance [expr {$gap / 2}]
        set center [expr {$previous_right + ($gap - $width) / 2}]
      }
      if {$distance > $worst && $gap > $width + round(0.2 * $dbu)} {
        set worst $distance
        set place $center
      }
      set previous_right [lindex $pair 1]
      set edge 0
    }
    if {$worst <= $reach} break
    set target [expr {(($place + 2) / 4) * 4}]
    set shift [expr {$target - [lindex $model 0]}]
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      set swire [lindex [$net getSWires] 0]
      set shapes {}
      foreach sw [$net getSWires] {
        foreach box [$sw getWires] {
          if {[$box xMin] < [lindex $model 0] - 50 || [$box xMax] > [lindex $model 1] + 50} continue
          if {[$box yMax] < $macro_bottom} continue
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lassign [$box getViaXY] x y
            lappend shapes [list $via [expr {$x + $shift}] $y [$box getWireShapeType]]
          } else {
            set y0 [expr {max([$box yMin], $macro_bottom)}]
            set y1 [$box yMax]
            lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $shift}] $y0 [expr {[$box xMax] + $shift}] $y1 [$box getWireShapeType]]
          }
        }
      }
      foreach shape $shapes {
        odb::dbSBox_create $swire {*}$shape
        incr copies
      }
    }
    lappend pairs [list $target [expr {$target + $width}]]
    puts [format "channel %.3f to %.3f um: strap pair added at %.3f" [expr {$left / double($dbu)}] \
      [expr {$right / double($dbu)}] [expr {$target / double($dbu)}]]
  }
}
puts "channel strap shapes added: $copies"

write_db $out_dir/3_pdn.odb
