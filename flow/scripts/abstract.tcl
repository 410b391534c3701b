# LEF and Liberty views of a routed level for the level above, at the corner in CORNER
set stage_input 7_final
set stage_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/scripts/open.tcl
read_spef $build/7_final.spef

# Constraints without drivers, since write_timing_model would count them into every arc. The scan enable
# is left free, so the views have the shift paths' arcs as well as capture's.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports scan_enable]
set_clock_latency -source 0 [all_clocks]
# A load set after the SPEF is timed wrongly until the SPEF is read again
read_spef $build/7_final.spef

set name $::env(TOP)
write_timing_model -library_name ${name}_$::env(CORNER) $build/${name}_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$name.lef
}
