# Repair on a database that keeps its route: the state before, legalization, changed nets

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Pins of every signal net and master and place of every cell
proc record_design {} {
  global pins_before cells_before
  set block [ord::get_db_block]
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Only new and resized cells may move, so every other placed cell is locked while the placer runs.
proc legalize_changed {} {
  global cells_before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed or whose cells moved. Each is connected again, so that an incremental
# global route takes it, and with destroy_wires its detailed wires go too. Returns the counts of
# changed cells and nets.
proc reroute_changed {destroy_wires} {
  global pins_before cells_before
  set block [ord::get_db_block]
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set moved $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed} {
      continue
    }
    if {$destroy_wires && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
    incr rerouted
  }
  return [list [dict size $moved] $rerouted]
}

# Tree rules
# The clock nets keep the wires that the route gave them under the tree's double-spacing rules.
# Read back into a new session, the router judged the M1 and M2 pin shapes of some 430 of them
# against those rules and counted 671 M1 and about 120 M2 spacing markers to the rails, which
# the route had not (bank-route-9). Their wires are kept, so the rules are taken off before an
# ECO's route.
proc clear_tree_rules {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
