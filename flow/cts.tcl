# Bank clock tree

source flow/settings.tcl
source flow/stage_report.tcl
set start_time [clock seconds]

# Corners
# Setup is repaired at SS and hold at SS and FF in one session.
set corners {SS FF}
read_corners $corners $macro_lib
read_db $out_dir/4_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
# The platform's clock wire is 51 ohm/um. The tree is routed on M4 and up, so M5 is closer.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M2 M3}
set_dont_use $dont_use
# The platform's xp pattern also bars the HB delay cells, which hold repair needs so that it
# does not take one BUFx2 for every few ps.
unset_dont_use $hold_delay_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock gates
# Every ICG must take its test enable from scan_en, through the port buffers, so that gated
# registers shift.
proc buffered_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [buffered_source $enable] ne "scan_en"} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
}
puts "clock gates with their test enable on scan_en: $gate_count"

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their pins are taken off the clock here and hung on the register tree below.
set clock_net [$block findNet clk_core]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$name is not on clk_core"
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
if {[llength $sram_pins] != 18} {
  error "expected 18 SRAM clock pins, found [llength $sram_pins]"
}

# Spine port flops off the tree
# The flops behind the spine outputs must reach the pin within 150 ps of the register mean, and
# the tree builder clocked some of them 45 ps after it (ev_split in bank-spine-trials-1). The
# ungated ones are taken off the clock here and hung on an early branch of their own below, and
# the clock gate of the others is tapped earlier. Each flop is found from its pin through the
# port buffer and the cells behind it.
set spine_pins {}
set spine_gates {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp $spine_output_pattern [$bterm getName]]} {
    continue
  }
  set flop [spine_port_flop $bterm 4]
  if {$flop eq ""} {
    error "no flop found behind spine output [$bterm getName]"
  }
  set iterm [$flop findITerm CLK]
  set flop_clock [$iterm getNet]
  if {$flop_clock eq $clock_net} {
    $iterm disconnect
    lappend spine_pins $iterm
    continue
  }
  set gate ""
  foreach gate_output [$flop_clock getITerms] {
    if {[$gate_output isOutputSignal] && [string match ICG* [[[$gate_output getInst] getMaster] getName]]} {
      set gate [$gate_output getInst]
    }
  }
  if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $clock_net} {
    error "[$flop getName] behind [$bterm getName] is neither on clk_core nor behind a gate on it"
  }
  dict lappend spine_gates $gate $iterm
}
puts "spine port flops taken off the tree: [llength $spine_pins]; behind clock gates: [join [lmap {gate iterms} $spine_gates {format "%s (%d)" [$gate getName] [llength [lsort -unique $iterms]]}] {, }]"

# Register tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean register arrival at SS
proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc late_arrival {pin} {
  return [clock_arrival $pin SS max]
}
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match */?clk [get_full_name $pin]]} {
    continue
  }
  set arrival [late_arrival $pin]
  if {$arrival ne ""} {
    lappend register_arrivals $arrival
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "register clock arrival at SS: %d pins, mean %.1f ps, %.1f to %.1f ps" [llength $register_arrivals] \
  $register_mean [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]

# SRAM pins by channel
# Each channel with pins holds the clock pins of the two macros that face it, or the mask macro's.
set pin_places {}
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  lappend pin_places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set channels {}
set channel {}
set last_x ""
foreach place [lsort -integer -index 0 $pin_places] {
  if {$last_x ne "" && [lindex $place 0] - $last_x > 8 * $dbu} {
    lappend channels $channel
    set channel {}
  }
  lappend channel $place
  set last_x [lindex $place 0]
}
lappend channels $channel

# Tap on the register tree
# The tap is the tree buffer whose output, plus the branch's own delay, comes closest to the
# intended lead over the registers. Arrivals within one step count as equal, and ties go to the
# one nearest the branch.
set row_x [expr {([tcl::mathfunc::min {*}[lmap place $pin_places {lindex $place 0}]] + [tcl::mathfunc::max {*}[lmap place $pin_places {lindex $place 0}]]) / 2}]
set row_y [tcl::mathfunc::min {*}[lmap place $pin_places {lindex $place 1}]]
# Taps are buffers fed from clk_core through buffers alone.
proc on_ungated_tree {inst} {
  global clock_net
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq $clock_net} {
      return 1
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}
proc tree_tap {target x y step} {
  global block cts_buffers dbu
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $cts_buffers [$master getName]] < 0} {
      continue
    }
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && ![string match clkbuf* [$inst getName]])} {
      continue
    }
    if {[regexp {^(sram|spine)_clock_} [$inst getName]] || ![on_ungated_tree $inst]} {
      continue
    }
    set arrival [late_arrival [pin_of $output]]
    if {$arrival eq ""} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($dbu)}]
    lappend candidates [list [expr {round(abs($arrival - $target) / $step)}] $distance $net $arrival]
  }
  if {![llength $candidates]} {
    error "no clock tree buffer to tap at [format %.1f $target] ps"
  }
  return [lrange [lindex [lsort -integer -index 0 [lsort -real -index 1 $candidates]] 0] 1 3]
}
lassign [tree_tap [expr {$register_mean - $sram_clock_lead - $sram_branch_delay}] $row_x $row_y 10.0] tap_distance tap_net tap_arrival
puts [format "SRAM branch tapped at %s: %.1f ps at SS, %.1f um from the macro row" [$tap_net getName] $tap_arrival $tap_distance]

