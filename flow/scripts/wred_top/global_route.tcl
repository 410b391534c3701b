# Top global route: the shared stage, then hold once more on the final routes
# The second slew repair's reroute moved the clock nets, and the top's input ports and decision FIFO
# counts ended the shared stage up to 9 ps short of hold (trial). Hold is repaired again before the
# database is written, so that detailed routing starts with none missing.
source $::env(FLOW_DIR)/scripts/global_route.tcl

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

# Shift paths, with the scan enable free as in shift mode
# A port held high would pass no clock edge through a clock gate whose SE pin is 1 in OpenSTA, and leave the
# chains of the gated registers untimed; free, it times them, the capture paths and its own tree.
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_enable]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
utl::teeFileAppendBegin $build/reports/5_1_global_route_timing.rpt
puts "After the second hold repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set clock_slews [lsort -real -decreasing [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] \
    -filter "name == CLK"] {get_property $pin slew_max_rise}]]
puts [format "Register clock pins: %d, slew at SS above 60 ps on %d, worst %.1f ps" [llength $clock_slews] \
    [llength [lmap slew $clock_slews {expr {$slew > 60 ? $slew : [continue]}}]] [lindex $clock_slews 0]]
utl::teeFileEnd
write_db $build/5_1_global_route.odb
