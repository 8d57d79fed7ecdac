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

# Global placement
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
source flow/scan_chains.tcl
estimate_parasitics -placement

# Repair
# PLACE_MODE=ci stops after legalization, for a short CI run.
if {$place_mode eq "full"} {
  buffer_ports
  input_delay_buffers
  repair_design_with_scan_en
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
