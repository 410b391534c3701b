# Detailed route, antenna check, fill, and the routed database and DEF
set stage_input 5_1_global_route
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]

# Detailed route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
    -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"

# Antennas
check_antennas -report_file $build/reports/5_2_antennas.rpt

# Fill
# Every empty site gets a filler or a decap, since the kit's deck wants every row filled. Taps stay.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
if {$violations} {
    error "$violations router violations, see $build/reports/5_2_route_drc.rpt"
}

# Extracted parasitics for the ECO, after the database is written, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_2_route.spef
set ::clock_tree_built 1
read_constraints func
foreach corner $stage_corners {
    read_spef -corner $corner $build/5_2_route.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
