# The final top's first stage: the base top as it leaves its flavour passes, with the final partition's LEF.
# A database keeps the LEF view that each master was read from, and the final partition's obstructions follow
# its own layout (its outline, pins and pin order are the base partition's, by the [frozen] check). OpenDB
# can't take a master's obstructions away, so the base top goes out as DEF (FINAL_VIEWS_PART=write) and
# comes back (FINAL_VIEWS_PART=read) in a database read from the kit's LEFs and the final partition's:
# placement, wiring and the power grid as they were, every master from the view that the final revision
# hands off, and the cells that the base top's ECO left LOCKED locked again. The stage stops if the database
# read back differs from the base top in its counts of instances, nets, wired nets, special nets and their
# shapes, ports or placement statuses, or in its wires' entries, or if a partition's obstruction is not in
# the final partition's LEF.
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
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

switch $::env(FINAL_VIEWS_PART) {
    write {
        read_db build/wred_top/6_3_trim.odb
        set counts [design_counts [ord::get_db_block]]
        write_def $def
        # DEF has no LOCKED status and gives such cells FIXED: their names go beside the counts
        set locked [lmap inst [[ord::get_db_block] getInsts] {
            expr {[$inst getPlacementStatus] eq "LOCKED" ? [$inst getName] : [continue]}
        }]
        set out [open $counts_file w]
        puts $out [list $counts $locked]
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
        lassign [read -nonewline $in] base_counts locked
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
        write_db $build/6_2_clock_balance.odb
        file delete $def
    }
    default {
        error "FINAL_VIEWS_PART must be write or read"
    }
}
