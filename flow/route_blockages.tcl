# Blockages that the bank's detailed router needs and the database does not keep

# Clock gate pin ends
# The router put V1 on the top track of the clock gates' ENA and SE pins, 1 nm from the pin's
# end, which the technology LEF allows and the deck's V1.M1.EN.1 does not (57 markers in
# bank-signoff-6, every one on an ICG). An M2 blockage over that end leaves the lower tracks.
proc block_gate_pin_ends {} {
  set block [ord::get_db_block]
  set m2 [[ord::get_db_tech] findLayer M2]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    foreach pin {ENA SE} {
      set box [[$inst findITerm $pin] getBBox]
      if {$flipped} {
        set bottom [expr {[$box yMin] - 8}]
        set top [expr {[$box yMin] + 18}]
      } else {
        set bottom [expr {[$box yMax] - 18}]
        set top [expr {[$box yMax] + 8}]
      }
      lappend blockages [odb::dbObstruction_create $block $m2 [$box xMin] $bottom [$box xMax] $top]
    }
  }
  return $blockages
}

# Rail stack cuts
# The technology LEF asks 18 nm between V1 cuts, but the deck wants 30 nm corner to corner where
# neither cut has an M2 end cap. The router set pin vias 3 nm across and 27 nm up from the outer
# cut of the two-cut rail stacks (V1.S.3, 47 markers in bank-signoff-7). A V1 blockage 30 nm
# around each stack's cuts keeps pin vias to the next track.
proc block_rail_cuts {} {
  set block [ord::get_db_block]
  set v1 [[ord::get_db_tech] findLayer V1]
  set keep_out 30
  set blockages {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        set cuts {}
        foreach cut [$via getBoxes] {
          if {[[$cut getTechLayer] getName] eq "V1"} {
            lappend cuts [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
          }
        }
        if {![llength $cuts]} {
          continue
        }
        set left [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
        set bottom [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]
        set right [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]
        set top [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]
        lappend blockages [odb::dbObstruction_create $block $v1 [expr {$x + $left - $keep_out}] \
          [expr {$y + $bottom - $keep_out}] [expr {$x + $right + $keep_out}] [expr {$y + $top + $keep_out}]]
      }
    }
  }
  if {![llength $blockages]} {
    error "no V1 cut found in the rail stacks"
  }
  return $blockages
}
