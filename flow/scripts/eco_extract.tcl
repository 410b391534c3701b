# Parasitics of the routed database for the ECO, in a session of their own
# Nets named as an instance take a suffix first, since a SPEF node such as clock_gate_feed_9:16 is read as a
# pin of the instance clock_gate_feed_9 and the net's parasitics are lost with only a warning (STA-1652).
# The renamed database is written before extraction, which drops the router's patches: an ECO that
# extracted in its own session met 500,000 violations in its router's first pass.
set stage_input 5_2_route
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/net_names.tcl
rename_instance_nets $block
write_db $build/6_0_eco_input.odb

# The kit has one set of extraction rules, so one SPEF serves every corner.
file delete -force $build/6_0_eco_input.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_0_eco_input.spef
if {![file exists $build/6_0_eco_input.spef]} {
    error "extraction wrote no SPEF"
}
