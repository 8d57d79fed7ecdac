# Slice floorplan

source flow/settings.tcl
set design l2s_slice

# Views and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(BANK_LEF)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $::env(BANK_LIB)
read_verilog $out_dir/1_synth.v
link_design $design

# Bank instances, by master, keyed by the index in their names
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2s_bank"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set banks [expr {$index}] $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected l2s_bank instances 0 to 7, found [dict keys $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set dbu [$block getDbUnitsPerMicron]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Outline
# Four banks a row with plain channels, and the spine between the rows. Bank origins step by
# whole multiples of 0.432 um (site and M5 pitch), so that every copy's pins fall on the top's
# tracks. The core is rounded up to whole rows, the spine taking the rest of the height, and a
# margin on the same grid is left all round for the edge pins.
set grid_x 0.432
set row_height 0.27
set channel [expr {round(8.0 / $grid_x) * $grid_x}]
set core_width [expr {ceil((4 * $bank_width + 3 * $channel) / $grid_x) * $grid_x}]
set core_height [expr {ceil((2 * $bank_height + 70.0) / $row_height) * $row_height}]
set spine_height [expr {$core_height - 2 * $bank_height}]
set margin_x [expr {round(3.0 / $grid_x) * $grid_x}]
set margin_y [expr {round(3.0 / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Banks
# Banks 0 to 3 form the north row (R0) and 4 to 7 the south row (MX), west to east, so the
# interface edge of every bank faces the spine.
set south_row_y $margin_y
set spine_bottom [expr {$margin_y + $bank_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set north_row_y $spine_top
dict for {index inst} $banks {
  set column [expr {$index % 4}]
  set x [expr {$margin_x + $column * ($bank_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_row_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_row_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Rows in the spine only
set halo $macro_halo
set row_bottom [expr {$spine_bottom + $halo}]
set row_top [expr {$spine_top - $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_bottom * $dbu || [$box yMax] > $row_top * $dbu} {
    odb::dbRow_destroy $row
  }
}

# Keep-outs over both bank rows, which cover the banks, their halos and the channels
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
odb::dbBlockage_create $block 0 0 [to_dbu $die_width] [to_dbu [expr {$spine_bottom + $halo}]]
odb::dbBlockage_create $block 0 [to_dbu [expr {$spine_top - $halo}]] [to_dbu $die_width] [to_dbu $die_height]

# Taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
# Request and response pins lie on M7 above the two middle banks of the north row and reach
# the spine over that row. Port 0 is over bank 1 and port 1 over bank 2, with control next to
# the centre line and byte lanes outward (lane k: be[k], its write data byte and its read data
# byte). Writeback and acknowledge pins lie on M7 on the south edge, centred in the same way
# around the middle channel. Release, AHB-Lite, clocks, resets and scan enter the west end of
# the spine on M4, from north to south in the order listed.
#
# An M7 pin under or beside one of the grid's M7 straps cannot leave straight down. The global
# router sent such nets sideways over the bank in the die's top margin and then over the bank
# on M6, where the router left its last shorts (slice-route-6). M7 pins therefore skip every
# slot within 0.1 um of a strap.
set centre [expr {$die_width / 2.0}]
source flow/slice_straps.tcl
set strap_clearance 0.1
proc under_strap {x} {
  global margin_x m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset strap_clearance
  set phase [expr {fmod($x - $margin_x - $m7_strap_offset + $m7_strap_width / 2, $m7_strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $m7_strap_pitch}]
  }
  foreach start [list 0.0 [expr {$m7_strap_width + $m7_strap_spacing}] $m7_strap_pitch] {
    if {$phase > $start - $strap_clearance - 0.016 && $phase < $start + $m7_strap_width + $strap_clearance + 0.016} {
      return 1
    }
  }
  return 0
}

set order_file [open $out_dir/pin_order.txt w]
puts $order_file "# edge layer position_um pin, north from the centre line outward, south west to east, west north to south"
proc edge_pins {side layer start step names} {
  global die_width die_height order_file
  set position $start
  foreach name $names {
    set pitch [expr {$layer eq "M7" ? 0.064 : 0.048}]
    set offset [expr {$layer eq "M7" ? 0.016 : 0.012}]
    set snapped [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
    while {$layer eq "M7" && [under_strap $snapped]} {
      set position [expr {$position + $step}]
      set snapped [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
    }
    switch $side {
      north {set location [list $snapped [expr {$die_height - 0.1}]]; set size {0.032 0.2}}
      south {set location [list $snapped 0.1]; set size {0.032 0.2}}
      west {set location [list 0.1 $snapped]; set size {0.2 0.024}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    puts $order_file [format "%-6s %-4s %9.3f %s" $side $layer $snapped $name]
    set position [expr {$position + $step}]
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc request_response_pins {port} {
  set names [list req${port}_valid req${port}_ready rsp${port}_valid req${port}_scope]
  set names [concat $names [bus req${port}_op 1] [bus req${port}_bank 2] [bus req${port}_sector 7]]
  set names [concat $names [bus req${port}_id 7] [bus rsp${port}_id 7]]
  for {set lane 0} {$lane < 32} {incr lane} {
    lappend names "req${port}_be\[$lane\]"
    set names [concat $names [bus req${port}_wdata [expr {8 * $lane + 7}] [expr {8 * $lane}]]]
    set names [concat $names [bus rsp${port}_rdata [expr {8 * $lane + 7}] [expr {8 * $lane}]]]
  }
  return $names
}

set north_step 0.192
set port0 [request_response_pins 0]
set port1 [request_response_pins 1]
edge_pins north M7 [expr {$centre - $channel / 2 - $north_step}] -$north_step $port0
edge_pins north M7 [expr {$centre + $channel / 2 + $north_step}] $north_step $port1

set writeback [list wb_valid wb_ready wb_scope wb_ack_valid wb_ack_scope]
set writeback [concat $writeback [bus wb_bank 2] [bus wb_epoch 2] [bus wb_sector 7]]
set writeback [concat $writeback [bus wb_ack_bank 2] [bus wb_ack_epoch 2]]
for {set lane 0} {$lane < 32} {incr lane} {
  lappend writeback "wb_mask\[$lane\]"
  set writeback [concat $writeback [bus wb_data [expr {8 * $lane + 7}] [expr {8 * $lane}]]]
}
set south_step 0.384
set free_share [expr {1.0 - 2 * ($m7_strap_width + 2 * $strap_clearance) / $m7_strap_pitch}]
set south_start [expr {$centre - $south_step * ([llength $writeback] - 1) / 2.0 / $free_share}]
edge_pins south M7 $south_start $south_step $writeback

set west [list rel_valid rel_ready rel_scope rel_done_valid rel_done_scope]
set west [concat $west [bus rel_done_epoch 2]]
set west [concat $west clk_core rst_core_n scan_en [bus scan_in 38] [bus scan_out 38]]
set west [concat $west clk_fabric rst_fabric_n "scan_in\[39\]" "scan_out\[39\]"]
set west [concat $west ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp [bus ahb_htrans 1]]
set west [concat $west [bus ahb_hsize 2] [bus ahb_haddr 11] [bus ahb_hwdata 31] [bus ahb_hrdata 31]]
set west_step 0.288
set west_start [expr {$spine_top - $halo - 1.0}]
edge_pins west M4 $west_start -$west_step $west
close $order_file

# Every top port must have been placed above
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin order"
  }
}

# Keep-outs over the banks
# The bank's abstract leaves its 1.08 um core margins unobstructed, and the top's M5 straps and
# a few signal wires used them. Top metal below M6 inside a bank's outline makes the LVS trace
# follow the bank's own metal down from there, so M1 to M4 are blocked over each whole outline
# and M5 everywhere but the band that holds the bank's signal pins.
set tech [ord::get_db_tech]
set margin [expr {round(0.2 * $dbu)}]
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
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  }
  set M5 [$tech findLayer M5]
  if {$pin_low - $margin > [$outline yMin]} {
    odb::dbObstruction_create $block $M5 [$outline xMin] [$outline yMin] [$outline xMax] [expr {$pin_low - $margin}]
  }
  if {$pin_high + $margin < [$outline yMax]} {
    odb::dbObstruction_create $block $M5 [$outline xMin] [expr {$pin_high + $margin}] [$outline xMax] [$outline yMax]
  }
}

# Report and database
puts "die [format %.3f $die_width] x [format %.3f $die_height] um, spine [format %.3f $spine_height] um, channels [format %.3f $channel] um"
puts "banks [format %.3f $bank_width] x [format %.3f $bank_height] um"
report_design_area
write_db $out_dir/2_floorplan.odb
