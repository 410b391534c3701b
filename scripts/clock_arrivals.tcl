# Clock arrivals of the routed top on its extracted parasitics, at the corner in CORNER
# Each partition's registers are clocked the Liberty view's clock tree latency after its clk pin.
set stage_input 7_final
set stage_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
read_spef $build/7_final.spef

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc summary {values} {
    set values [lsort -real $values]
    set count [llength $values]
    format "%5d registers, min %.1f, mean %.1f, max %.1f ps" $count [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values end]
}

# Partitions
set handle [open [dict get $block_libs $::env(CORNER)]]
set text [read $handle]
close $handle
set latency 0
foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\u007b\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
            $text -> value]} {
        error "the partition's view has no ${kind}_clock_tree_path"
    }
    set latency [expr {$latency + $value / 2}]
}
puts [format "Corner %s, partition clock tree latency %.1f ps" $::env(CORNER) $latency]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wred_partition"} {
        continue
    }
    set pin [arrival [$inst getName]/clk]
    lappend partitions [expr {$pin + $latency}]
    puts [format "%-16s clk pin %.1f ps, registers %.1f ps" [$inst getName] $pin [expr {$pin + $latency}]]
}

# Top registers by the region driver above them
set regions {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set region other
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[string match clock_region_* [$driver getName]]} {
            set region [$driver getName]
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    dict lappend regions $region [arrival [$inst getName]/CLK]
}
foreach region [lsort [dict keys $regions]] {
    puts [format "%-22s %s" $region [summary [dict get $regions $region]]]
}
set all [concat {*}[dict values $regions]]
puts [format "%-22s %s" "top, all" [summary $all]]
puts [format "%-22s %s" "partitions" [summary $partitions]]
