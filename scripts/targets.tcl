# Rows of the target table for one level's database at one corner; run by openroad from the root.
# LEVEL, DB and CORNER (slow or fast) name the session, OUT the folder for its netlist, and SPEF the parasitics,
# which are otherwise estimated from placement. START judges a floorplan's utilization against START_LIMIT
# (default 44). Each row is printed as TARGET|name|limit|measured|verdict.
source flow/platform.tcl
set level $::env(LEVEL)
source flow/$level.tcl
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
if {![file isfile $::env(DB)]} {
    error "database $::env(DB) is missing"
}

proc row {name limit measured verdict} {
    puts "TARGET|$name|$limit|$measured|$verdict"
}

# Kit and database
suppress_message STA 1212
suppress_message STA 1140
foreach lib [concat [dict get $cell_libs $corner] $macro_libs [dict get $block_libs $corner]] {
    read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stage [file rootname [file tail $::env(DB)]]

proc microns {box} {
    return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
        [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

if {$corner eq "slow"} {
    # Utilization of cells, taps and macros over the core
    set area 0.0
    set blocks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            lappend blocks $inst
        }
    }
    lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
    set utilization [expr {100.0 * $area / (($core_right - $core_left) * ($core_top - $core_bottom))}]
    lassign [microns [$block getDieArea]] left bottom right top
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    set aspect [expr {max($width, $height) / min($width, $height)}]
    set shape [format "%.2f x %.2f um, %.2f:1" $width $height $aspect]

    if {$level eq "wred_partition"} {
        if {[info exists ::env(START)]} {
            # The final revision starts in the base revision's outline, so it is held to 48% from the start
            set limit [expr {[info exists ::env(START_LIMIT)] ? $::env(START_LIMIT) : 44}]
            row "partition utilization at the floorplan" "$limit%" [format "%.1f%% (%s)" $utilization $stage] \
                [expr {$utilization <= $limit ? "pass" : "fail"}]
            exit 0
        }
        row "partition utilization" "48%" [format "%.1f%% (%s)" $utilization $stage] \
            [expr {$utilization <= 48.0 ? "pass" : "fail"}]
        row "partition aspect ratio" "2:1" $shape [expr {$aspect <= 2.0 ? "pass" : "fail"}]
    } else {
        row "top aspect ratio" "1:1 to 1.3:1" $shape [expr {$aspect >= 1.0 && $aspect <= 1.3 ? "pass" : "fail"}]

        # Channels between the partitions and from the partitions to the die's edges
        set lefts {}
        set bottoms {}
        foreach inst $blocks {
            lassign [microns [$inst getBBox]] block_left block_bottom block_right block_top
            lappend lefts [list $block_left $block_right]
            lappend bottoms [list $block_bottom $block_top]
        }
        set gaps {}
        foreach spans [list [lsort -unique $lefts] [lsort -unique $bottoms]] low [list $left $bottom] high [list $right $top] {
            set spans [lsort -real -index 0 $spans]
            set edge $low
            foreach span $spans {
                lappend gaps [expr {[lindex $span 0] - $edge}]
                set edge [lindex $span 1]
            }
            lappend gaps [expr {$high - $edge}]
        }
        set widest [tcl::mathfunc::max {*}$gaps]
        row "top channel width" "12 um" [format "%.2f um widest of %d, %d partitions" $widest [llength $gaps] [llength $blocks]] \
            [expr {[llength $blocks] == 8 && $widest <= 12.0 + 1e-3 ? "pass" : "fail"}]
    }

    # Threshold flavors, counted by the flow's cell report
    write_verilog $out/$level.v
    set status [catch {exec python3 flow/scripts/cell_report.py --slvt-max 35 $out/$level.v} report]
    set share 0.0
    regexp -line {^SLVT\s+\d+\s+([0-9.]+)%} $report -> share
    if {![regexp -line {^standard cells\s+(\d+)} $report -> cells]} {
        error "cell report unread: $report"
    }
    row "$level SLVT share" "35%" "$share% of $cells cells" [expr {$status == 0 && $share <= 35.0 ? "pass" : "fail"}]
}

# Clock tree at this corner
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set parasitics "SPEF"
} else {
    set parasitics "placement estimate"
}
source $platform_dir/setRC.tcl
set ::env(MODE) func
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "SPEF"} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set skew [sta::worst_clock_skew -$check]
utl::redirectStringBegin
report_clock_latency -digits 1
set latency [utl::redirectStringEnd]
if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $latency -> earliest latest]} {
    error "report_clock_latency unread: $latency"
}
row "$level clock skew, $check at $corner" "none given" [format "%.1f ps (%s)" $skew $parasitics] info
row "$level clock insertion delay at $corner" "none given" "$earliest to $latest ps ($parasitics)" info
