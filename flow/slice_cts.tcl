# Slice clock trees

source flow/settings.tcl
set design l2s_slice
set sdc_file constraints/l2s_slice.sdc
set start_time [clock seconds]

# Corners
# Setup is repaired at SS and hold at both corners. The bank's views come one file a corner.
read_corners {SS FF} [string map {_SS.lib _{corner}.lib} $::env(BANK_LIB)]
read_db $out_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Clock wires are routed on M5 and above, so they are estimated with M5's resistance and not the
# platform's average.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M2 M3}

# Clock structure
# The banks' flops sit a whole bank tree below their clock pins, so the banks take their clock
# from a branch of their own. The top's registers, clock gates and gated registers get the stock
# tree from the clock port. The banks' branch is a trunk of buffers along the spine's middle from
# the west pin to the spine centre, with a tree from there to the eight clock pins. Delay buffers
# then even out the top's register groups, and the earlier of banks and top is held back.
set rows [$block getRows]
set spine_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set spine_top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trunk_stages 4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer takes its name with _buffer added, since a written netlist cannot hold a cell and a
# net of one name (signoff's structure check stopped on clk_core_banks_east in slice-route-1).
proc clock_buffer {master name x y input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

set port_net [[$block findBTerm clk_core] getNet]
set bank_net [clock_net clk_core_banks]
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "l2s_bank"} {
    $iterm disconnect
    $iterm connect $bank_net
  }
}

# Top tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable
set tree_roots [lmap iterm [$port_net getITerms] {$iterm getInst}]

# Port and top buffers
# The port drives one strong buffer beside the pin, which feeds the banks' trunk and a second
# strong buffer for the top's tree roots. Without them the tree roots' long wires loaded the port,
# and delay added ahead of either side moved the other (66 to 88 ps on the banks for one buffer
# ahead of the top).
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [expr {max([$port_box xMax], [$core xMin]) + 3.0 * $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set source_net [clock_net clk_core_port]
clock_buffer $trunk_master clk_core_port $port_x $port_y $port_net $source_net
set top_net [clock_net clk_core_top]
foreach root $tree_roots {
  set input [$root findITerm A]
  $input disconnect
  $input connect $top_net
}
set tree_roots [list [clock_buffer $trunk_master clk_core_top [expr {$port_x + 3.0 * $dbu}] $port_y $source_net $top_net]]

# Repeaters to far roots
# The tree builder puts a root at the centre of its sinks. In make-signoff-11 clkbuf_0_clk_core
# sat 237 um east of the top buffer, and its input slew was 0.344 ns at SS against 0.32. A root
# further than 100 um gets repeaters evenly along the way, at most 100 um apart.
set top_x [expr {$port_x + 3.0 * $dbu}]
set repeater_count 0
foreach iterm [$top_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set distance [expr {abs($x - $top_x) + abs($y - $port_y)}]
  set count [expr {int($distance / (100.0 * $dbu))}]
  set previous $top_net
  for {set step 1} {$step <= $count} {incr step} {
    incr repeater_count
    set output [clock_net clk_core_root_$repeater_count]
    clock_buffer $trunk_master clk_core_root_$repeater_count \
      [expr {$top_x + ($x - $top_x) * $step / ($count + 1)}] [expr {$port_y + ($y - $port_y) * $step / ($count + 1)}] \
      $previous $output
    set previous $output
  }
  if {$count > 0} {
    $iterm disconnect
    $iterm connect $previous
  }
}
puts "root repeaters: $repeater_count"

# Banks' branch
# A trunk to the spine centre, one buffer for each half of the spine midway between its banks'
# clock pins, and a leaf buffer beside each pin, so every bank sees the same path. The tree
# builder is not run twice in one session, so this branch is built here.
set previous $source_net
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set x [expr {[$core xMin] + ($centre_x - [$core xMin]) * $stage / $trunk_stages}]
  set output [clock_net clk_core_trunk_$stage]
  set buffer [clock_buffer $trunk_master clk_core_trunk_$stage $x $spine_middle $previous $output]
  if {$stage == 1} {
    set trunk_start $buffer
  }
  set previous $output
}
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set side_pins {west {} east {}}
foreach iterm [$bank_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  dict lappend side_pins [expr {$x < $centre_x ? "west" : "east"}] [list $iterm $x $y]
}
dict for {side pins} $side_pins {
  set side_x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins]))}]
  set side_net [clock_net clk_core_banks_$side]
  clock_buffer $trunk_master clk_core_banks_$side $side_x $spine_middle $previous $side_net
  foreach pin $pins {
    lassign $pin iterm x y
    set bank [[$iterm getInst] getName]
    set leaf_net [clock_net clk_core_$bank]
    set leaf_y [expr {$y > $spine_middle ? $y - 3.0 * $dbu : $y + 3.0 * $dbu}]
    clock_buffer $leaf_master clk_core_${bank}_leaf $x $leaf_y $side_net $leaf_net
    $iterm disconnect
    $iterm connect $leaf_net
  }
}
odb::dbNet_destroy $bank_net
detailed_placement
set_propagated_clock [all_clocks]

