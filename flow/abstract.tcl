# Abstract LEF and Liberty model of the placed bank for the top, one corner (CORNER) a session
#
# With several corners loaded, every model would get the slow clock-to-output, so each corner
# has a session of its own.

source flow/settings.tcl
set view_corner $::env(CORNER)
set view_dir $out_dir/views
file mkdir $view_dir

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $view_corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $out_dir/4_place.odb

# Constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc, so the model is
# written from a copy of the SDC without set_driving_cell.
set source [open $sdc_file]
set constraints [regsub -all -line {^\s*set_driving_cell\M.*$} [read $source] ""]
close $source
set view_sdc $view_dir/l2s_bank_views.sdc
set copy [open $view_sdc w]
puts -nonewline $copy $constraints
close $copy
read_sdc $view_sdc

# Placement parasitics and the clock's expected insertion, as in the place stage
source $platform_dir/setRC.tcl
set_clock_latency $clock_latency [get_clocks clk_core]
estimate_parasitics -placement

write_timing_model -library_name ${design}_$view_corner -cell_name $design $view_dir/${design}_$view_corner.lib
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
