# Clock tree, clock gates balanced against the free branches, SRAM clocks on its leaves, and scan chains
# ordered by leaf
set stage_input 3_2_place
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]
read_constraints func
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Macro and block clock pins off the tree
# The tree builder would put SRAMs and hardened blocks on a macro tree of their own, clocked well before
# the flops. SRAM clock pins are hung on the register tree's leaves once it is built, and a level with
# hardened blocks feeds their clock pins from a trunk of its own.
set flop_clocks {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        dict set flop_clocks [$net getName] $net
    }
}
set sram_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters && $master ni $hardened_blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $flop_clocks [$net getName]]} {
            continue
        }
        if {$master in $macro_masters} {
            lappend sram_clocks [list $inst [[$iterm getMTerm] getName]]
        } else {
            lappend block_clocks [list $inst [[$iterm getMTerm] getName] $net]
        }
        $iterm disconnect
    }
}
puts "Clock pins taken off the tree: [llength $sram_clocks] of SRAMs, [llength $block_clocks] of blocks"

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock arrivals of the flops below a net, through buffers, and through clock gates if asked
proc flop_arrivals {net {through_gates 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend found [arrival $iterm]
        } elseif {[regexp {^(BUF|INV)} $master] || ($through_gates && [string match ICG* $master])} {
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            set next [[[$iterm getInst] findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[flop_arrivals $next $through_gates]
            }
        }
    }
    return $found
}

# Root of the register tree, above its buffers and clock gates
proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|ICG)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm [expr {[[$driver getMTerm] getName] eq "GCLK" ? "CLK" : "A"}]] getNet]
    }
}

# The net one buffer up the tree, if a buffer drives that one too
proc upper_net {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $upper]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return $upper
}

proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock gates fed from a net through buffers
proc gates_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            lappend found [$iterm getInst]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[gates_below $next]
            }
        }
    }
    return $found
}

proc gate_excesses {root_net} {
    set free [mean [flop_arrivals $root_net]]
    set found {}
    foreach gate [gates_below $root_net] {
        dict set found $gate [expr {[mean [flop_arrivals [[$gate findITerm GCLK] getNet]]] - $free}]
    }
    return $found
}

# Clock gates against the free branches
# The builder gives each gated net a tree of its own below the gate, which clocks the gated flops about
# 100 ps after the free ones. Each late gate first moves up the tree by as many levels as the arrivals
# there say it needs, all in one pass. Gates that then come early get delay buffers at their clock pin,
# one a round, until every gated group is no more than 15 ps ahead of the free flops' mean at SS.
proc balance_gates {block root_net feed_master feed_reach_um} {
    set excesses [gate_excesses $root_net]
    puts "Clock gates before: [lmap value [dict values $excesses] {format %.0f $value}] ps"
    set moves {}
    dict for {gate excess} $excesses {
        set net [[$gate findITerm CLK] getNet]
        set start [arrival [driver_of $net]]
        set target $net
        while {$excess - ($start - [arrival [driver_of $target]]) > 15 && [upper_net $target] ne "NULL"} {
            set target [upper_net $target]
        }
        if {$target ne $net} {
            lappend moves $gate $target
        }
    }

    # Moved gates hang on a feed buffer of their own, one for each group of neighbours, driven from a
    # level above the target. Wired straight to an upper net, nineteen gates loaded one half of the
    # tree's second level with 72 fF, which slowed every flop below it by up to 70 ps.
    set feed_reach [expr {$feed_reach_um * [$block getDbUnitsPerMicron]}]
    set groups {}
    foreach {gate target} $moves {
        lassign [center_of [$gate getBBox]] x y
        set placed 0
        set index 0
        foreach group $groups {
            lassign $group group_target group_x group_y members
            if {$group_target eq $target && abs($group_x - $x) + abs($group_y - $y) < $feed_reach} {
                lset groups $index 3 [concat $members [list $gate]]
                set placed 1
                break
            }
            incr index
        }
        if {!$placed} {
            lappend groups [list $target $x $y [list $gate]]
        }
    }
    set feeds 0
    foreach group $groups {
        lassign $group target - - members
        set source [upper_net $target]
        if {$source eq "NULL"} {
            set feed_net $target
        } else {
            set xs [lmap gate $members {lindex [center_of [$gate getBBox]] 0}]
            set ys [lmap gate $members {lindex [center_of [$gate getBBox]] 1}]
            set name clock_gate_feed_$::clock_gate_feeds
            set feed [odb::dbInst_create $block [[ord::get_db] findMaster $feed_master] $name]
            $feed setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
            $feed setPlacementStatus PLACED
            [$feed findITerm A] connect $source
            set feed_net [odb::dbNet_create $block $name]
            $feed_net setSigType CLOCK
            [$feed findITerm Y] connect $feed_net
            incr ::clock_gate_feeds
            incr feeds
        }
        foreach gate $members {
            set clock [$gate findITerm CLK]
            $clock disconnect
            $clock connect $feed_net
        }
    }
    puts "Clock gates moved up: [expr {[llength $moves] / 2}], behind $feeds feed buffers"
    estimate_parasitics -placement

    for {set round 0} {$round < 12} {incr round} {
        set excesses [gate_excesses $root_net]
        puts "Clock gates, round $round: [lmap value [dict values $excesses] {format %.0f $value}] ps"
        set early {}
        dict for {gate excess} $excesses {
            if {$excess < -15} {
                lappend early $gate
            }
        }
        if {![llength $early]} {
            break
        }
        foreach gate $early {
            set name clock_gate_pad_$::clock_gate_pads
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [$gate getName]/CLK] \
                -buffer_name $name -net_name $name
            incr ::clock_gate_pads
        }
        estimate_parasitics -placement
    }
}
set ::clock_gate_feeds 0
set ::clock_gate_pads 0
set_routing_layers -clock [join $clock_layers -]