# Strap pairs
# The branch buffers toggle with the SRAM clock pins. Each is placed across a VDD and VSS
# strap pair on M5, because from a few microns down a 18 nm M1 rail they set the bank's worst
# static drop (13 mV at a pin channel's leaf).
set vdd_straps {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMax] - [$box yMin] > 10 * $dbu} {
      lappend vdd_straps [list [$box xMin] [$box xMax]]
    }
  }
}
# Boxes a new branch buffer must keep clear of: taps, end caps and the buffers placed before it
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc is_clear {left bottom right top} {
  global taken
  foreach box $taken {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $box_left < $right && $bottom < $box_top && $box_bottom < $top} {
      return 0
    }
  }
  return 1
}

# Nearest free place across a strap pair, on the given row or the next ones above and below.
# The pin channels are narrow, so where an end cap sits over part of a pair the buffer may
# cover only one of its two straps. A pair that already feeds a buffer within 5 um up or down
# costs 4 um more, because two leaves on one pair's single-cut rail stacks set the worst drop
# of the bank.
set used_pairs {}
proc pair_penalty {strap_left y} {
  global used_pairs
  foreach used $used_pairs {
    lassign $used used_left used_y
    if {$used_left == $strap_left && abs($used_y - $y) < 5000} {
      return 4000
    }
  }
  return 0
}
proc on_strap_pair {master x y} {
  global vdd_straps block taken used_pairs
  set width [$master getWidth]
  set height [$master getHeight]
  foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
    set row_y [expr {$y + $offset * $height}]
    set best ""
    foreach strap $vdd_straps {
      lassign $strap strap_left strap_right
      # The VSS strap lies 192 nm west of its VDD partner.
      set pair_left [expr {$strap_left - 192}]
      set centred [expr {($pair_left + $strap_right - $width) / 2}]
      if {abs($centred - $x) > 8000} {
        continue
      }
      set first [expr {int(ceil(($pair_left - $width) / 54.0)) * 54 + 54}]
      set penalty [pair_penalty $strap_left $row_y]
      for {set left $first} {$left < $strap_right} {incr left 54} {
        set cost [expr {abs($left - $centred) + abs($centred - $x) + $penalty}]
        if {$best ne "" && $cost >= [lindex $best 3]} {
          continue
        }
        if {![is_clear $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]} {
          continue
        }
        foreach row [$block getRows] {
          set box [$row getBBox]
          if {[$box yMin] == $row_y && [$box xMin] <= $left && $left + $width <= [$box xMax]} {
            set best [list $left $row_y [$row getOrient] $cost $strap_left]
            break
          }
        }
      }
    }
    if {$best ne ""} {
      lassign $best left row_y
      lappend taken [list $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]
      lappend used_pairs [list [lindex $best 4] $row_y]
      return [lrange $best 0 2]
    }
  }
  error "no free strap pair for [$master getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# Ungated tree buffers on strap pairs
