# Electrical repair, setup repair and detailed placement, with the placement reports
set stage_input 3_1_global_place
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]
read_constraints func
estimate_parasitics -placement

# Ports and electrical rules
# Port buffers keep the registers' pin loads off the boundary. Ties get a cell for each load. The test
# controls are held by case analysis in each mode, which the buffering commands skip, but they switch
# between modes, so they are buffered with the case analysis lifted.
set test_controls [get_ports -quiet {test_mode scan_enable}]
unset_case_analysis $test_controls
buffer_ports
repair_design
set_case_analysis 0 $test_controls
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
detailed_placement

# Setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
set report $build/reports/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end \
    -digits 1 >> $report
utl::teeFileAppendBegin $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
utl::teeFileEnd

# Cell counts by kind and flavor
write_verilog $build/3_place.v
catch {exec python3 $::env(FLOW_DIR)/scripts/cell_report.py $build/3_place.v} cells
puts $cells
set handle [open $build/reports/3_place_cells.rpt w]
puts $handle $cells
close $handle

# Layout picture
proc shape_line {kind box} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

set handle [open $build/3_place.shapes w]
puts $handle [shape_line die [$block getDieArea]]
puts $handle [shape_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind [expr {$name in $macro_masters ? "macro" : "block"}]
    } elseif {[string match TAP* $name]} {
        set kind physical
    } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
        set kind flop
    } elseif {[regexp {^(BUF|HB|INV)} $name]} {
        set kind buffer
    } else {
        set kind logic
    }
    puts $handle [shape_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        puts $handle [shape_line pin [$pin getBBox]]
    }
}
close $handle
exec python3 $::env(FLOW_DIR)/scripts/layout_image.py $build/3_place.shapes $build/3_place.png

write_db $build/3_2_place.odb
