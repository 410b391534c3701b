# The final top's first stage: the base top as it leaves its flavour passes, with the final partition's LEF.
# A database keeps the LEF view that each master was read from, and the final partition's obstructions follow
# its own layout (its outline, pins and pin order are the base partition's, by the [frozen] check). OpenDB
# can't take a master's obstructions away, so the base top goes out as DEF (FINAL_VIEWS_PART=write) and
# comes back (FINAL_VIEWS_PART=read) in a database read from the kit's LEFs and the final partition's:
# placement, wiring and the power grid as they were, every master from the view that the final revision
# hands off, and the cells that the base top's ECO left LOCKED locked again. The stage stops if the database
# read back differs from the base top in its counts of instances, nets, wired nets, special nets and their
# shapes, ports or placement statuses, or in its wires' entries, or if a partition's obstruction is not in
# the final partition's LEF. Top nets near an obstruction that grew are then routed again.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/scripts/eco_route.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set def $build/6_2_base_top.def
set counts_file $build/6_2_base_top.counts

proc design_counts {block} {
    set counts [dict create insts 0 nets 0 wired 0 wire_entries 0 special 0 special_shapes 0 \
        ports [llength [$block getBTerms]]]
    foreach inst [$block getInsts] {
        dict incr counts insts
        dict incr counts "status [$inst getPlacementStatus]"
    }
    foreach net [$block getNets] {
        dict incr counts nets
        if {[$net isSpecial]} {
            dict incr counts special
            foreach swire [$net getSWires] {
                dict incr counts special_shapes [llength [$swire getWires]]
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict incr counts wired
            dict incr counts wire_entries [$wire count]
        }
    }
    return [lsort -stride 2 -index 0 $counts]
}

# Whether a DEF net's paths (flow/scripts/eco_route.tcl, def_paths) have a wire, via or patch in a band of its
# layer: a segment between two points, a via at its point on the layers on either side, a patch at its place
proc net_in_bands {paths bands} {
    set layers [dict keys $bands]
    foreach path $paths {
        lassign $path layer rule items
        set last {}
        foreach item $items {
            lassign $item kind a b c d
            set box {}
            set on [list $layer]
            switch $kind {
                P {
                    set box [expr {$last eq "" ? [list $a $b $a $b] :
                        [list [expr {min($a, [lindex $last 0])}] [expr {min($b, [lindex $last 1])}] \
                            [expr {max($a, [lindex $last 0])}] [expr {max($b, [lindex $last 1])}]]}]
                    set last [list $a $b]
                }
                V {
                    set box [concat $last $last]
                    set on $layers
                }
                R {
                    lassign $last x y
                    set box [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
                }
            }
            if {![llength $box]} {
                continue
            }
            lassign $box x1 y1 x2 y2
            foreach name $on {
                if {![dict exists $bands $name]} {
                    continue
                }
                foreach band [dict get $bands $name] {
                    lassign $band p q r t
                    if {$x1 <= $r && $x2 >= $p && $y1 <= $t && $y2 >= $q} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

switch $::env(FINAL_VIEWS_PART) {
    write {
        read_db build/wred_top/6_3_trim.odb
        set counts [design_counts [ord::get_db_block]]
        write_def $def
        # DEF has no LOCKED status and gives such cells FIXED: their names go beside the counts
        set locked [lmap inst [[ord::get_db_block] getInsts] {
            expr {[$inst getPlacementStatus] eq "LOCKED" ? [$inst getName] : [continue]}
        }]
        # The base partition's obstructions, by layer
        set base_obstructions {}
        foreach box [[[ord::get_db] findMaster [lindex $hardened_blocks 0]] getObstructions] {
            dict set base_obstructions [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set out [open $counts_file w]
        puts $out [list $counts $locked $base_obstructions]
        close $out
        puts "Base top: $counts"
    }
    read {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
            read_lef $lef
        }
        read_def $def
        set block [ord::get_db_block]
        set in [open $counts_file]
        lassign [read -nonewline $in] base_counts locked base_obstructions
        close $in
        foreach name $locked {
            [$block findInst $name] setPlacementStatus LOCKED
        }
        set counts [design_counts $block]
        puts "Read back: $counts"
        if {$counts ne $base_counts} {
            error "the final top's database differs from the base top: $counts against $base_counts"
        }
        # Every partition now takes the final partition's master, whose obstructions are those of its LEF
        set lef_text [read [set in [open [lindex $block_lefs 0]]]]
        close $in
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getName] ni $hardened_blocks} {
                continue
            }
            set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
            foreach box [$master getObstructions] {
                set rect [format "RECT  %g %g %g %g ;" [expr {double([$box xMin]) / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                    [expr {double([$box yMax]) / $dbu}]]
                if {[string first $rect $lef_text] < 0} {
                    error "[$inst getName]: obstruction [[$box getTechLayer] getName] $rect is not in [lindex $block_lefs 0]"
                }
            }
        }
        # Top wires that the final partition's obstructions now reach. Where an obstruction's edge lies
        # further out than the base partition's, every net with a wire, via or patch on that layer in the
        # band from the old edge to the new one, widened by the halo below, is routed again with every
        # other net held (flow/scripts/eco_route.tcl). The halo covers the layers' spacing and end-of-line
        # rules.
        set halo [expr {round(0.3 * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
        set bands {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getName] ni $hardened_blocks} {
                continue
            }
            if {[$inst getOrient] ne "R0"} {
                error "[$inst getName]: orientation [$inst getOrient]; only R0 partitions are handled"
            }
            set x0 [[$inst getBBox] xMin]
            set y0 [[$inst getBBox] yMin]
            foreach box [$master getObstructions] {
                set layer [[$box getTechLayer] getName]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                if {![dict exists $base_obstructions $layer]} {
                    dict lappend bands $layer [list [expr {$x0 + $x1 - $halo}] [expr {$y0 + $y1 - $halo}] \
                        [expr {$x0 + $x2 + $halo}] [expr {$y0 + $y2 + $halo}]]
                    continue
                }
                lassign [dict get $base_obstructions $layer] u1 v1 u2 v2
                set outer [list [expr {$x0 + $x1 - $halo}] [expr {$y0 + $y1 - $halo}] \
                    [expr {$x0 + $x2 + $halo}] [expr {$y0 + $y2 + $halo}]]
                lassign $outer a b c d
                if {$x1 < $u1} {
                    dict lappend bands $layer [list $a $b [expr {$x0 + $u1 + $halo}] $d]
                }
                if {$y1 < $v1} {
                    dict lappend bands $layer [list $a $b $c [expr {$y0 + $v1 + $halo}]]
                }
                if {$x2 > $u2} {
                    dict lappend bands $layer [list [expr {$x0 + $u2 - $halo}] $b $c $d]
                }
                if {$y2 > $v2} {
                    dict lappend bands $layer [list $a [expr {$y0 + $v2 - $halo}] $c $d]
                }
            }
        }
        set reroute {}
        if {[dict size $bands]} {
            dict for {name entry} [def_net_entries $def] {
                if {[net_in_bands [def_paths $entry] $bands]} {
                    set net [$block findNet $name]
                    if {$net eq "NULL"} {
                        set net [$block findNet [string map {\\ {}} $name]]
                    }
                    if {$net eq "NULL"} {
                        error "no net $name in the database read back"
                    }
                    lappend reroute [$net getName]
                }
            }
        }
        puts "Top nets in the bands where the final partition's obstructions grew: [llength $reroute]"
        if {[llength $reroute]} {
            set rerouted [eco_route $reroute 2]
            puts "Routed again: [llength $rerouted] nets"
        }
        write_db $build/6_2_clock_balance.odb
        file delete $def
    }
    default {
        error "FINAL_VIEWS_PART must be write or read"
    }
}
