# Global route, electrical and timing repair on its parasitics, and antenna repair
set stage_input 4_cts
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func

# Layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# First route
# The router stops on overflow, so a congested floorplan never reaches detailed routing.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Repair on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin -max_wire_length $route_max_wire_um
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_enable]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

# Slews again on the new routes
# Rerouting moves some of the long nets across the top's south row, and their drivers, which have no site
# between the strip and the middle channel, are sized again for the routes they got.
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin -max_wire_length $route_max_wire_um
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_slew.rpt

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so this finds nothing on ASAP7.
repair_antennas -jumper_only
check_placement -verbose

# Timing must be nearly met before detailed routing
estimate_parasitics -global_routing
set report $build/reports/5_1_global_route_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
utl::teeFileAppendBegin $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd
set setup_slack [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]]}]
if {$setup_slack < -$route_slack_floor} {
    error "setup slack $setup_slack ps at global route, beyond -$route_slack_floor ps"
}

write_db $build/5_1_global_route.odb
