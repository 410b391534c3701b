# Timing-driven global placement, scan stitching and the constraint checks
set stage_input 2_3_pdn
source $::env(FLOW_DIR)/scripts/open.tcl
read_constraints func

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# Unconstrained endpoints, loops, clocks and input delays
# The clock input that the top's mux holds off in a mode has no delay, so clock ports are let pass here.
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [utl::redirectStringEnd]
utl::redirectStringBegin
check_setup -verbose -no_input_delay
set input_report [utl::redirectStringEnd]
set missing {}
foreach line [split $input_report "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $clock_ports} {
        lappend missing $port
    }
}
puts -nonewline $setup_report
if {[string trim $setup_report] ne "" || [llength $missing]} {
    error "check_setup found problems, inputs without delay: $missing"
}
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/3_1_global_place.odb
