# Scan chains stitched by location, sourced after global placement
# Each chain's first flop is the one nearest its scan input and its last the one nearest its scan output, so
# the scan ports' paths stay short in func mode too. The other flops are split into bands from west to east,
# and each chain climbs the west half of its band row by row and comes back down the east half.
# SDFH has only QN, so every chain inverts at each flop; the shift patterns allow for it.
# At the top, chain c first runs through partition c's four chains, which the RTL links to the scan input
# port, and then takes the top's flops, from the one nearest the partition's last scan output.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe_height 5.4

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
    }
}

proc center_of {box dbu} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc take_nearest {flops_name point} {
    upvar $flops_name flops
    lassign $point x y
    set best -1
    set best_distance 1e9
    set index 0
    foreach flop $flops {
        set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    return $flop
}

set firsts {}
set lasts {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$::env(LEVEL) eq "wred_top"} {
        set start [[[$block findInst u_partition_$chain] findITerm "scan_out\[3\]"] getBBox]
    } else {
        set start [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    }
    lappend firsts [take_nearest flops [center_of $start $dbu]]
    lappend lasts [take_nearest flops [center_of [[$block findBTerm "scan_out\[$chain\]"] getBBox] $dbu]]
}

set flops [lsort -real -index 0 $flops]
set total [llength $flops]

proc serpentine {flops stripe_height upward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 1] / $stripe_height)}] $flop
    }
    set order {}
    set forward 1
    foreach row [lsort -integer -increasing [dict keys $rows]] {
        set direction [expr {$forward ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -real $direction -index 0 [dict get $rows $row]]
        set forward [expr {!$forward}]
    }
    if {!$upward} {
        set order [lreverse $order]
    }
    return $order
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set order [concat \
        [list [lindex $firsts $chain]] \
        [serpentine [lrange $band 0 [expr {$middle - 1}]] $stripe_height 1] \
        [serpentine [lrange $band $middle end] $stripe_height 0] \
        [list [lindex $lasts $chain]]]

    # Scan input through the chain
    if {$::env(LEVEL) eq "wred_top"} {
        set previous [[[$block findInst u_partition_$chain] findITerm "scan_out\[3\]"] getNet]
    } else {
        set previous [port_net $block "scan_in\[$chain\]"]
    }
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Scan output takes the last flop's QN, and its tie cell goes
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]

    # Where the port already has its output buffer, the chain drives the buffer's input and the
    # tie cell behind it goes, so the port keeps one driver and its buffer.
    set buffer "NULL"
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
    }
    if {$buffer ne "NULL"} {
        set input [$buffer findITerm A]
        set tied [$input getNet]
        $input disconnect

        # Synthesis shares one tie cell among all constant inputs, so it goes only when the
        # buffer was its last load.
        set loads [$tied getITerms]
        if {[llength $loads] == 1} {
            set tie [[lindex $loads 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
        $input connect $previous
        puts "Scan chain $chain: [llength $order] flops"
        continue
    }
    $output disconnect

    # The old net keeps the port's name, which a netlist would read as the port itself
    if {$old ne "NULL"} {
        $old rename "scan_chain_${chain}_link"
    }
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $output connect $previous
    puts "Scan chain $chain: [llength $order] flops"
}