# Register tree
# A level with hardened blocks builds its trunk and a tree for each region of its registers in a script of
# its own. Elsewhere the builder's insertion delay handling is off, since it would give the clock gates a
# tree of their own, apart from the flops they feed.
if {[llength $block_clocks]} {
    source $::env(FLOW_DIR)/scripts/$::env(LEVEL)/clock_tree.tcl
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
        -no_insertion_delay -repair_clock_nets
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set root_net [tree_root [[$inst findITerm CLK] getNet]]
            break
        }
    }
    balance_gates $block $root_net [lindex $clock_buffers end] $clock_gate_feed_reach
}

# SRAM clock buffers
# An SRAM's two clock pins load a leaf as much as forty flops, and its inputs need 50 ps of hold. Each SRAM
# gets a clock buffer of its own beside its pins, driven from two levels above the nearest free leaf, so
# it is clocked about one buffer ahead of the flops, which its hold checks and read paths both gain from.

set leaves {}
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend pending $next
            }
        } elseif {[string match SDFH* $master]} {
            set clocks_flops 1
        }
    }
    if {$clocks_flops} {
        lappend leaves [list $net {*}[center_of [[[driver_of $net] getInst] getBBox]]]
    }
}

set srams {}
foreach sram $sram_clocks {
    dict lappend srams [lindex $sram 0] [lindex $sram 1]
}
set index 0
dict for {inst pin_names} $srams {
    lassign [center_of [[$inst findITerm [lindex $pin_names 0]] getBBox]] x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set source $best
    foreach level {1 2} {
        if {[upper_net $source] ne "NULL"} {
            set source [upper_net $source]
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 1]] clock_sram_$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set net [odb::dbNet_create $block clock_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $net
    }
    incr index
}
detailed_placement
estimate_parasitics -placement
set free [mean [flop_arrivals $root_net]]
dict for {inst pin_names} $srams {
    puts [format "%s clocked at %.1f ps, free flops at %.1f ps" [$inst getName] \
        [arrival [$inst findITerm [lindex $pin_names 0]]] $free]
}

# Scan chains by clock leaf
source $::env(FLOW_DIR)/scripts/scan_order.tcl
order_scan_chains $block $scan_chains

# The timer's graph does not follow the new scan connections, and repair_design crashed on them (signal
# 11 in findFlatDbNet), so repair runs in a session of its own on the written database.
write_db $build/4_1_tree.odb
