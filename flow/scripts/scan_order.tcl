# Scan chains ordered again by clock leaf, once the tree is built
# Stitched by location only, neighbours in a chain often sat on different leaves or regions, and their
# skew cost a hold buffer on most scan inputs (3,133 of the top's 5,134 after the tree, run top-route-1).
# Each chain keeps its flops, its first and its last flop. Between them the flops go region by region and
# leaf by leaf, in the order in which the chain first reached each, and keep their stitched order within a
# leaf.

# Flop whose scan input a net reaches through buffers alone
proc scan_successor {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return NULL
}

# The first net up the tree whose driver is a region driver, or the root
proc clock_region_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {[string match clock_region_* [$inst getName]]} {
            return $net
        }
        if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm [expr {[[$driver getMTerm] getName] eq "GCLK" ? "CLK" : "A"}]] getNet]
    }
}

# A buffer left without loads goes, and so does each buffer above it that is then left without loads.
# They go through the timer, since repair_design crashed on buffers that the database alone had removed.
proc remove_unloaded {block net} {
    while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        delete_instance [get_cells [$buffer getName]]
        delete_net [get_nets [$net getName]]
        set net $input
    }
}

proc order_scan_chains {block chains} {
    set changed 0
    set crossings_before 0
    set crossings_after 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set partition [$block findInst u_partition_$chain]

        if {$partition ne "NULL"} {
            set start [[$partition findITerm "scan_out\[3\]"] getNet]
        } else {
            set start $port_net
        }

        # The chain as stitched
        set flops {}
        set net $start
        while {1} {
            set flop [scan_successor $net]
            if {$flop eq "NULL"} {
                break
            }
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        if {[llength $flops] < 3} {
            error "scan chain $chain has [llength $flops] flops after its start"
        }
        set first [lindex $flops 0]
        set last [lindex $flops end]
        set middle [lrange $flops 1 end-1]

        # Region by region, leaf by leaf
        set groups {}
        set previous ""
        foreach flop [concat [list $first] $middle [list $last]] {
            set leaf [[$flop findITerm CLK] getNet]
            if {$previous ne "" && $leaf ne $previous} {
                incr crossings_before
            }
            set previous $leaf
        }
        foreach flop $middle {
            set leaf [[$flop findITerm CLK] getNet]
            set region [clock_region_of $leaf]
            dict lappend groups $region $leaf $flop
        }
        set order {}
        dict for {region members} $groups {
            set leaves {}
            foreach {leaf flop} $members {
                dict lappend leaves $leaf $flop
            }
            dict for {leaf leaf_flops} $leaves {
                lappend order {*}$leaf_flops
            }
        }
        set order [concat [list $first] $order [list $last]]

        # Stitched again
        set net $start
        set previous ""
        foreach flop $order {
            set input [$flop findITerm SI]
            set old [$input getNet]
            if {$old ne $net} {
                $input disconnect
                $input connect $net
                incr changed
                remove_unloaded $block $old
            }
            set leaf [[$flop findITerm CLK] getNet]
            if {$previous ne "" && $leaf ne $previous} {
                incr crossings_after
            }
            set previous $leaf
            set net [[$flop findITerm QN] getNet]
        }
        puts "Scan chain $chain: [llength $order] flops of its own"
    }

    # Buffers that placement put on a chain's old links and that drive nothing now
    set unloaded {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
                && [[$output getNet] getSigType] ne "CLOCK"
                && [llength [[$output getNet] getITerms]] == 1 && ![llength [[$output getNet] getBTerms]]} {
            lappend unloaded [[$output getNet] getName]
        }
    }
    set removed [llength $unloaded]
    foreach name $unloaded {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_unloaded $block $net
        }
    }
    puts "Scan inputs moved: $changed, leaf changes along the chains: $crossings_before before, $crossings_after after,\
        $removed unloaded buffers removed"
}