# Arrivals
proc rise_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $arrivals clk_core SS]} {
    return [dict get $arrivals clk_core SS]
  }
  return ""
}

proc mean_rise_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at SS on [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# Delay buffers placed beside a pin, between it and its clock net
set balance_count 0
proc delay_ahead {iterm count} {
  global balance_count delay_master
  lassign [$iterm getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    incr balance_count
    set output [clock_net clk_core_balance_$balance_count]
    clock_buffer $delay_master clk_core_balance_$balance_count $x $y [$iterm getNet] $output
    $iterm disconnect
    $iterm connect $output
  }
}

# Register groups
# A group is every top register behind one clock gate, or on one leaf net of the free tree. Its
# root is the gate's clock pin or the leaf buffer's input, found by walking up the clock net.
proc group_root {iterm} {
  set net [$iterm getNet]
  set leaf ""
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $leaf
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return $leaf
    }
    if {$leaf eq ""} {
      set leaf $input
    }
    set net [$input getNet]
  }
}

set top_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ne "l2s_bank"} {
    lappend top_pins $pin
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set groups {}
foreach pin $top_pins {
  if {[rise_arrival $pin] eq ""} {
    continue
  }
  set root [group_root [sta::sta_to_db_pin $pin]]
  if {$root eq ""} {
    error "no clock root above [get_full_name $pin]"
  }
  dict lappend groups $root $pin
}

# Group balancing
# The stock tree balances the free registers among themselves and the clock gates' pins among
# themselves, but not the registers behind a gate against the free ones. In slice-cts-1 the
# groups' mean arrivals spread from 653 to 774 ps at SS, and hold repair ran out of buffers.
# Every group gets delay buffers ahead of its root until its mean arrival is within half a buffer
# of the latest group's at the start. The first pass assumes 30 ps a buffer and rounds down, and
# later passes take the measured gain and round to the nearest buffer.
set buffer_delay 30e-12
for {set pass 1} {$pass <= 4} {incr pass} {
  set means {}
  dict for {root pins} $groups {
    dict set means $root [mean_rise_arrival $pins]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  puts [format "balance pass %d: %d groups, mean arrivals %.1f to %.1f ps" $pass [dict size $groups] \
    [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
  if {$pass == 1} {
    set target $latest
  }
  if {$target - $earliest < $buffer_delay / 2 || $pass == 4} {
    break
  }
  set added {}
  dict for {root mean} $means {
    set count [expr {int(($target - $mean) / $buffer_delay + ($pass == 1 ? 0.0 : 0.5))}]
    if {$count > 0} {
      delay_ahead $root $count
      dict set added $root [list $mean $count]
    }
  }
  estimate_parasitics -placement
  set gain 0.0
  set buffers 0
  dict for {root entry} $added {
    lassign $entry mean count
    set gain [expr {$gain + [mean_rise_arrival [dict get $groups $root]] - $mean}]
    incr buffers $count
  }
  if {$buffers > 0 && $gain > 0} {
    set buffer_delay [expr {$gain / $buffers}]
  }
  puts [format "  %d buffers, %.1f ps a buffer" $buffers [expr {$buffer_delay * 1e12}]]
}
set top_flops $latest

# Banks against the top
# The banks' flops are clocked, on the mean, the insertion that the bank's views record after the
# banks' clock pins. The Liberty model's max_clock_tree_path is the latest flop, 77 ps past the
# mean at SS, and balancing to it left the banks 47 ps ahead of the top (final-checks-1).
# Whichever side is early gets buffers ahead of it, the banks ahead of their trunk and the top
# ahead of its tree roots, until both are within 15 ps.
set insertion_file [file join [file dirname $::env(BANK_LIB)] l2s_bank_clock_SS.txt]
set insertion [open $insertion_file]
if {![regexp {: ([0-9.]+) ps} [read $insertion] -> bank_insertion]} {
  error "no mean register arrival in $insertion_file"
}
close $insertion
set bank_pins [get_pins -of_objects [get_cells -filter "ref_name == l2s_bank" *] -filter "name == clk_core"]
set top_delay 0
set bank_delay 0
for {set step 0} {$step <= 24} {incr step} {
  set bank_flops [expr {[mean_rise_arrival $bank_pins] + $bank_insertion * 1e-12}]
  set top_flops [mean_rise_arrival $top_pins]
  puts [format "banks against top: %d buffers ahead of the banks, %d ahead of the top; bank flops %.1f ps, top registers %.1f ps" \
    $bank_delay $top_delay [expr {$bank_flops * 1e12}] [expr {$top_flops * 1e12}]]
  if {abs($top_flops - $bank_flops) < 15e-12} {
    break
  }
  if {$top_flops < $bank_flops} {
    incr top_delay
    delay_ahead [[lindex $tree_roots 0] findITerm A] 1
  } else {
    incr bank_delay
    delay_ahead [$trunk_start findITerm A] 1
  }
  estimate_parasitics -placement
}
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Top scan chains by clock leaf
# The place stage stitches chains 32 to 39 in bands by location, across gated groups, and in
# slice-route-4 the worst hold miss left was such a link, from a group balanced at SS but 94 ps
# early at FF. The chains through the banks hold no top register.
source flow/stage_report.tcl
source flow/scan_restitch.tcl
set links_later [restitch_chains {32 33 34 35 36 37 38 39} 500]
source flow/unloaded_cells.tcl
# Links between leaves can be long, and 152 pins broke the slew limit at the first global route
# of slice-route-5, scan inputs the worst of them.
estimate_parasitics -placement
with_scan_en_free { repair_design }
estimate_parasitics -placement
puts [format "top scan chains restitched by clock leaf: %d links into a later leaf; hold WNS SS %.1f ps, FF %.1f ps" \
  $links_later [sta::worst_slack -corner SS -min] [sta::worst_slack -corner FF -min]]

# Clock leaves
# A few leaves gather registers that lie far apart, such as the banks' reset registers, and their
# BUFx8 drivers gave up to 88.8 ps of slew at SS on this estimate (88 ps routed in slice-route-7,
# and 67.7 ps at TT against sign-off's 60 ps). Their drivers are made larger here, before the
# route, and not in the routed-database ECO: the global router keeps only clock nets that drive
# no register on the clock layers, so a leaf resized there was routed again on M2. A driver that
# also feeds tree buffers keeps its size.
set leaf_slew_limit 60

proc upper_net {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaf_sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set leaves_resized 0
for {set pass 1} {$pass < [llength $leaf_sizes]} {incr pass} {
  set drivers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $leaf_slew_limit} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] == 1 && ![upper_net [[sta::sta_to_db_pin $pin] getNet]]} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  set step 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set index [lsearch -exact $leaf_sizes [get_property $cell ref_name]]
    if {$index >= 0 && $index < [llength $leaf_sizes] - 1} {
      replace_cell $cell [lindex $leaf_sizes [expr {$index + 1}]]
      incr step
    }
  }
  if {$step == 0} {
    break
  }
  incr leaves_resized $step
  estimate_parasitics -placement
}

# A register far from its leaf driver, or one that the tree builder left on an upper net, is not
# helped by a larger driver. In make-signoff-2, bank_rst_n[3]_reg hung 165 um from a level-2
# BUFx24 and read 106.6 ps at TT, and bank_rst_n[6]_reg sits 100 um from its leaf's BUFx24.
# Each register still over the limit gets a buffer of its own beside it.
set local_count 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $leaf_slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    set input_net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    incr local_count
    set local_net [clock_net clk_core_local_$local_count]
    $iterm disconnect
    clock_buffer $leaf_master clk_core_local_$local_count $x $y $input_net $local_net
    $iterm connect $local_net
  }
}
if {$local_count > 0} {
  detailed_placement
  estimate_parasitics -placement
}

