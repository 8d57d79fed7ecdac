# Slice global route

source flow/settings.tcl
set design l2s_slice
set sdc_file constraints/l2s_slice.sdc
set start_time [clock seconds]

read_corners {SS FF} [string map {_SS.lib _{corner}.lib} $::env(BANK_LIB)]
read_db $out_dir/5_cts.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
scale_layer_capacitance $slice_capacitance_factors
set_dont_use $dont_use

# The port budgets count from the register nearest the mean clock arrival, chosen when the SDC is
# read, so the parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Layers
# Signals may use M2 to M7, the specification's top layers, and only M7 crosses the banks.
# Clocks stay on M4 and above. The global router blocks its top layer over a hardened block,
# which closed M7 over the banks and sent the north and south port buses through the 8 um
# channels (111,594 overflow in slice-place-4). M8 is therefore named as the top layer with no
# capacity at all, so no guide uses it and M7 stays open over the banks.
# Over the banks M7 carries only straight runs between the north and south pins and the spine,
# which need no room for detours, and the route after the tree overflowed there by 978 with the
# common adjustment, so M7 keeps its whole capacity.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
# The worst tenth of the nets by slack get first choice of the less resistive layers.
global_route -congestion_report_file $out_dir/5_1_congestion.rpt -congestion_iterations 8 -allow_congestion -verbose \
  -critical_nets_percentage 10 -resistance_aware

estimate_parasitics -global_routing
puts "at global route: [slack_line SS]"
puts "at global route: [slack_line FF]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/5_1_grt_electrical.txt

check_placement -verbose
global_connect

write_db $out_dir/5_1_grt_first.odb
