# Holds a placed level and the flow's settings to the floorplan and scan targets; run by openroad from the root.
# LEVEL names the level, CHECK_STAGE the checkpoint (default 3_2_place), CHECK_SETTINGS another settings file.
set level $::env(LEVEL)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_2_place"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$level.tcl"}]
source flow/platform.tcl
source $settings
read_db build/$level/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {ok item detail} {
    puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {box} {
    set scale $::dbu
    return [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

# Outline and utilization
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$level eq "wred_partition"} {
    judge [expr {$target_utilization <= 0.44}] "starting utilization setting" "$target_utilization, at most 0.44"
    judge [expr {$utilization <= 48.0}] "utilization" [format "%.1f%% at %s, at most 48%%" $utilization $stage]
    judge [expr {$aspect <= 2.0}] "aspect ratio" [format "%.2f x %.2f um, %.2f:1, at most 2:1" $die_width $die_height $aspect]
} else {
    judge [expr {$aspect >= 1.0 && $aspect <= 1.3}] "aspect ratio" [format "%.2f x %.2f um, %.2f:1, 1:1 to 1.3:1" $die_width $die_height $aspect]
}

# Macros inside the core, apart, on the grid and turned only by mirroring
set placed_ok 1
set detail ""
foreach inst $macros {
    lassign [microns [$inst getBBox]] left bottom right top
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set placed_ok 0
        append detail " [$inst getName] not fixed;"
    }
    # Partitions at the top may reach into the die's margin, macros in a partition stay in the core
    set bounds [expr {$level eq "wred_top" ? [list $die_left $die_bottom $die_right $die_top] : [list $core_left $core_bottom $core_right $core_top]}]
    lassign $bounds bound_left bound_bottom bound_right bound_top
    if {$left < $bound_left - 1e-3 || $bottom < $bound_bottom - 1e-3 || $right > $bound_right + 1e-3 || $top > $bound_top + 1e-3} {
        set placed_ok 0
        append detail " [$inst getName] outside its area;"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        lassign [microns [$other getBBox]] other_left other_bottom other_right other_top
        if {min($right, $other_right) - max($left, $other_left) > 1e-3 && min($top, $other_top) - max($bottom, $other_bottom) > 1e-3} {
            set placed_ok 0
            append detail " [$inst getName] overlaps [$other getName];"
        }
    }
}
judge $placed_ok "macros legal" "[llength $macros] macros$detail"

set orientation_ok 1
set detail ""
foreach inst $macros {
    set name [[$inst getMaster] getName]
    set orientation [$inst getOrient]
    lassign [microns [$inst getBBox]] left bottom right top
    if {$level eq "wred_top"} {
        set expected R0
    } elseif {$name eq "fakeregfile_128x64" && ($left - $core_left < 0.1 || $core_right - $right < 0.1)} {
        # Bank columns at the long edges have their left-edge pins facing the core
        set expected [expr {$left - $core_left < 0.1 ? "MY" : "R0"}]
    } else {
        set expected [expr {$orientation in {R0 MY} ? $orientation : "R0 or MY"}]
    }
    if {$orientation ne $expected} {
        set orientation_ok 0
        append detail " [$inst getName] $orientation, not $expected;"
    }
}
judge $orientation_ok "macro orientation" "[llength $macros] macros$detail"

# Keep-outs
# No row may reach into a macro's halo, and once cells are legal, no standard cell may stand there.
set halo [expr {$level eq "wred_partition" ? $macro_halo : $block_halo}]
judge [expr {$halo >= ($level eq "wred_partition" ? 2.0 : 1.0)}] "halo setting" "$halo um"
proc in_halo {box macros halo} {
    lassign $box left bottom right top
    foreach macro $macros {
        lassign [microns [$macro getBBox]] macro_left macro_bottom macro_right macro_top
        if {$left < $macro_right + $halo - 1e-3 && $right > $macro_left - $halo + 1e-3 &&
                $bottom < $macro_top + $halo - 1e-3 && $top > $macro_bottom - $halo + 1e-3} {
            return [$macro getName]
        }
    }
    return ""
}
set intruders 0
set example ""
foreach row [$block getRows] {
    set macro [in_halo [microns [$row getBBox]] $macros $halo]
    if {$macro ne ""} {
        incr intruders
        set example " ([$row getName] by $macro)"
    }
}
set legal [expr {$stage ni {2_1_floorplan 2_2_scan 2_3_pdn 3_1_global_place}}]
if {$legal} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set macro [in_halo [microns [$inst getBBox]] $macros $halo]
        if {$macro ne ""} {
            incr intruders
            set example " ([$inst getName] by $macro)"
        }
    }
}
judge [expr {$intruders == 0}] "keep-outs" "$intruders rows or cells in a halo$example[expr {$legal ? "" : ", cells not judged before legalization"}]"

if {$level eq "wred_top"} {
    set gaps {}
    set lefts [lsort -real -unique [lmap inst $macros {lindex [microns [$inst getBBox]] 0}]]
    set bottoms [lsort -real -unique [lmap inst $macros {lindex [microns [$inst getBBox]] 1}]]
    set width [expr {[[[lindex $macros 0] getMaster] getWidth] / $dbu}]
    set height [expr {[[[lindex $macros 0] getMaster] getHeight] / $dbu}]
    for {set i 1} {$i < [llength $lefts]} {incr i} {
        lappend gaps [expr {[lindex $lefts $i] - [lindex $lefts [expr {$i - 1}]] - $width}]
    }
    for {set i 1} {$i < [llength $bottoms]} {incr i} {
        lappend gaps [expr {[lindex $bottoms $i] - [lindex $bottoms [expr {$i - 1}]] - $height}]
    }
    lappend gaps [expr {[lindex $lefts 0] - $die_left}] [expr {$die_right - [lindex $lefts end] - $width}] \
        [expr {[lindex $bottoms 0] - $die_bottom}]
    set widest [tcl::mathfunc::max {*}$gaps]
    judge [expr {[llength $macros] == 8 && [llength $lefts] == 4 && [llength $bottoms] == 2 && $widest <= 12.0 + 1e-3}] \
        "partition array" [format "%d blocks in %d columns and %d rows, channels up to %.2f um" \
        [llength $macros] [llength $lefts] [llength $bottoms] $widest]
}