set leaves_over 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $leaf_slew_limit} {
    incr leaves_over
  }
}
puts [format "clock leaf drivers made larger: %d; registers given a buffer of their own: %d; register clock pins still over %d ps at SS: %d" \
  $leaves_resized $local_count $leaf_slew_limit $leaves_over]

# Repair
# The first full pass found about 5,000 hold misses of up to 98 ps, most of them on scan inputs
# between registers of different branches, which filled the repair's buffer limit (RSZ-0060).
# The repair is capped at a tenth of the instances, and what it leaves stays in the report.
set hold_margin 0
report_clock_latency -clock clk_core > $out_dir/5_cts_latency.txt
report_checks -path_delay max -group_path_count 5 -format end > $out_dir/5_cts_before_repair.txt
report_checks -path_delay min -group_path_count 5 -format end >> $out_dir/5_cts_before_repair.txt
write_db $out_dir/5_cts_tree.odb
repair_timing -setup -setup_margin $setup_margin
if {[catch {with_scan_en_free { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 }} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out_dir/5_cts.odb

# Report
set report [open $out_dir/5_cts_report.txt w]
foreach timing_corner {SS FF} {
  puts $report [slack_line $timing_corner]
}
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr buffers
  }
}
puts $report "clock buffers $buffers"
puts $report "clock leaf drivers made larger: $leaves_resized; registers given a buffer of their own: $local_count; register clock pins over $leaf_slew_limit ps at SS: $leaves_over"
puts $report [format "run time %d s" [expr {[clock seconds] - $start_time}]]
close $report
report_checks -path_delay max -group_path_count 5 -format end > $out_dir/5_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format end >> $out_dir/5_cts_paths.txt
