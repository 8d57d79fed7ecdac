# Scan chains stitched again by clock leaf (needs clock_arrival of flow/stage_report.tcl and
# propagated clocks)

# Scan inputs that a net reaches, through buffers and delay cells
proc scan_successor {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc flop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Stitching by location crosses clock leaves at random, and where the capture flop's clock comes
# later than the launch flop's at FF, every such link needs hold buffers. Each chain is stitched
# again through one leaf's flops at a time, taking next the leaf nearest the last flop and, where
# it can be, one no later in arrival. The first and last flop of each chain stay in place.
# lateness_weight is the nm of scan wire that one ps of later arrival at FF costs. Returns the
# number of links into a later leaf.
proc restitch_chains {chains lateness_weight} {
  set block [ord::get_db_block]
  set links_later 0
  foreach chain $chains {

    # Current order
    # A chain must run from its scan_in through single links to its own scan_out.
    set order {}
    set successors [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $successors] == 1 && [string match *dbITerm* [lindex $successors 0]]} {
      set flop [[lindex $successors 0] getInst]
      lappend order $flop
      set successors [scan_successor [[$flop findITerm QN] getNet]]
    }
    if {[llength $successors] != 1 || [string match *dbITerm* [lindex $successors 0]]
        || [[lindex $successors 0] getName] ne "scan_out\[$chain\]" || [llength $order] < 3} {
      error "scan chain $chain does not trace from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    set first [lindex $order 0]
    set last [lindex $order end]

    # Leaves
    set leaves [dict create]
    foreach flop [lrange $order 1 end-1] {
      dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set arrivals [dict create]
    foreach leaf [dict keys $leaves] {
      dict set arrivals $leaf [clock_arrival [iterm_pin [[lindex [dict get $leaves $leaf] 0] findITerm CLK]] FF max]
    }

    # New order
    set new_order [list $first]
    lassign [flop_point $first] x y
    set arrival [clock_arrival [iterm_pin [$first findITerm CLK]] FF max]
    while {[dict size $leaves]} {
      set best ""
      dict for {leaf flops} $leaves {
        set distance [tcl::mathfunc::min {*}[lmap flop $flops {
          lassign [flop_point $flop] fx fy
          expr {abs($fx - $x) + abs($fy - $y)}
        }]]
        set cost [expr {$distance + $lateness_weight * max(0.0, [dict get $arrivals $leaf] - $arrival)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
      if {[dict get $arrivals $best] > $arrival + 5} {
        incr links_later
      }
      set arrival [dict get $arrivals $best]
      set remaining [dict get $leaves $best]
      dict unset leaves $best
      while {[llength $remaining]} {
        set nearest 0
        set nearest_distance ""
        set position 0
        foreach flop $remaining {
          lassign [flop_point $flop] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$nearest_distance eq "" || $distance < $nearest_distance} {
            set nearest $position
            set nearest_distance $distance
          }
          incr position
        }
        set flop [lindex $remaining $nearest]
        set remaining [lreplace $remaining $nearest $nearest]
        lappend new_order $flop
        lassign [flop_point $flop] x y
      }
    }
    lappend new_order $last
    if {[llength $new_order] != [llength $order]} {
      error "scan chain $chain: [llength $new_order] flops after restitching, [llength $order] before"
    }

    # Links
    # The first flop keeps the scan_in net and the last one its path to scan_out.
    set previous $first
    foreach flop [lrange $new_order 1 end] {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect [[$previous findITerm QN] getNet]
      set previous $flop
    }
  }
  return $links_later
}
