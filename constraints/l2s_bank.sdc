# Bank partition l2s_bank, in ps and fF

set constraint_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set constraint_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set constraint_mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$constraint_mode eq "shift"} {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
} else {
  create_clock -name clk_core -period 943.4 [get_ports clk_core]
}
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan shift
# scan_en is left free in func, so the chains get hold repair with the functional paths. In
# shift it is held high.
if {$constraint_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Port electrical
# The top drives every input from a register or clock buffer beside the bank and loads every
# output with a register.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The top registers each bank signal in the spine right beside the bank, so a port leaves
# about 150 ps outside for that register's clock-to-output (or setup) and a few microns of
# wire. Hold counts from the edge itself, because the top register may be clocked 30 ps
# before the bank's mean and that uses up its fastest clock-to-output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set beside 150

# Access
set_input_delay {*}$outside -max $beside [get_ports acc_*]
set_input_delay {*}$outside -min 0 [get_ports acc_*]

# Access holds
# hold and wr_hold are not registered by the top. They reach its issue decision in the
# same cycle over about 200 ps of wire, so the bank must drive them straight from their
# registers and leaves the top 600 ps.
set_output_delay {*}$outside -max 600 [get_ports {hold wr_hold}]
set_output_delay {*}$outside -min 0 [get_ports {hold wr_hold}]

# Response
set_output_delay {*}$outside -max $beside [get_ports rd_*]
set_output_delay {*}$outside -min 0 [get_ports rd_*]

# Writeback link
set_input_delay {*}$outside -max $beside [get_ports wbq_grant]
set_input_delay {*}$outside -min 0 [get_ports wbq_grant]
set_output_delay {*}$outside -max $beside [get_ports {wbq_count* wbq_valid wbq_sector* wbq_scope wbq_epoch* wbq_mask* wbq_data*}]
set_output_delay {*}$outside -min 0 [get_ports {wbq_count* wbq_valid wbq_sector* wbq_scope wbq_epoch* wbq_mask* wbq_data*}]

# Acknowledge
set_input_delay {*}$outside -max $beside [get_ports ack_*]
set_input_delay {*}$outside -min 0 [get_ports ack_*]

# Epochs and events
set_input_delay {*}$outside -max $beside [get_ports {closed* starve_limit*}]
set_input_delay {*}$outside -min 0 [get_ports {closed* starve_limit*}]
set_output_delay {*}$outside -max $beside [get_ports {epoch_idle* ev_split ev_walk err_ack}]
set_output_delay {*}$outside -min 0 [get_ports {epoch_idle* ev_split ev_walk err_ack}]

# Reset
set_input_delay {*}$outside -max $beside [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $beside [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $beside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
