# LEF and Liberty views of a level for the level above, at the corner in CORNER
set stage_input 3_2_place
set stage_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/scripts/open.tcl

set ::env(TIMING_VIEW) 1
read_constraints func
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set name $::env(TOP)
write_timing_model -library_name ${name}_$::env(CORNER) $build/${name}_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$name.lef
}