# The tree builder sets sibling BUFx12s, and the delay buffers of a chain, side by side on one
# rail, and such a pair drew the bank's worst VSS drop through one rail stack (0.502% at
# clkbuf_4_2_0_clk_core_regs, bank-signoff-7). Every buffer of the ungated trees above their
# leaves therefore goes across a strap pair, away from its siblings. Buffers behind a clock
# gate toggle less and stay where the tree builder put them.
# Near the macro row's halo a buffer can find no free pair within four rows, and stays put.
set strapped 0
set unmoved {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_\d+_.*|clkbuf_regs_\d+_|delaybuf_\d+_)clk_core(_regs)?$} [$inst getName]]} {
    continue
  }
  # The tree builder leaves its buffers off the row grid until legalization.
  lassign [$inst getLocation] x y
  set y [expr {($y + 135) / 270 * 270}]
  if {[catch {on_strap_pair [$inst getMaster] $x $y} place]} {
    lappend unmoved [$inst getName]
    continue
  }
  lassign $place new_x new_y new_orient
  $inst setOrient $new_orient
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus FIRM
  incr strapped
}
puts "ungated clock tree buffers placed across strap pairs: $strapped; left in place: [llength $unmoved] $unmoved"

# SRAM branch
# One trunk buffer below the row's middle feeds a leaf buffer in each pin channel. They are
# FIRM, so that legalization moves the cells around them off the straps instead.
set trunk_master [[ord::get_db] findMaster $sram_trunk_buffer]
set leaf_master [[ord::get_db] findMaster $sram_leaf_buffer]
set trunk [odb::dbInst_create $block $trunk_master sram_clock_trunk]
set trunk_y [expr {($row_y - 3 * $dbu) / 270 * 270}]
lassign [on_strap_pair $trunk_master $row_x $trunk_y] trunk_x trunk_y trunk_orient
$trunk setOrient $trunk_orient
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus FIRM
set trunk_net [odb::dbNet_create $block sram_clock_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $tap_net
[$trunk findITerm Y] connect $trunk_net
set index 0
foreach channel $channels {
  set x [expr {[tcl::mathop::+ {*}[lmap place $channel {lindex $place 0}]] / [llength $channel]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $channel {lindex $place 1}]] / [llength $channel] / 270 * 270}]
  set leaf [odb::dbInst_create $block $leaf_master sram_clock_leaf_$index]
  lassign [on_strap_pair $leaf_master $x $y] leaf_x leaf_y leaf_orient
  $leaf setOrient $leaf_orient
  $leaf setLocation $leaf_x $leaf_y
  $leaf setPlacementStatus FIRM
  set leaf_net [odb::dbNet_create $block sram_clock_net_$index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $trunk_net
  [$leaf findITerm Y] connect $leaf_net
  foreach place $channel {
    [lindex $place 2] connect $leaf_net
  }
  incr index
}
detailed_placement
estimate_parasitics -placement
set sram_arrivals [lmap iterm $sram_pins {late_arrival [pin_of $iterm]}]
set sram_mean [expr {[tcl::mathop::+ {*}$sram_arrivals] / [llength $sram_arrivals]}]
puts [format "SRAM clock arrival at SS: mean %.1f ps, %.1f to %.1f ps, lead over the registers %.1f ps" $sram_mean \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] [expr {$register_mean - $sram_mean}]]

