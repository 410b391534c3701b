# wred_top constraints in ps and fF, mode from MODE (func or shift)
set mode $::env(MODE)
if {$mode ni {func shift}} {
    error "MODE must be func or shift, not $mode"
}

# Clocks
# Both clocks meet in the clock mux, whose select is held in each mode, so only one clock is defined at a time.
if {$mode eq "func"} {
    set clock core_clk
    create_clock -name core_clk -period 1000 [get_ports clk]
    # The clock mux passes clk in func mode
    set_case_analysis 0 [get_ports test_mode]
    # Scan enable is held low in func mode, so capture paths are timed through the flops' D pins
    set_case_analysis 0 [get_ports scan_enable]
    # The partition's timing view keeps the setup and hold checks of its scan inputs, which the low scan
    # enable disables at the first flop of each chain, and the flow, which times the partitions by that
    # view, read -99 ps from scan_in[7] across the die (trial at global route). Where the partition is a
    # view, its scan input checks go in func mode. The case analysis does not remove a scan flop's own SI
    # checks, since the library gives each one an arc without a condition as well, so flat timing across
    # the hierarchy drops those in func mode itself.
    if {[llength [get_lib_cells -quiet */wred_partition]]} {
        foreach chain {0 1 2 3} {
            set_disable_timing -from clk -to "scan_in\[$chain\]" [get_lib_cells */wred_partition]
        }
    }
} else {
    set clock scan_clk
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    # The clock mux passes scan_clk in shift mode
    set_case_analysis 1 [get_ports test_mode]
    # Scan enable is data against scan_clk in shift mode, with the 550 ps budget of the test pins below, so
    # its tree to every scan flop, clock gate and partition has setup and hold checks, and both the chains
    # and the capture paths are timed.
}
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 10 [get_clocks $clock]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set stream_inputs [get_ports {pipe*_event_valid pipe*_event_data* pipe*_decision_ready}]
set stream_outputs [get_ports {pipe*_event_ready pipe*_decision_valid pipe*_decision_data*}]
set test_inputs [get_ports {rst_n test_mode scan_enable scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $stream_inputs $test_inputs]
set_load 5 [concat $stream_outputs $test_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# Queue manager streams
set_input_delay {*}$outside -max 400 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 450 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Reset and test
set_input_delay {*}$outside -max 550 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 550 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
