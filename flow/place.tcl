# Bank placement at SS

source flow/settings.tcl
set start_time [clock seconds]

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $out_dir/3_pdn.odb

# Scan flops
source flow/scan_swap.tcl

# Timing setup
# The clock stays ideal. Its latency is the insertion we expect from the tree, and clock gates
# sit about 100 ps higher in the tree than their registers, so their enables get less time.
read_sdc $sdc_file
source $platform_dir/setRC.tcl
# Signal wires are estimated as M2 across and M3 up and down, the layers that the global route
# gives most of the bank's wire. On the platform's mean wire the walker's wait count met setup
# here and missed by 41 ps at global route (bank-route-4).
set_wire_rc -signal -layers {M2 M3}
set_dont_use $dont_use
set_clock_latency $clock_latency [get_clocks clk_core]
set gates [get_cells -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_clock_latency $gate_latency [get_pins -of_objects $gates -filter "name == CLK"]
}

# Spine port registers near their pins
# Global placement left these flops up to 90 um from their pins, near the queue entries that feed
# them, and their outputs took a long wire and a repair buffer on the way to the pin's 45 fF. Each
# is set down in pin order in a band of rows above the rows kept for the port buffers, with room
# beside it for the inverter behind it, and held there through global placement so that the logic
# before it moves instead.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spine_rows {}
foreach block_row [$block getRows] {
  lappend spine_rows [list [[$block_row getBBox] yMin] [$block_row getOrient]]
}
set spine_rows [lsort -integer -index 0 $spine_rows]
set spine_order [lsort -integer -index 0 [lmap entry $spine_flops {
  set box [[lindex $entry 1] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [lindex $entry 0] [lindex $entry 1]
}]]
set buffer_rows 16
set band_rows 40
set spine_right [lrepeat $band_rows [$core xMin]]
set index 0
foreach entry $spine_order {
  lassign $entry pin_x flop
  set width [expr {[[$flop getMaster] getWidth] + 2 * $site_width}]
  set spine_row [expr {$index % $band_rows}]
  set x [expr {max($pin_x - $width / 2, [lindex $spine_right $spine_row])}]
  set x [expr {min($x, [$core xMax] - 3 * $width)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  lassign [lindex $spine_rows [expr {$buffer_rows + $spine_row}]] y orient
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  lset spine_right $spine_row [expr {$x + 2 * $width}]
  incr index
}
puts "spine port flops set above their pins: $index in $band_rows rows"

# Global placement
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
foreach entry $spine_flops {
  [lindex $entry 0] setPlacementStatus PLACED
}
source flow/scan_chains.tcl
estimate_parasitics -placement

# Repair
# PLACE_MODE=ci stops after legalization, for a short CI run.
if {$place_mode eq "full"} {
  with_scan_en_free { buffer_ports }
  input_delay_buffers

  # The spine ports' buffers fill the rows below the flops, each above its pin, because the 45 fF
  # of the pin costs about 3 ps for every micron of wire between them.
  set width [expr {[[$tech_db findMaster BUFx16f_ASAP7_75t_SL] getWidth] + $site_width}]
  set spine_right [lrepeat $buffer_rows [$core xMin]]
  set index 0
  foreach entry $spine_order {
    lassign $entry pin_x flop bterm
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || $buffer eq $flop} {
      continue
    }
    set spine_row [expr {$index % $buffer_rows}]
    set x [expr {max($pin_x - $width / 2, [lindex $spine_right $spine_row])}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    lassign [lindex $spine_rows $spine_row] y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    lset spine_right $spine_row [expr {$x + $width}]
    incr index
  }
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
