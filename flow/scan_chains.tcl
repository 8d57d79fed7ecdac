# Scan chains in placement order, sourced by the place stage after global placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set band_height [expr {int(2.7 * $dbu)}]

# Strips
# The flops are split into as many vertical strips as there are chains, west to east, and each
# chain snakes north through bands of its strip from its scan_in pin on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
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