# Pin sides and order
proc side_of {bterm} {
    lassign [microns [$bterm getBBox]] left bottom right top
    if {$bottom - $::die_bottom < 0.5} {
        return south
    } elseif {$::die_right - $right < 0.5} {
        return east
    } elseif {$::die_top - $top < 0.5} {
        return north
    } elseif {$left - $::die_left < 0.5} {
        return west
    }
    return inside
}

set misplaced {}
set south {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {$level eq "wred_partition"} {
        set expected [expr {$name eq "clk" ? "west" : "south"}]
    } else {
        set expected [expr {[string match pipe* $name] ? "south" : "west"}]
    }
    set side [side_of $bterm]
    if {$side ne $expected} {
        lappend misplaced "$name on $side"
    }
    if {$side eq "south"} {
        lappend south [list [lindex [microns [$bterm getBBox]] 0] $name]
    }
}
judge [expr {![llength $misplaced]}] "pin sides" "[llength [$block getBTerms]] ports [join [lrange $misplaced 0 4] {, }]"

if {$level eq "wred_partition"} {
    set clock [$block findBTerm clk]
    lassign [microns [$clock getBBox]] left bottom right top
    set offset [expr {abs(($bottom + $top) / 2 - ($die_bottom + $die_top) / 2)}]
    judge [expr {$offset < 1.0}] "clock pin" [format "%.2f um from the middle of the west edge" $offset]
} else {
    # Pipe 0 at the west end, pipe 7 at the east end, each pipe's pins in the pin list's order
    set expected {}
    for {set pipe 0} {$pipe < 8} {incr pipe} {
        lappend expected pipe${pipe}_event_valid
        for {set bit 55} {$bit >= 0} {incr bit -1} {
            lappend expected "pipe${pipe}_event_data\[$bit\]"
        }
        lappend expected pipe${pipe}_event_ready pipe${pipe}_decision_valid
        for {set bit 18} {$bit >= 0} {incr bit -1} {
            lappend expected "pipe${pipe}_decision_data\[$bit\]"
        }
        lappend expected pipe${pipe}_decision_ready
    }
    set found [lmap pin [lsort -real -index 0 $south] {lindex $pin 1}]
    judge [expr {$found eq $expected}] "stream pin order" "[llength $found] south pins, [llength $expected] expected"
}

# Routing layers
set top_routing [expr {$level eq "wred_partition" ? "M6" : "M7"}]
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[regexp {^M([0-9]+)$} $layer -> number] && $number > [string range $top_routing 1 end]} {
                lappend high "[$bterm getName] on $layer"
            }
        }
    }
}
judge [expr {$top_layer eq $top_routing && [lindex $signal_layers 1] eq $top_routing && ![llength $high]}] \
    "routing layers" "top layer $top_layer, signals [join $signal_layers -], pins above $top_routing: [llength $high]"

# Scan
# Chains are followed from each scan_in port through buffers and inverters to the next SI pin, and through
# a hardened block from its scan_in to its scan_out of the same index.
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        incr plain
    } elseif {[string match SDF* $name]} {
        lappend scan_flops $inst
    }
}
judge [expr {!$plain && [llength $scan_flops]}] "scan flops" "[llength $scan_flops] scan flops, $plain plain flops"

proc next_links {net} {
    # SI pins, block scan inputs and scan outputs reached from a net through buffers and inverters
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}

set chains [expr {$level eq "wred_partition" ? $scan_chains : 8}]
set visited [dict create]
set chain_ok 1
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended ""
    while {$net ne "NULL" && $ended eq ""} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            set ended "[llength $links] successors after $length flops"
            break
        }
        set link [lindex $links 0]
        if {[string match *dbBTerm* $link]} {
            set ended [$link getName]
            break
        }
        set inst [$link getInst]
        if {[[$inst getMaster] isBlock]} {
            regexp {\[([0-9]+)\]} [[$link getMTerm] getName] -> index
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            dict incr visited "block:[$inst getName]:$index"
        } else {
            set net [[$inst findITerm QN] getNet]
            dict incr visited [$inst getName]
            incr length
        }
    }
    lappend lengths $length
    if {$ended ne "scan_out\[$chain\]"} {
        set chain_ok 0
        puts "chain $chain ends at $ended"
    }
}
set repeated [dict size [dict filter $visited script {key count} {expr {$count > 1}}]]
set covered [llength [lsearch -all -inline -not [dict keys $visited] block:*]]
judge [expr {$chain_ok && $covered == [llength $scan_flops] && !$repeated}] "scan chains" \
    "$chains chains of [join $lengths {, }] flops, $covered of [llength $scan_flops] flops covered"

# Threshold flavors
set slvt 0
set standard 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr standard
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max(1, $standard)}]
judge [expr {$share <= 35.0}] "SLVT share" [format "%.1f%% of %d cells, at most 35%%" $share $standard]

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "all checks passed"
