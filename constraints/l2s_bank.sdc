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

# Scan enable
# scan_en is held low in func and timed as an input in shift, where it changes between the
# shift and capture cycles. The chains' SI checks have no condition on SE, so the flow's hold
# repair still sees them in func.
if {$constraint_mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port electrical
# The top drives every input from a register or buffer. The access, the response and rst_n
# meet a register beside the bank, so an output there drives 4 fF. The outputs that cross the
# spine drive up to 260 um of wire to the spine centre: 45 fF at the kit's mean signal wire of
# 0.173 fF/um (Specification, Bank ports and budgets).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set spine_outputs [get_ports {hold wr_hold wbq_count* wbq_valid wbq_sector* wbq_scope wbq_epoch* wbq_mask* wbq_data* epoch_idle* ev_split ev_walk err_ack}]
set spine_inputs [get_ports {wbq_grant ack_* closed* starve_limit*}]
set_load 4 [all_outputs]
set_load 45 $spine_outputs

# Port budgets (Specification, Bank ports and budgets)
# The access, the response and rst_n meet a register in the spine right beside the bank, so
# such a port leaves 150 ps outside for that register's clock-to-output (or setup) and a few
# microns of wire. The spine outputs cross up to 260 um to logic or a register at the spine
# centre in the same cycle and leave 765 ps outside, so the bank drives each straight from a
# register at the pin within 150 ps. The spine inputs come from a register at the spine centre
# over the same wire and leave 400 ps outside. Hold counts from the edge itself, because the top
# register may be clocked 30 ps before the bank's mean and that uses up its fastest
# clock-to-output. The scan ports reach the slice's west pins with no register, after the
# tester's fifth of the period and about 500 um of wire, and leave 665 ps outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set beside 150
set spine_output_outside 765
set spine_input_outside 400
set scan_outside 665

# Access
set_input_delay {*}$outside -max $beside [get_ports acc_*]
set_input_delay {*}$outside -min 0 [get_ports acc_*]

# Response
set_output_delay {*}$outside -max $beside [get_ports rd_*]
set_output_delay {*}$outside -min 0 [get_ports rd_*]

# Spine outputs: access holds, writeback link, epoch idle and events
set_output_delay {*}$outside -max $spine_output_outside $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Spine inputs: writeback grant, acknowledge, closed epochs and starvation limit
set_input_delay {*}$outside -max $spine_input_outside $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Reset
set_input_delay {*}$outside -max $beside [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $beside [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
