# Setup and hold repair against the clock tree's port budgets
set stage_input 4_1_tree
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock [join $clock_layers -]

# Port budgets from the built tree
# The SDC is read again, so each port's delay counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold at SS and FF
repair_design
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Shift paths
# The scan enable is left free for a second hold repair, as in shift mode, which reaches the chains' scan
# inputs and the scan enable's own tree.
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_enable]
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set report $build/reports/4_cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
utl::teeFileAppendBegin $report
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
utl::teeFileEnd

write_db $build/4_cts.odb
