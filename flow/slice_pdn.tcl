# Slice power grid

source flow/settings.tcl
read_db $out_dir/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and mesh
# Rails and M5 straps feed the spine's cells. M6 straps in the spine are kept few because the
# spine's horizontal buses need its M6 tracks. M7 runs over the whole die, over the banks too,
# and the M8 and M9 mesh above it takes the bumps.
define_pdn_grid -name slice -voltage_domains CORE -pins M9
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 6.0
# The drop check draws each bank's current from the middle of its M6 pins, so the M7 strap
# nearest a bank's centre line carried most of it, over up to 5.4 um to the next M8 strap, and
# that run set the top's worst drop (slice-signoff-2). M8 and M9, which carry nothing else, are
# twice as dense, which halves that run. M7 stays as it was, because at twice the density its
# straps closed so many M7 columns over the north banks that the port buses overflowed there.
source flow/slice_straps.tcl
add_pdn_stripe -grid slice -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid slice -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid slice -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid slice -layers {M1 M2}
# One cut a level in the rail stacks, as in the bank, to leave M3 and M4 tracks beside them.
add_pdn_connect -grid slice -layers {M2 M5} -max_rows 1 -max_columns 1
add_pdn_connect -grid slice -layers {M5 M6}

# The kit's deck wants 45 nm between V6 cuts and more between V8 cuts than pdngen's default
# arrays leave, so both connections get an explicit cut pitch.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice -layers {M7 M8}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks
# Each bank's supply pins are its M6 straps, which the M7 straps above cross.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells l2s_bank -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# M6 over the banks
# The router ran request data on M6 between a bank's supply straps, which are the bank's pins
# there, and left 14 shorts with them after 53 rounds (slice-route-5). M6 is blocked over each
# bank outside its signal pin band, after the grid so that the M6 to M7 vias stay, and the
# buses cross the banks on M7 alone.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set M6 [$tech findLayer M6]
set margin [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set pin_low [$outline yMax]
  set pin_high [$outline yMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_low [expr {min($pin_low, [$box yMin])}]
    set pin_high [expr {max($pin_high, [$box yMax])}]
  }
  if {$pin_low - $margin > [$outline yMin]} {
    odb::dbObstruction_create $block $M6 [$outline xMin] [$outline yMin] [$outline xMax] [expr {$pin_low - $margin}]
  }
  if {$pin_high + $margin < [$outline yMax]} {
    odb::dbObstruction_create $block $M6 [$outline xMin] [expr {$pin_high + $margin}] [$outline xMax] [$outline yMax]
  }
}

# Channels between the banks
# In make-signoff-2, 210 of the 1,088 north data port nets whose pins lie within about 30 um of
# a channel left their M7 pin on M4 along the die edge and ran down the channel on M3 or M5,
# where they broke the slew limit (rsp0_rdata[27], req0_wdata[38]) and left the one routing
# marker beside bank 1 (req0_wdata[243]). No bank pin faces a channel, so M1 to M6 are blocked
# in each channel and beside the outer banks over the height of the row. The 3 um strip along
# the die edge stays open, since the port nets need it to step sideways to their buffers (with
# it blocked too, the global route overflowed by 17,891 over the banks).
set die [$block getDieArea]
set row_banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_banks [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
}
set channels 0
dict for {row spans} $row_banks {
  lassign $row row_low row_high
  set left [$die xMin]
  foreach span [concat [lsort -integer -index 0 $spans] [list [list [$die xMax] [$die xMax]]]] {
    lassign $span bank_left bank_right
    if {$bank_left > $left} {
      foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $left $row_low $bank_left $row_high
      }
      incr channels
    }
    set left [expr {max($left, $bank_right)}]
  }
}
puts "channels blocked on M1 to M6: $channels"

# North and south pins clear of the M7 straps, as the floorplan placed them
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set clearance [expr {round(0.1 * $dbu)}]
set blocked {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach strap $straps {
        lassign $strap low high
        if {[$box xMax] > $low - $clearance && [$box xMin] < $high + $clearance} {
          lappend blocked [$bterm getName]
        }
      }
    }
  }
}
if {[llength $straps] == 0 || [llength $blocked] > 0} {
  error "[llength $straps] M7 straps, [llength $blocked] M7 pins within 0.1 um of one: [lrange $blocked 0 9]"
}
puts "M7 pins clear of [llength $straps] M7 straps"

# M8 and M9 have no resistance in the platform, which stops the power analysis (PSM-0021).
# They get the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Checks and database
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out_dir/3_pdn.odb
