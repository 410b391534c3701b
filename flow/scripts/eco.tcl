# Slew and timing ECO on the routed database, on its extracted parasitics
# Only new and resized cells move, and only nets whose pins changed are routed again. The final stage
# extracts and times the result.
set stage_input 6_0_eco_input
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]

# Parasitics extracted from the routed database, with nets renamed apart from instances
# (flow/scripts/eco_extract.tcl), at each corner. They are read again after the SDC, since a load set after
# the SPEF is timed wrongly until then.
foreach corner $stage_corners {
    read_spef -corner $corner $build/6_0_eco_input.spef
}
set ::clock_tree_built 1
read_constraints func
foreach corner $stage_corners {
    read_spef -corner $corner $build/6_0_eco_input.spef
}

# Misses in capture, and hold in shift mode, where the scan enable is free
proc misses {} {
    set found [dict create \
        setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0}] \
        hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0}] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
    unset_case_analysis [get_ports scan_enable]
    dict set found shift_hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0}]
    set_case_analysis 0 [get_ports scan_enable]
    return $found
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before [misses]
puts "Before the ECO: $before"

# Only what misses is repaired, with no margin, since every new cell disturbs its neighbours' pin access
# and sends the router over the whole level again.
set eco_repairs {slew setup hold shift_hold}
set repairs 0
foreach kind $eco_repairs {
    incr repairs [expr {[dict get $before $kind] > 0}]
}
if {!$repairs} {
    puts "Nothing to repair among \"$eco_repairs\", the routed database stands"
    write_db $build/6_eco.odb
    exit
}

# Cells and pins as routed
set masters {}
set pins {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    return $found
}
foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
}

# Repair
remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
if {[dict get $before slew] || [dict get $before capacitance]} {
    repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
}
set before [misses]
puts "After the slew repair: $before"
if {[dict get $before setup]} {
    repair_timing -setup -setup_margin $route_setup_margin
}
if {[dict get $before hold]} {
    repair_timing -hold -hold_margin 0
}
if {[dict get $before shift_hold]} {
    unset_case_analysis [get_ports scan_enable]
    repair_timing -hold -hold_margin 0
    set_case_analysis 0 [get_ports scan_enable]
}

# Legalize new and resized cells only, each new cell one site clear of its neighbours
set locked {}
set added {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $added]} {
    set new_cells {}
    foreach inst $added {
        lappend new_cells [get_cells [$inst getName]]
    }
    set_placement_padding -instances $new_cells -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO cells: [llength $added] new, $resized resized"

# Wires of every net whose pins changed or moved go, and the router takes those nets again
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net])} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "ECO nets: $changed"
global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt
# A pin that the new cells leave without an access point stops the router (DRT-1231), even on a net that
# no change touched (runs route-2 and top-eco-1). The wires of that pin's cell go too, and the router
# runs once more.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
    if {![regexp {Pin (\S+)/[^/ ]+ does not have access point} $log -> name]} {
        error $message
    }
    puts "Router stopped at $name, its nets are routed again"
    foreach iterm [[$block findInst [string map {\\ {}} $name]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
}
set violations [detailed_route_num_drvs]
check_antennas -report_file $build/reports/6_eco_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/6_eco.odb
if {$violations} {
    error "$violations router violations after the ECO, see $build/reports/6_eco_drc.rpt"
}
