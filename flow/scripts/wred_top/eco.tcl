# Top ECO: the shared one, with hold repaired to a margin
# The shared script repairs hold with no margin, on a session that loads every corner, whose port budgets
# count from another register's clock than sign-off's (flow/scripts/wred_top/port_reference.tcl): at the
# top its repair to zero read -3.4 ps at sign-off (run top-signoff-4). Here each of its hold repairs keeps
# 3 ps besides the largest such difference at any corner, measured in func mode at the first repair (with
# the difference at FF alone, shift mode missed by 1.5 ps at SS, run top-signoff-5). Editing the shared
# script would send the signed-off partition back through its flow.
source $::env(FLOW_DIR)/scripts/wred_top/port_reference.tcl
rename repair_timing shared_repair_timing
proc repair_timing {args} {
    set at [lsearch -exact $args -hold_margin]
    if {$at >= 0} {
        if {![info exists ::top_hold_margin_ps]} {
            set offsets [reference_offsets]
            set ::top_hold_margin_ps [expr {3 + [hold_offset $offsets]}]
            puts [format "Reference register's offset from sign-off's: %s ps; hold repaired to %.2f ps" \
                [join [lmap {corner offset} $offsets {format "%+.2f at %s" $offset $corner}] ", "] $::top_hold_margin_ps]
        }
        lset args [expr {$at + 1}] $::top_hold_margin_ps
    }
    uplevel 1 [list shared_repair_timing {*}$args]
}
# Registers fed by partition outputs keep the views' hold difference besides (flow/scripts/wred_top/view_hold.tcl),
# set as soon as the shared script has read the SDC, so that its check for misses sees it too
source $::env(FLOW_DIR)/scripts/wred_top/view_hold.tcl
rename read_sdc shared_read_sdc
proc read_sdc {args} {
    uplevel 1 [list shared_read_sdc {*}$args]
    view_hold_margin
}
source $::env(FLOW_DIR)/scripts/eco.tcl
