# Top ECO: the shared one, with hold repaired to a margin
# The shared script repairs hold with no margin, on a session that loads every corner, whose port budgets
# count from another register's clock than sign-off's (flow/scripts/wred_top/port_reference.tcl): at the
# top its repair to zero read -3.4 ps at sign-off (run top-signoff-4). Here each of its hold repairs keeps
# 2 ps besides that difference at FF, measured in func mode at the first repair. Editing the shared script
# would send the signed-off partition back through its flow.
source $::env(FLOW_DIR)/scripts/wred_top/port_reference.tcl
rename repair_timing shared_repair_timing
proc repair_timing {args} {
    set at [lsearch -exact $args -hold_margin]
    if {$at >= 0} {
        if {![info exists ::top_hold_margin_ps]} {
            set offsets [reference_offsets]
            set ::top_hold_margin_ps [expr {2 + abs([dict get $offsets fast])}]
            puts [format "Reference register's offset from sign-off's at FF: %+.2f ps; hold repaired to %.2f ps" \
                [dict get $offsets fast] $::top_hold_margin_ps]
        }
        lset args [expr {$at + 1}] $::top_hold_margin_ps
    }
    uplevel 1 [list shared_repair_timing {*}$args]
}
source $::env(FLOW_DIR)/scripts/eco.tcl
