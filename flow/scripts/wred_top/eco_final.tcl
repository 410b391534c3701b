# Final top ECO: the top ECO (flow/scripts/wred_top/eco.tcl, and through it flow/scripts/eco.tcl) with
# three changes that only the final top needs. The base top keeps the shared scripts as they were
# signed off, since a change to them would rebuild both signed-off base levels.

# 1. The router takes every signal net afresh, as in the base top's ECO. There the database carries the
# global router's guides of every net, and the detailed router routes the whole top from its first pass
# (run top-route-6: 186,093 guides, 909 violations after the first pass, none after the fifth). The
# final top's first stage reads the base top back through DEF, which keeps no guides and none of the
# router's stored access points, so the shared ECO's router had guides for its 140 changed nets alone
# and worked on the wiring read back: it began at 526 violations and stopped with DRT-1231 on a pin that
# no change touched, twice, on wiring that ended on the pin away from the access points that the router
# computed afresh (runs top-final-route-4 and top-final-route-5). Routing only the changed nets with
# every other net held left corner-spacing violations that its scratch session did not see (runs
# top-final-held-1 and top-final-held-2). Here, before the detailed router's first run, every signal
# net's wires go and the global router routes every net with the top's layer adjustments, as in the
# global route stage (flow/scripts/global_route.tcl), so that the detailed router starts as the base
# top's ECO did, from guides and with no wiring of its own to keep.
# A router stop with DRT-1231 is still recovered: the cell is looked up as the router prints it (the
# shared script strips the escapes of its name and fails), the wires of its nets go, and the router runs
# again, up to three times. The shared script captures the router's log to read the pin; that capture
# is ended here and begun again, since captures can't nest.
# Each run of the router is bounded at sixteen passes: the top's routers that converged took eight from
# scratch (top-route-6's route stage) and five in the ECO (top-route-6), and one that did not stayed at
# 928 violations from its third pass on (top-final-route-5), where the router's own bound of 64 passes
# would take ten hours.
rename detailed_route shared_detailed_route
proc detailed_route {args} {
    global build layer_adjustments
    set block [ord::get_db_block]
    utl::teeStringEnd
    set removed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "Wires of $removed signal nets removed; the global router routes every net"
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_iterations 50 -congestion_report_file $build/reports/6_eco_congestion_full.rpt
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {shared_detailed_route {*}$args -droute_end_iter 16} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$attempt >= 2 || ![regexp {Pin (\S+)/[^/ ]+ does not have access point} $log -> name]} {
            utl::teeStringBegin
            error $message
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            utl::teeStringBegin
            error "router stopped at $name, which is not in the database"
        }
        puts "Router stopped at [$inst getName] (attempt $attempt), the wires of its nets go and it runs again"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    utl::teeStringBegin
}

# 2. The router's count over the whole die decides, as in the base top's ECO (flow/scripts/eco.tcl). The
# comparison of the router's rule check with the base top's markers (commit c42f4c5) is gone: it keyed
# markers by place, and the base top's 206 (sign-off's routing check, which leaves out a bare check's
# false markers at its tiles' edges, passed that top) would lie elsewhere after a route afresh.

# 3. The first stage reads the base top back through DEF, which keeps the supply connections of the
# cells then placed but not the rules that connect new ones: the fillers and hold buffers that the ECO
# placed were on no supply net (sign-off's grid check, run make-signoff-4). The rules are those of
# flow/scripts/wred_top/pdn.tcl, and every cell's supply pins are checked once they are applied.
rename global_connect shared_global_connect
proc global_connect {args} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    shared_global_connect {*}$args
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins on no net after global_connect: [lrange $loose 0 4]"
    }
}

source $::env(FLOW_DIR)/scripts/wred_top/eco.tcl
