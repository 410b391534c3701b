# Top ECO of the scan enable's hold in shift mode, after the shared ECO and before the flavour passes
# In shift mode scan_enable is data against scan_clk, with a minimum input delay of zero from the mean clock
# arrival. Its port buffer and one repeater reach the SE pins of the top's scan flops in about 90 ps, and a
# flop whose clock comes 71 ps after the mean (clock region middle_0) missed hold by 2.7 ps at SS at
# sign-off (run make-signoff-6). The shared ECO repairs shift-mode hold on the capture constraints with the
# enable left free, which time it against core_clk's tree from another reference register, and the flavour
# passes hold the SE pins at 1. Here the shift-mode constraints are read, and while the enable's worst hold
# at any loaded corner is below the margin, one more delay buffer goes between the port and the first cell
# that it drives, so that every path from the enable gains the same delay; its setup in shift mode has
# several nanoseconds to spare. Only the new cells are placed, only the nets whose pins changed lose their
# wires, and the router then runs as after the shared ECO. The flavour passes that follow change no wire.
# The final top starts from the base top after those passes, so it holds the same buffers at the same sites,
# and its own run of this stage adds any that its wiring needs.
set stage_input 6_5_scan_enable_input
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]

foreach corner $stage_corners {
    read_spef -corner $corner $build/$stage_input.spef
}
set ::clock_tree_built 1
read_constraints shift
foreach corner $stage_corners {
    read_spef -corner $corner $build/$stage_input.spef
}

# The flow's port budgets count from another register than sign-off's by up to about 3 ps (doc/plan.rst,
# Clocks and modes); the margin keeps that and the wiring's change besides.
set margin_ps 10.0
set delay_cell BUFx2_ASAP7_75t_R
set most_buffers 4

# Worst hold and setup slack in ps, over the loaded corners, of the paths from the scan enable: those
# through the one pin that the port drives. A search from the port itself (-from) took over 20 minutes
# at the top.
proc enable_pin {} {
    set loads [[[[ord::get_db_block] findBTerm scan_enable] getNet] getITerms]
    if {[llength $loads] != 1} {
        error "scan_enable drives [llength $loads] pins, not one port buffer"
    }
    set iterm [lindex $loads 0]
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc enable_slack {kind} {
    set slack [get_property [enable_pin] slack_$kind]
    if {![string is double -strict $slack]} {
        error "no $kind slack through the scan enable's first pin"
    }
    return $slack
}
proc report_enable {when} {
    puts [format "%s: scan_enable hold %+.1f ps, setup %+.1f ps in shift mode, through %s" $when \
        [enable_slack min] [enable_slack max] [get_full_name [enable_pin]]]
}
proc enable_short {} {
    expr {[enable_slack min] < $::margin_ps}
}

report_enable "Before"
if {![enable_short]} {
    puts "The scan enable meets hold by the margin of $margin_ps ps, the database stands"
    write_db $build/6_5_scan_enable.odb
    exit
}

# Cells and pins as routed
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] 1
}
proc net_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    return $found
}
set pins {}
foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
}

remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

# Delay buffers on the port's net, each beside the cell that the port drives
set port_net [[$block findBTerm scan_enable] getNet]
lassign [[[lindex [$port_net getITerms] 0] getInst] getLocation] x y
set dbu [$block getDbUnitsPerMicron]
set added 0
while {[enable_short]} {
    if {$added == $most_buffers} {
        report_enable "After $added buffers"
        error "the scan enable still misses its hold margin after $added delay buffers"
    }
    insert_buffer -buffer_cell $delay_cell -net [$port_net getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_enable_delay_$added -net_name scan_enable_delay_$added
    incr added
    report_enable "After $added buffers, unplaced"
}

# Legalize the new cells only, each one site clear of its neighbours
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        lappend new_cells [get_cells [$inst getName]]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "Scan enable ECO: [llength $new_cells] delay buffers"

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
puts "Scan enable ECO nets: $changed"
global_route -end_incremental -congestion_report_file $build/reports/6_5_scan_enable_congestion.rpt
estimate_parasitics -global_routing
report_enable "After placement, on global routes"
# A pin that the new cells leave without an access point stops the router (DRT-1231), even on a net that
# no change touched (as in flow/scripts/eco.tcl): the wires of that pin's cell go too, and the router
# runs once more.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build/reports/6_5_scan_enable_drc.rpt -verbose 1} message]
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
    detailed_route -output_drc $build/reports/6_5_scan_enable_drc.rpt -verbose 1
}
set violations [detailed_route_num_drvs]
check_antennas -report_file $build/reports/6_5_scan_enable_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/6_5_scan_enable.odb
if {$violations} {
    error "$violations router violations after the scan enable ECO, see $build/reports/6_5_scan_enable_drc.rpt"
}
