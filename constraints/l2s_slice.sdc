# l2s_slice constraints (ps, fF)

# Mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "l2s_slice.sdc: unknown mode $mode"
}

# Core clock
set core_period [expr {$mode eq "func" ? 943.4 : 10000.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock
set fabric_period [expr {$mode eq "func" ? 2500.0 : 10000.0}]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeregfile macros have a typical view only, so they get 10% wherever they are timed flat.
set regfile_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfile_cells]} {
    set_timing_derate -early 0.90 -cell_delay $regfile_cells
    set_timing_derate -late 1.10 -cell_delay $regfile_cells
}

# Bank models
# A bank's Liberty model keeps one delay per arc, the late one, with the bank's own derates in it
# (a clock-to-output arc at FF reads 251.8 ps late and 219.0 ps early in the bank's session). The
# early derate of 0.95 / 1.05 takes its arcs back to the early delay. Without it the top read hold
# out of the banks 11.4 ps better than flat timing. The late derate stays at 1.05, because
# sign-off wants at least 5% on every cell, so setup out of the banks counts it twice.
set bank_cells [get_lib_cells -quiet */l2s_bank]
if {[llength $bank_cells]} {
    set_timing_derate -early 0.905 -cell_delay $bank_cells
}

# Scan enable
# scan_en is held low in func and timed as an input in shift, where it changes between the
# shift and capture cycles (see Scan ports). The chains' SI checks have no condition on SE, so
# the flow's hold repair still sees them in func.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the register nearest the mean clock arrival. Flat timing, which sees
# the banks' registers as well, names its own choice among the top's in flat_port_reference.
source /opt/signoff/sdc.tcl
if {[info exists ::flat_port_reference]} {
    set core_outside [$::flat_port_reference clk_core]
    set fabric_outside [$::flat_port_reference clk_fabric]
} else {
    set core_outside [at_mean_arrival clk_core]
    set fabric_outside [at_mean_arrival clk_fabric]
}

# Request ports
set request_inputs [get_ports {req0_* req1_*} -filter "direction == input"]
set request_outputs [get_ports {req0_ready req1_ready}]
set_input_delay {*}$core_outside -max 380 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 380 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# Response ports
set response_outputs [get_ports {rsp0_* rsp1_*}]
set_output_delay {*}$core_outside -max 380 $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs

# Writeback and acknowledge ports
set writeback_inputs [get_ports {wb_ready wb_ack_*}]
set writeback_outputs [get_ports wb_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 470 $writeback_inputs
set_input_delay {*}$core_outside -min 0 $writeback_inputs
set_output_delay {*}$core_outside -max 470 $writeback_outputs
set_output_delay {*}$core_outside -min 0 $writeback_outputs

# Release ports
set release_inputs [get_ports {rel_valid rel_scope}]
set release_outputs [get_ports {rel_ready rel_done_*}]
set_input_delay {*}$core_outside -max 520 $release_inputs
set_input_delay {*}$core_outside -min 0 $release_inputs
set_output_delay {*}$core_outside -max 520 $release_outputs
set_output_delay {*}$core_outside -min 0 $release_outputs

# AHB-Lite port
set register_inputs [get_ports ahb_* -filter "direction == input"]
set register_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric_outside -max 1250 $register_inputs
set_input_delay {*}$fabric_outside -min 0 $register_inputs
set_output_delay {*}$fabric_outside -max 1250 $register_outputs
set_output_delay {*}$fabric_outside -min 0 $register_outputs

# Scan ports
# Chains 0 to 38 shift on clk_core and chain 39 on clk_fabric. The tester gets a fifth of each
# period, which leaves the chains through the far banks their wire across the spine in func.
# scan_en reaches the registers and clock gates of both clocks, so it has a delay against each.
set scan_share 0.2
set core_scan_inputs [get_ports {scan_in[*]}]
set core_scan_inputs [lsearch -all -inline -not -exact $core_scan_inputs [get_ports {scan_in[39]}]]
set core_scan_outputs [get_ports {scan_out[*]}]
set core_scan_outputs [lsearch -all -inline -not -exact $core_scan_outputs [get_ports {scan_out[39]}]]
set_input_delay {*}$core_outside -max [expr {$core_period * $scan_share}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$core_period * $scan_share}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$core_outside -max [expr {$core_period * $scan_share}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max [expr {$fabric_period * $scan_share}] -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

set_input_delay {*}$fabric_outside -max [expr {$fabric_period * $scan_share}] [get_ports {scan_in[39]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$fabric_outside -max [expr {$fabric_period * $scan_share}] [get_ports {scan_out[39]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[39]}]

# In shift the tester changes scan_en only between clock pulses, and both clocks run at the
# shift period, so the scan_en paths from one clock's delay to the other clock's registers are
# bounded by one shift period. Without these, those paths fell under the 943.4 ps bound between
# the clocks, which is meant for the register port's handshake. A -through on the net itself
# stops OpenROAD's timer, so the net's load pins are named.
if {$mode eq "shift"} {
    set scan_enable_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
    set_max_delay -ignore_clock_latency -from [get_clocks clk_fabric] -through $scan_enable_loads -to [get_clocks clk_core] $core_period
    set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -through $scan_enable_loads -to [get_clocks clk_fabric] $fabric_period
}

# Resets
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$fabric_outside 0 [get_ports rst_fabric_n]

# rst_core_n and rst_fabric_n are asynchronous. Each reaches only the clear pins of its own
# two-flop synchronizer at the west end of the spine, so the wire from the pin is bounded to
# half of its clock's period in place of a budget, and its hold check is dropped because the
# synchronizer resolves the deassertion. The bound counts from the port's input delay, which
# stands at the clock's mean arrival, to the synchronizer's own clock, so clock latency is kept.
set_max_delay -from [get_ports rst_core_n] 470
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -from [get_ports rst_fabric_n] 1250
set_false_path -hold -from [get_ports rst_fabric_n]

# AHB-Lite crossing
# clk_core and clk_fabric are asynchronous. A core register access crosses by a four-phase
# request and acknowledge, each through a two-flop synchronizer, and the held address, write
# data and read data stay stable for at least two cycles of the receiving clock before they are
# sampled. Every path between the clocks is bounded to one core period, which covers that
# margin, and has no hold check because the handshake orders the transfers.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core] 943.4
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric] 943.4
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
