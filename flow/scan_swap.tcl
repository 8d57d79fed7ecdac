# Scan flops in place of plain ones, sourced by the place stage

set block [ord::get_db_block]
set tech_db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops
# Every DFFHQN becomes the SDFH of the same drive and Vt, which has the same QN output, so the
# logic needs no inverter. SE goes to scan_en. SI stays open until the chains are stitched in
# placement order.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> variant]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$tech_db findMaster SDFH$variant] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Spine port registers
# The writeback entry, the holds and the epoch reports cross the spine into 45 fF of wire and
# must leave the pin within 150 ps of the clock. SDFHx1 takes about 105 ps to the inverter
# behind it at SS, and SDFHx4 in its place gained about 25 ps on a placed bank, so every flop
# that drives such a port directly or through one inverter or buffer becomes an SDFHx4.
set spine_flops {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp $spine_output_pattern [$bterm getName]]} {
    continue
  }
  set flop [spine_port_flop $bterm 2]
  if {$flop ne "" && [regexp {^SDFHx\d+(_ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> flavour]} {
    $flop swapMaster [$tech_db findMaster SDFHx4$flavour]
    lappend spine_flops [list $flop $bterm]
  }
}
puts "scan swap: [llength $spine_flops] spine port flops made SDFHx4"

# Clock gate test enables
# Synthesis ties SE low on the gates it adds. In shift every gate must pass the clock. The tie
# cells left without loads go when the chains are stitched.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr gates
    }
  }
}

set left [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^DLL|^DHL}]]
puts "scan swap: $swapped flops replaced, $gates clock gates joined to scan_en, $left other registers left"
if {$left > 0} {
  error "registers without a scan twin remain"
}
