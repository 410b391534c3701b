# Timing of the final database in the mode in MODE, setup at SS and hold at FF, on the extracted parasitics
set stage_input 7_final
source $::env(FLOW_DIR)/scripts/open.tcl
set mode $::env(MODE)

# Parasitics at each corner
foreach corner $stage_corners {
    read_spef -corner $corner $build/7_final.spef
}

# Constraints from the built tree
# A load set after the SPEF is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_constraints $mode
foreach corner $stage_corners {
    read_spef -corner $corner $build/7_final.spef
}
write_sdc $build/7_final_$mode.sdc

# Reports
set report $build/reports/7_timing_$mode.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -format end \
    -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 -format end \
    -digits 1 >> $report
utl::teeFileAppendBegin $report
puts "Mode $mode"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd
