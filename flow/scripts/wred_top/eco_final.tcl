# Final top ECO: the top ECO (flow/scripts/wred_top/eco.tcl, and through it flow/scripts/eco.tcl) with
# three changes that only the final top needs. The base top keeps the shared scripts as they were
# signed off, since a change to them would rebuild both signed-off base levels.
source $::env(FLOW_DIR)/scripts/wred_top/route_check.tcl

# 1. Recovery from DRT-1231. The router can stop on a pin without an access point, on a cell that no
# change touched (top-final-route-4: the SE pin of a register in u_edge_0). The shared script's
# recovery looks the cell up with the escapes of its name stripped, which the database keeps, and
# fails. Here the cell is looked up as the router prints it, the wires of its nets go, and the router
# runs again, up to three times. The shared script captures the router's log to read the pin; that
# capture is ended here and begun again, since captures can't nest.
# The router runs over the whole die: routing only the changed nets with every other net held
# (flow/scripts/eco_route.tcl) left 24 corner-spacing violations against held wiring that its
# scratch session did not report, and routing those nets again gave the same 38 markers (runs
# top-final-held-1 and top-final-held-2).
# Each run of the router is bounded at ten passes: the top's ECO routers that converged took four
# (top-route-6, top-final-route-1), and the one after the recovery in top-final-route-5 stayed at 928
# violations from its third pass on, where the router's own bound of 64 passes would take ten hours.
rename detailed_route shared_detailed_route
proc detailed_route {args} {
    set block [ord::get_db_block]
    utl::teeStringEnd
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {shared_detailed_route {*}$args -droute_end_iter 10} message]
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
    route_check_against_base
}

# 2. The router's rule check over the whole die against the base top's, which sign-off passes. The base
# top has markers of its own (206, of rules and exceptions that sign-off's reading of the layout does
# not count), so only markers that it lacks stop the stage.
proc route_check_against_base {} {
    global build
    file mkdir $build/eco_route
    set base_report $build/eco_route/base_route_check.rpt
    exec env ROUTE_CHECK_DB=build/wred_top/6_3_trim.odb ROUTE_CHECK_REPORT=$base_report \
        openroad -no_init -no_splash -threads $::env(THREADS) -exit \
        $::env(FLOW_DIR)/scripts/wred_top/route_check.tcl >$build/eco_route/base_route_check.log 2>@1
    set base {}
    foreach marker [route_check_markers $base_report] {
        dict set base $marker 1
    }
    set report $build/eco_route/route_check.rpt
    route_check_report $report eco_route_check
    set new {}
    foreach marker [route_check_markers $report] {
        if {![dict exists $base $marker]} {
            lappend new $marker
        }
    }
    puts "Route check: [llength $new] markers that the base top's [dict size $base] do not include"
    if {[llength $new]} {
        foreach marker [lrange $new 0 19] {
            puts "  $marker"
        }
        error "route check: [llength $new] new markers, see $report"
    }
}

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
