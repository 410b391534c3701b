# LEF and Liberty views of the globally placed level, at the corner in CORNER, with estimated wires
set stage_input 3_1_global_place
set stage_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/scripts/open.tcl

# Constraints without drivers, as for the routed views
set ::env(TIMING_VIEW) 1
read_constraints func
unset_case_analysis [get_ports scan_enable]
estimate_parasitics -placement

set name $::env(TOP)
write_timing_model -library_name ${name}_$::env(CORNER) $build/${name}_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$name.lef
}
