# Bank finishing

source flow/settings.tcl
source flow/stage_report.tcl
set start_time [clock seconds]

set corners {SS FF}
read_corners $corners $macro_lib
read_db $out_dir/5_4_eco.odb
set block [ord::get_db_block]

# A bank stitched before flow/scan_chains.tcl removed them still holds the scan_out tie buffers
# on nets named like the ports. They go here with their wires, and nothing is found in a bank
# stitched since.
source flow/unloaded_cells.tcl

# Fillers and supplies
# Rows mix three Vt implants, and each gap needs a filler of its neighbours' flavour (DPL-0050
# otherwise), so every flavour of the filler cells is offered.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers {*}[string map [list _L _$flavour] $filler_cells]
}
filler_placement $fillers
global_connect
check_placement -verbose

# Database, DEF and netlist
# These are written before extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $out_dir/6_final.v

# Extracted timing
# The SDC comes after the parasitics, so that its port budgets count from the register that
# sign-off takes as nearest the mean clock arrival.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
# The kit has one set of extraction rules, so every corner reads the same SPEF.
write_spef $out_dir/6_final.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $out_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
stage_report 6_final $corners $start_time
