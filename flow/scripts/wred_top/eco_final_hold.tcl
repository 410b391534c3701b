# Final top's hold pass: the top ECO (flow/scripts/wred_top/eco.tcl, and through it flow/scripts/eco.tcl)
# once more, on the parasitics of the final top as its ECO routed it afresh.
# The ECO stage (flow/scripts/wred_top/eco_final.tcl) repairs hold on the base top's wiring and then
# routes every net from new global routes; on the new wiring 166 endpoints missed hold, the worst by
# 10.4 ps, mostly the port registers of u_edge_4 and u_edge_5 in clock region south_2, and the flavour
# passes left -8.4 ps (run top-final-route-6). Here the shared ECO repairs them on the extracted new
# wiring, and the router then routes every net again from the global routes that the ECO stage left,
# updated for the changed nets, as the base top's ECO routes every net from its global route stage's
# (run top-route-6), so that the wiring stays close to the one that the repair was timed on. Routing
# only the changed nets with the others' wires kept stopped twice with DRT-1231 on scan-enable pins that
# no change touched and stood at 1,133 violations after its second pass (top-final-route-6).
# The shared script reads 6_0_eco_input and writes 6_eco; here the names are those of this stage, so
# that the ECO stage's database stays as it was written.
rename read_db shared_read_db
proc read_db {path} {
    if {[file tail $path] eq "6_0_eco_input.odb"} {
        set path [file join [file dirname $path] 6_4_hold_input.odb]
    }
    shared_read_db $path
}
rename read_spef shared_read_spef
proc read_spef {args} {
    set path [lindex $args end]
    if {[file tail $path] eq "6_0_eco_input.spef"} {
        lset args end [file join [file dirname $path] 6_4_hold_input.spef]
    }
    shared_read_spef {*}$args
}
rename write_db shared_write_db
proc write_db {path} {
    if {[file tail $path] eq "6_eco.odb"} {
        set path [file join [file dirname $path] 6_4_hold.odb]
    }
    shared_write_db $path
}

# No cell of the base top moves (the [frozen] check, which failed make-signoff-5's first judgement of
# the final top on one cell that this pass's setup repair had sized up and the legalizer then moved by
# two sites). Before the shared script's legalization, a cell that the repairs gave a master of
# another width gets its own master back, and every cell that the repairs resized is locked with the
# unchanged ones, so that only the new cells are placed. The shared script's map of the masters as
# routed (masters) names the cells that were there before.
rename detailed_placement shared_detailed_placement
proc detailed_placement {args} {
    global masters
    set db [ord::get_db]
    set block [ord::get_db_block]
    set restored 0
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set original [$db findMaster [dict get $masters $name]]
        if {[[$inst getMaster] getName] eq [$original getName]} {
            continue
        }
        if {[[$inst getMaster] getWidth] != [$original getWidth]} {
            $inst swapMaster $original
            incr restored
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    puts "Resized cells: $restored given their own masters back for their width, [llength $held] held in place"
    shared_detailed_placement {*}$args
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# The router over every net. Every signal wire goes, and the global routes stay, so that the router
# routes from them as in the ECO stage. A router stop with DRT-1231 is recovered as there: the cell is
# looked up as the router prints it, and the router runs again, up to three times. The shared script's
# capture of the router's log is ended here and begun again, since captures can't nest.
rename detailed_route shared_detailed_route
proc detailed_route {args} {
    set block [ord::get_db_block]
    utl::teeStringEnd
    set removed 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
        if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unguided [$net getName]
        }
    }
    puts "Wires of $removed signal nets removed; the router routes every net from its global route"
    if {[llength $unguided]} {
        error "[llength $unguided] nets without a global route: [lrange $unguided 0 4]"
    }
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

# The supplies of the cells that the ECO places, as in flow/scripts/wred_top/eco_final.tcl: the first
# stage's DEF round trip keeps the base top's connections but not the rules.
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
