# Bank timing ECO on the routed database

source flow/settings.tcl
source flow/stage_report.tcl
source flow/eco_procs.tcl
source flow/route_blockages.tcl
set start_time [clock seconds]

set corners {SS FF}
read_corners $corners $macro_lib
read_db $out_dir/5_3_route.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M2 M3}
set_dont_use $dont_use
unset_dont_use $hold_delay_cells

# Parasitics
# Nets that the repair adds or changes are estimated from placement, and every other net keeps
# the values that flow/extract.tcl wrote in a session before this one, so the estimate goes
# first and the SPEF overwrites it.
estimate_parasitics -placement
foreach timing_corner $corners {
  read_spef -corner $timing_corner $out_dir/5_4_eco_route.spef
}

# Constraints after the parasitics
# The port budgets count from the register nearest the mean clock arrival, chosen when the SDC is
# read. Read before any parasitics, as up to make-signoff-10, it chose one clocked 27 ps before
# the mean that sign-off finds, so every input budget here was 27 ps looser than sign-off's.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set report [open $out_dir/5_4_eco_summary.txt w]
foreach timing_corner $corners {
  puts $report "routed: [slack_line $timing_corner]"
}
flush $report

# Repair
# Sign-off read the acc_sector paths 4 to 8 ps worse than this extraction (bank-signoff-6 and -7),
# and flat timing reads hold inside a bank 4 to 6 ps worse than the bank alone, so both
# repairs keep a margin.
# The global router follows every change from here on, because the resizer reports changed nets
# to it. Without its incremental mode open, repair_timing stopped with a segmentation fault in
# GlobalRouter::addDirtyNet on the first pin swap. Setup is mended by sizing and swaps alone, so
# that few nets change.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
record_design

# Slew on the extracted wires
# The last slew repair is the global route's, on estimated wires. In make-signoff-6 the input
# delay cells of acc_wdata[209] to [220] drove their registers 15 um away, past the spine band,
# with up to 0.398 ns of slew at SS on the extracted route. Nets that the repair leaves alone keep
# their extracted slews, so the margin covers only the new nets' estimate.
report_check_types -max_slew -max_capacitance -violators > $out_dir/5_4_eco_electrical_before.txt
with_scan_en_free { repair_design -slew_margin 5 -cap_margin 5 }

# Hold delay on input port nets
# Hold repair before the route put its delay cells on some port nets, ahead of the input buffer,
# so they delay every branch behind it. On acc_sector[5] an HB4xp67 and a BUFx4 (157 ps at SS)
# served input_sector[5] and also delayed the tag select into hold and wr_hold (-37.8 ps at
# sign-off in make-signoff-10). Where such an input misses setup, its delay cells go, and the hold
# repair below, with every port net held, puts delay only on the branches that miss hold.
set port_hold_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"
      || [get_property [get_ports [$bterm getName]] slack_max] >= 0} {
    continue
  }
  set net [$bterm getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1 || ![regexp {^hold[0-9]+$} [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend port_hold_cells [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
}
puts $report "delay cells taken off input port nets that miss setup: [llength $port_hold_cells] ([lrange $port_hold_cells 0 9])"
if {[llength $port_hold_cells]} {
  remove_buffers {*}$port_hold_cells
}

# Own clock buffers for spine flops whose inputs miss
# The ungated spine flops share an early clock branch, about 63 ps ahead of the mean arrival, for
# the spine outputs' budget. Some need less of it: in bank-eco-3, on make-signoff-10's
# route the outputs hold and wr_hold had 62 ps to spare while the inputs of their flops, the tag
# select from acc_sector[1], missed by 8 ps. Such a flop gets a buffer of its own on its clock,
# and a second one after it, while its input misses the margin and its output keeps it.
set eco_setup_margin 15
set clock_delay_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp $spine_output_pattern [$bterm getName]]} {
    continue
  }
  set flop [spine_port_flop $bterm 4]
  if {$flop eq ""} {
    continue
  }
  set port [get_ports [$bterm getName]]
  set data_pin [get_pins [$flop getName]/D]
  for {set added 0} {$added < 2} {incr added} {
    if {[get_property $data_pin slack_max] >= $eco_setup_margin || [get_property $port slack_max] < 2 * $eco_setup_margin} {
      break
    }
    set clock_iterm [$flop findITerm CLK]
    set location [$flop getLocation]
    incr clock_delay_count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$clock_iterm getNet] getName]] \
      -load_pins [get_pins [$flop getName]/CLK] -location [lmap value $location {expr {$value / double([$block getDbUnitsPerMicron])}}] \
      -buffer_name eco_clock_delay_$clock_delay_count -net_name eco_clock_delay_net_$clock_delay_count
    puts $report [format "clock buffer %d on %s: input %.1f ps, output %s %.1f ps" $clock_delay_count [$flop getName] \
      [get_property $data_pin slack_max] [$bterm getName] [get_property $port slack_max]]
  }
}
flush $report

# Output port paths
# The spine flops and the buffers and inverters behind them sit packed in the pin band, so a
# larger cell is legalized away from its place. In make-signoff-8 the setup repair sized 285 port
# buffers up and legalization moved 280 of them by up to 14 um, and their nets, routed again,
# reached the pins with up to 372 ps of wire delay (-450.5 ps). With the port buffers alone held,
# the buffers before them moved in the same way (place1612 by 10.7 um, -147.1 ps). The setup repair
# leaves each output's chain of buffers and inverters, and the cell that drives it, as placed.
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend port_cells [get_cells [$driver getName]]
    set net "NULL"
    if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    }
  }
}
set_dont_touch $port_cells

repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal -skip_buffering -skip_gate_cloning
unset_dont_touch $port_cells
set port_nets [hold_port_nets 1]
with_scan_en_free { repair_timing -hold -hold_margin $hold_margin }
foreach net $port_nets {
  $net setDoNotTouch 0
}
foreach timing_corner $corners {
  puts $report "repaired: [slack_line $timing_corner]"
}
flush $report
report_check_types -max_slew -max_capacitance -violators > $out_dir/5_4_eco_electrical.txt
legalize_changed

# Changed nets routed again
lassign [reroute_changed 1] changed_cells changed_nets
puts $report "cells new, resized or moved: $changed_cells; nets routed again: $changed_nets"
flush $report
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/5_4_eco_congestion.rpt
global_connect

clear_tree_rules

set_thread_count $route_threads
set blockages [concat [block_gate_pin_ends] [block_rail_cuts]]
detailed_route -output_drc $out_dir/5_4_eco_drc.rpt -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
write_db $out_dir/5_4_eco.odb

# Markers left by the router
set markers 0
if {[file exists $out_dir/5_4_eco_drc.rpt]} {
  set drc [open $out_dir/5_4_eco_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
}
puts $report "router markers: $markers"

# Timing on the new route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/5_4_eco.spef
foreach timing_corner $corners {
  read_spef -corner $timing_corner $out_dir/5_4_eco.spef
  puts $report "routed again: [slack_line $timing_corner]"
}
puts $report [format "run time %d s" [expr {[clock seconds] - $start_time}]]
close $report
stage_report 5_4_eco $corners $start_time
