# Scan chains in placement order, sourced by the place stage after global placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set band_height [expr {int(2.7 * $dbu)}]

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}

# Chain ends
# In func the top carries each chain from its west pins to the bank's pins and back within one
# cycle, so a chain starts at the free flop nearest its scan_in pin and ends at the one nearest
# its scan_out pin.
set ends [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach side {in out} {
    set box [[$block findBTerm "scan_${side}\[$chain\]"] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 0
    set nearest_distance ""
    set position 0
    foreach flop $flops {
      lassign $flop x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $position
        set nearest_distance $distance
      }
      incr position
    }
    dict set ends $chain $side [lindex $flops $nearest 2]
    set flops [lreplace $flops $nearest $nearest]
  }
}

# Strips
# The other flops are split into as many vertical strips as there are chains, west to east, and
# each chain snakes north through bands of its strip between its two ends.
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

set report [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Snake order
  set keyed {}
  foreach flop $strip {
    lassign $flop x y inst
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set order [list [dict get $ends $chain in] {*}$order [dict get $ends $chain out]]

  # Links
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # Chain end
  # The RTL ties scan_out low. The port leaves the tie net for the last flop's output.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $previous
  puts $report "chain $chain: scan_in\[$chain\] [llength $order] flops scan_out\[$chain\] from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report

# Cells left without loads
# The RTL ties scan_out low through a buffer. Moving each port to its chain's last flop leaves the
# buffer and its tie cell on a net named like the port, which a written netlist would drive twice.
source flow/unloaded_cells.tcl

puts "scan chains: $chain_count chains, [llength $flops] flops"