# Spine branch
# A trunk buffer in the middle of the spine flops feeds leaves of up to 24 of them in pin order.
# The flops lead the register mean by spine_clock_lead, which keeps them well inside the port
# skew limit. spine_branch_delay is the branch's own delay (trunk and leaf) as first built. The
# built branch is measured, and the trunk is tapped again, up to four times, while the flops'
# mean lies more than 3 ps from its aim.
set spine_clock_lead 30
set spine_branch_delay 100
set spine_places [lsort -integer -index 0 [lmap iterm $spine_pins {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}]]
set spine_x [expr {[tcl::mathop::+ {*}[lmap place $spine_places {lindex $place 0}]] / [llength $spine_places]}]
set spine_y [expr {[tcl::mathop::+ {*}[lmap place $spine_places {lindex $place 1}]] / [llength $spine_places]}]
set spine_aim [expr {$register_mean - $spine_clock_lead}]
lassign [tree_tap [expr {$spine_aim - $spine_branch_delay}] $spine_x $spine_y 2.0] -> spine_tap_net spine_tap_arrival
proc branch_buffer {master name x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set y [expr {$y / 270 * 270}]
  if {[catch {on_strap_pair $master $x $y} place]} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  } else {
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  return $inst
}
set spine_trunk [branch_buffer $trunk_master spine_clock_trunk $spine_x $spine_y]
set spine_trunk_net [odb::dbNet_create $block spine_clock_trunk_net]
$spine_trunk_net setSigType CLOCK
[$spine_trunk findITerm A] connect $spine_tap_net
[$spine_trunk findITerm Y] connect $spine_trunk_net
set index 0
set leaf_count [expr {([llength $spine_places] + 23) / 24}]
set group_size [expr {([llength $spine_places] + $leaf_count - 1) / $leaf_count}]
for {set first 0} {$first < [llength $spine_places]} {incr first $group_size} {
  set group [lrange $spine_places $first [expr {$first + $group_size - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
  set leaf [branch_buffer $leaf_master spine_clock_leaf_$index $x $y]
  set leaf_net [odb::dbNet_create $block spine_clock_net_$index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $spine_trunk_net
  [$leaf findITerm Y] connect $leaf_net
  foreach place $group {
    [lindex $place 2] connect $leaf_net
  }
  incr index
}
detailed_placement
estimate_parasitics -placement
# Mean, earliest and latest clock arrival of clock pins at SS
proc arrival_spread {iterms} {
  set arrivals [lmap iterm $iterms {late_arrival [pin_of $iterm]}]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set spine_first_mean [lindex [arrival_spread $spine_pins] 0]
for {set pass 0} {$pass < 4} {incr pass} {
  set spine_correction [expr {$spine_aim - [lindex [arrival_spread $spine_pins] 0]}]
  if {abs($spine_correction) <= 3} {
    break
  }
  lassign [tree_tap [expr {$spine_tap_arrival + $spine_correction}] $spine_x $spine_y 2.0] -> spine_tap_net spine_tap_arrival
  set trunk_input [$spine_trunk findITerm A]
  $trunk_input disconnect
  $trunk_input connect $spine_tap_net
  estimate_parasitics -placement
}

# Spine gates
# The writeback entry's 300 registers are the only loads of one clock gate (queue.out_gate), so
# the gate's clock input is tapped again earlier, by the distance of their mean from the aim.
# The gate's enable had 126 ps of slack on the first built tree.
foreach {gate iterms} $spine_gates {
  set iterms [lsort -unique $iterms]
  set gate_mean [lindex [arrival_spread $iterms] 0]
  set gate_input [$gate findITerm CLK]
  set gate_arrival [late_arrival [pin_of $gate_input]]
  lassign [$gate getLocation] gate_x gate_y
  set mean $gate_mean
  for {set pass 0} {$pass < 4 && abs($spine_aim - $mean) > 3} {incr pass} {
    set arrival [late_arrival [pin_of $gate_input]]
    lassign [tree_tap [expr {$arrival + $spine_aim - $mean}] $gate_x $gate_y 2.0] -> gate_tap_net gate_tap_arrival
    $gate_input disconnect
    $gate_input connect $gate_tap_net
    estimate_parasitics -placement
    set mean [lindex [arrival_spread $iterms] 0]
  }
  puts [format "spine gate %s: %d spine registers, clock input from %.1f ps to %.1f ps; registers %.1f ps before, %.1f ps after" \
    [$gate getName] [llength $iterms] $gate_arrival [late_arrival [pin_of $gate_input]] $gate_mean $mean]
}
lassign [arrival_spread $spine_pins] spine_arrival spine_earliest spine_latest
puts [format "spine branch: %d leaves, tapped at %s (%.1f ps at SS); first build %.1f ps, flops %.1f ps (%.1f to %.1f), lead over the registers %.1f ps" \
  $index [$spine_tap_net getName] $spine_tap_arrival $spine_first_mean $spine_arrival $spine_earliest $spine_latest \
  [expr {$register_mean - $spine_arrival}]]

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "after the tree: SS setup WNS %.1f ps; hold WNS SS %.1f ps, FF %.1f ps" [sta::worst_slack -corner SS -max] \
  [sta::worst_slack -corner SS -min] [sta::worst_slack -corner FF -min]]

# Scan chains by clock leaf
# The place stage stitched each chain in a snake through its strip, which crossed clock leaves
# at random. The capture flop then saw its clock about 27 ps after the launch flop at FF, and
# hold repair put a buffer on about 1,700 of the 5,046 scan inputs, over half of them in the
# port registers along the south edge.
source flow/scan_restitch.tcl
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains $chain
}
set links_later [restitch_chains $chains 500]
source flow/unloaded_cells.tcl
puts "scan chains restitched by clock leaf: $chain_count chains, $links_later links to a later leaf"
estimate_parasitics -placement
puts [format "after restitching: hold WNS SS %.1f ps, FF %.1f ps" [sta::worst_slack -corner SS -min] [sta::worst_slack -corner FF -min]]

# Timing repair
repair_timing -setup -setup_margin $setup_margin
with_scan_en_free { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out_dir/5_1_cts.odb
stage_report 5_1_cts $corners $start_time
