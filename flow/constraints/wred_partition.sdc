# wred_partition constraints in ps and fF, mode from MODE (func or shift)
set mode $::env(MODE)
if {$mode ni {func shift}} {
    error "MODE must be func or shift, not $mode"
}

# Clock
# The partition sees only the top's muxed clock, so in shift mode its clk port carries scan_clk.
if {$mode eq "func"} {
    set clock core_clk
    create_clock -name core_clk -period 1000 [get_ports clk]
} else {
    set clock scan_clk
    create_clock -name scan_clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 10 [get_clocks $clock]

# Scan enable
# Held low in func mode, so capture paths are timed through the flops' D pins. In shift mode it is data
# against scan_clk with the 550 ps budget of the test pins below, so its tree to every scan flop and clock
# gate has setup and hold checks, and both the chains and the capture paths are timed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_enable]
}

# On-chip variation
# The SRAM macros have only a typical view, so they carry 10% in place of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Drivers and loads
set functional_inputs [get_ports {rst_n event_valid event_data* config_request_valid config_request_data*}]
set functional_outputs [get_ports {intake_hold decision_valid decision_data* config_response_valid config_response_data*}]
set test_inputs [get_ports {scan_enable scan_in*}]
set test_outputs [get_ports {scan_out*}]
# Abstract views are written without drivers, since write_timing_model would count them into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $functional_inputs $test_inputs]
}
set_load 5 [concat $functional_outputs $test_outputs]

# Port budgets from the mean clock arrival
# Every functional port is registered on both sides of the boundary. Of the 1000 ps period, 500 ps go to the
# top's register and the channel wire, and the other 500 ps to the partition's pin-to-register path.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# Stream, configuration and reset
set_input_delay {*}$outside -max 500 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 500 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Scan
# The scan ports take the top's 550 ps budget for reset and test pins.
set_input_delay {*}$outside -max 550 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 550 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
