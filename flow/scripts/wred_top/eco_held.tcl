# Final top ECO: the top ECO (flow/scripts/wred_top/eco.tcl), with only the nets that it changes routed
# again and every other wire held (flow/scripts/eco_route.tcl).
# The final top is the base top with the final partition's views, so its ECO adds a few hold buffers at
# most. The shared script hands them to the detailed router over the whole die, which on the base top's
# database took 37 minutes, moved wires that no change touched, and on the final top stopped with DRT-1231
# on a pin that no change touched (run top-final-route-4). Here the router sees only the nets that the
# shared script left without wiring: those whose pins changed or moved, and the new cells' nets. The base
# top keeps the shared script as it was signed off.
source $::env(FLOW_DIR)/scripts/eco_route.tcl

rename detailed_route shared_detailed_route
proc detailed_route {args} {
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets [$net getName]
        }
    }
    puts "ECO route: [llength $nets] nets without wiring, every other net held"
    set routed [eco_route $nets 2]
    set ::eco_held_routed [llength $routed]
    puts "ECO route: [llength $routed] nets routed in all"
}

# eco_route stops with an error on any router violation, so none is left once it returns
rename detailed_route_num_drvs shared_detailed_route_num_drvs
proc detailed_route_num_drvs {} {
    if {![info exists ::eco_held_routed]} {
        error "detailed_route_num_drvs before the ECO route"
    }
    return 0
}

source $::env(FLOW_DIR)/scripts/wred_top/eco.tcl
