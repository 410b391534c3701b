# Top clock ECO: port registers balanced by buffer flavour, then setup and hold mended the same way
# The regions were balanced at SS on placement estimates, and once extracted their port registers spread
# from 557 to 654 ps at SS (run top-signoff-2). A clock buffer's flavour changes its delay with no change
# to its footprint or pins, so the routes stand. Each move takes one buffer a flavour slower or faster,
# on the path of the port register farthest from the mean, and stays only if the spread shrinks.
# It runs twice: after routing (stage 6_2, ahead of the shared ECO's hold buffers and reroute) and on the
# shared ECO's routed result (stage 6_3), since that reroute moves every wire again.
# Each pass is a session of its own (ECO_PASS): balance, then setup and hold once more. The parasitics are
# those of ECO_SPEF throughout, since no wire changes.
set eco_pass $::env(ECO_PASS)
set stage_input $::env(ECO_INPUT)
set stage_corners {slow typical fast}
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
set spef $build/$::env(ECO_SPEF).spef
foreach corner $stage_corners {
    read_spef -corner $corner $spef
}
read_constraints func
foreach corner $stage_corners {
    read_spef -corner $corner $spef
}
# Registers fed by partition outputs keep the views' hold difference (flow/scripts/wred_top/view_hold.tcl)
source $::env(FLOW_DIR)/scripts/wred_top/view_hold.tcl
view_hold_margin

proc input_of {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Port registers: those that an input reaches, or that reach an output, through logic alone
# The clock, test mode and scan enable are held by the SDC and time no data path.
proc is_register {inst} {
    expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}

proc cone {nets direction} {
    set seen {}
    set found {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                if {[is_register $inst]} {
                    if {![[$inst getMaster] isBlock]} {
                        dict set found [$inst getName] 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    dict keys $found
}

set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk scan_clk test_mode scan_enable} || [$bterm getNet] eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend input_nets [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend output_nets [$bterm getNet]
    }
}
set registers {}
foreach name [concat [cone $input_nets forward] [cone $output_nets backward]] {
    dict set registers $name 1
}

# Each register's clock path, leaf first, up to the trunk's taps, which the partitions share
proc clock_path {inst} {
    set path {}
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        return $path
    }
    set net [$clock getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [string match clock_trunk_* [$driver getName]]} {
            break
        }
        set input [input_of $driver]
        if {$input eq "NULL"} {
            break
        }
        if {[string match BUF* [[$driver getMaster] getName]]} {
            lappend path $driver
        }
        set net [$input getNet]
    }
    return $path
}

set paths {}
foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    if {[$inst findITerm CLK] eq "NULL"} {
        dict unset registers $name
        continue
    }
    dict set paths $name [clock_path $inst]
}
puts "Port registers: [dict size $registers]"

# Clock latencies as sign-off reads them, at every corner
# Each register's latency is midway between its early and late arrival, and the port registers are held
# against the mean over all of the level's registers; the SDC's helper (clock_arrival, from the port budgets)
# measures both. Moving the mean of the port registers alone left one 52.9 ps from sign-off's mean at SS,
# though 34.8 ps from theirs (run top-signoff-4). The mean is measured again after each move that stays.
set clock_vertices {}
foreach name [dict keys $registers] {
    dict set clock_vertices $name [lindex [[get_pins $name/CLK] vertices] 0]
}

proc latencies {} {
    sta::worst_slack_cmd max
    set values {}
    dict for {name vertex} $::clock_vertices {
        dict set values $name [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk]
    }
    return $values
}

proc measure_mean {} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set ::means $means
}

# The farthest port register's deviation in ps at any corner, its name and corner, and the sum of squares
proc spread {values} {
    set worst 0
    set worst_name {}
    set worst_corner {}
    set squares 0
    dict for {name corners} $values {
        dict for {corner time} $corners {
            set deviation [expr {($time - [dict get $::means $corner]) * 1e12}]
            set squares [expr {$squares + $deviation * $deviation}]
            if {abs($deviation) > abs($worst)} {
                set worst $deviation
                set worst_name $name
                set worst_corner $corner
            }
        }
    }
    list $worst $worst_name $worst_corner $squares
}

# Flavours from fastest to slowest
set flavours {SL L R}
proc flavour_of {master} {
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
    return $flavour
}

proc swap {inst flavour} {
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$flavour target
    if {[[ord::get_db] findMaster $target] eq "NULL"} {
        return 0
    }
    replace_cell [$inst getName] $target
    return 1
}

proc report_spread {label} {
    measure_mean
    lassign [spread [latencies]] worst name corner
    set means [join [lmap {name_of mean} $::means {format "%s %.1f" $name_of [expr {$mean * 1e12}]}] ", "]
    puts [format "%s: mean clock latency %s ps; farthest port register %+.1f ps at %s (%s)" $label $means $worst \
        $corner $name]
}

proc worst_slack {kind} {
    sta::time_sta_ui [sta::worst_slack_cmd $kind]
}

# Sign-off's bar is 50 ps at every corner, and it reads the spread as this script does. The balance aims at
# 35 ps, and a hold move may take the spread up to 46 ps.
set target_ps 35
set spread_limit_ps 46
report_spread "Before"
set setup_before [worst_slack max]
set hold_before [worst_slack min]

# Margins
# The port budgets' reference register differs between the flow's sessions and sign-off's; each margin
# takes the difference on (flow/scripts/wred_top/port_reference.tcl).
source $::env(FLOW_DIR)/scripts/wred_top/port_reference.tcl
# Setup keeps 3 ps besides, since a pass's +0.5 ps once read -0.3 ps at sign-off (run top-signoff-3), and
# hold 3 ps besides the largest offset at any corner: with the offset at FF alone, shift mode's hold missed
# by 1.5 ps at SS on input paths that a region's slowest buffers clock late (run top-signoff-5).
# The offsets move with the clock moves, so both margins are measured again before each hold round.
proc update_hold_margin {} {
    set offsets [reference_offsets]
    set ::setup_margin_ps [expr {3 + abs([dict get $offsets slow])}]
    set ::hold_margin_ps [expr {3 + [hold_offset $offsets]}]
    puts [format "Reference register's offset from sign-off's: %+.2f ps at SS, %+.2f ps at FF; margins %.2f ps setup, %.2f ps hold" \
        [dict get $offsets slow] [dict get $offsets fast] $::setup_margin_ps $::hold_margin_ps]
}
update_hold_margin
# Setup may not fall below its margin, or below where it began
set setup_floor_ps [expr {min($setup_margin_ps, $setup_before)}]

# The SDC's reference register keeps its clock: a move on its clock path shifts every port budget in the
# flow's session and none in sign-off's (a hold move there put the two 20.9 ps apart at SS).
set reference_pin [lindex [array get ::clock_arrival::chosen core_clk,*] 1]
set fixed {}
foreach buffer [clock_path [sta::sta_to_db_inst [$reference_pin instance]]] {
    dict set fixed [$buffer getName] 1
}
puts "Reference register [sta::get_full_name $reference_pin], [dict size $fixed] clock buffers held"

set moves {}
if {$eco_pass eq "balance"} {
    # A move may cost setup down to 60 ps below its floor, which the data paths then win back by flavour;
    # where they can't, the moves are undone below, last first. With 30 ps, the balance after routing
    # stopped with a port register 61.8 ps early at SS, behind clock buffers that were all of the slowest
    # flavour but the region's own.
    set balance_floor_ps [expr {$setup_floor_ps - 60}]
    set tried {}
    for {set step 0} {$step < 300} {incr step} {
        lassign [spread [latencies]] worst name corner squares
        if {abs($worst) <= $target_ps} {
            break
        }
        set step_direction [expr {$worst < 0 ? 1 : -1}]
        set moved 0
        foreach inst [dict get $paths $name] {
            if {[dict exists $fixed [$inst getName]]} {
                continue
            }
            set flavour [flavour_of [[$inst getMaster] getName]]
            set index [expr {[lsearch -exact $flavours $flavour] + $step_direction}]
            if {$index < 0 || $index >= [llength $flavours] || [dict exists $tried [$inst getName]/$index]} {
                continue
            }
            dict set tried [$inst getName]/$index 1
            if {![swap $inst [lindex $flavours $index]]} {
                continue
            }
            lassign [spread [latencies]] new_worst new_name new_corner new_squares
            set narrower [expr {abs($new_worst) < abs($worst) || (abs($new_worst) == abs($worst) && $new_squares < $squares)}]
            if {$narrower && [worst_slack max] >= $balance_floor_ps} {
                puts [format "Clock move %d: %s to %s, farthest %+.1f ps, setup %.1f ps" [llength $moves] [$inst getName] \
                    [lindex $flavours $index] $new_worst [worst_slack max]]
                lappend moves [list $inst $flavour]
                set moved 1
                measure_mean
                break
            }
            swap $inst $flavour
        }
        if {!$moved} {
            puts "No move narrows the spread further, at $name"
            break
        }
    }
}
report_spread "After [llength $moves] moves"

# Shift paths
# With the scan enable port held high, OpenSTA passes no clock edge through a clock gate whose SE pin is 1,
# so the registers behind the gates went untimed, and the shift-mode SDC's input budgets counted from the
# 1,852 free registers alone, not all 4,794 (run top-eco-2). Shift paths are timed in func mode with the
# port left free and only the scan flops' SE pins held high, which leaves the gates clocking.
# The scan enable's own tree, which shift mode times as well, is left to the hold repairs of the other stages.
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
proc shift_case {value} {
    if {$value} {
        unset_case_analysis [get_ports scan_enable]
        set_case_analysis 1 $::scan_enables
    } else {
        unset_case_analysis $::scan_enables
        set_case_analysis 0 [get_ports scan_enable]
    }
}

# Data path cells on a path's way, launch and capture registers, clock gates and partitions aside
proc path_cells {path} {
    set cells {}
    foreach point [lrange [get_property $path points] 1 end-1] {
        set pin [get_full_name [get_property $point pin]]
        set slash [string last / $pin]
        if {$slash < 0} {
            continue
        }
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$::block findInst [string map {\[ \\[ \] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

# One flavour step on one cell of each missing path. Setup misses at SS take a cell a flavour faster if hold
# stays as it was, and hold misses at FF a cell a flavour slower if setup stays met. Paths are read in full
# first, since a swap frees the timer's paths.
proc mend {kind} {
    global flavours setup_before hold_before
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    set other [expr {$kind eq "setup" ? "min" : "max"}]
    set other_floor [expr {$kind eq "setup" ? min(0, $hold_before) : $::setup_floor_ps}]
    set step [expr {$kind eq "setup" ? -1 : 1}]
    set margin [expr {$kind eq "setup" ? $::setup_margin_ps : $::hold_margin_ps}]
    set candidates [lmap path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000 \
        -endpoint_path_count 1] {path_cells $path}]
    set mended 0
    foreach cells $candidates {
        if {$kind eq "setup"} {
            set cells [lreverse $cells]
        }
        foreach inst $cells {
            set flavour [flavour_of [[$inst getMaster] getName]]
            set index [expr {[lsearch -exact $flavours $flavour] + $step}]
            if {$index < 0 || $index >= [llength $flavours] || ![swap $inst [lindex $flavours $index]]} {
                continue
            }
            if {[worst_slack $other] < $other_floor} {
                swap $inst $flavour
                continue
            }
            incr mended
            break
        }
    }
    list [llength $candidates] $mended
}

proc mend_all {kind mode} {
    if {$mode eq "shift"} {
        shift_case 1
    }
    for {set round 0} {$round < 20} {incr round} {
        lassign [mend $kind] count mended
        if {!$count} {
            break
        }
        puts [format "%s in %s mode, round %d: %d endpoints missed, %d cells moved a flavour" $kind $mode $round $count $mended]
        if {!$mended} {
            break
        }
    }
    if {$mode eq "shift"} {
        shift_case 0
    }
}

# Setup first. If it stays missed, the clock moves go back last first until it is met.
set modes {func shift}
mend_all setup func
while {[worst_slack max] < $setup_floor_ps && [llength $moves]} {
    lassign [lindex $moves end] inst flavour
    swap $inst $flavour
    set moves [lrange $moves 0 end-1]
    puts "Setup missed, clock move [llength $moves] undone"
    mend_all setup func
}
report_spread "With [llength $moves] moves kept"

update_hold_margin
foreach mode $modes {
    mend_all hold $mode
}

# Hold by clock
# A shift from one register's QN straight to the next one's SI has no cell to slow. Such a path, or one
# whose cells are all of the slowest flavour, takes its launch register or a buffer on its launch clock a
# flavour slower, its capture register a flavour either way (their hold times differ), or a buffer on its
# capture clock a flavour faster. A move stays if the round's endpoints come closer to the hold margin, hold's
# total negative slack grows no worse, setup stays above its floor and the port registers stay within the
# spread's limit.
proc register_of {pin} {
    set slash [string last / $pin]
    if {$slash < 0} {
        return NULL
    }
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\[ \\[ \] \\]} $name]]
    }
    return $inst
}

# Flavour trials a round, so that a round ends in minutes
set hold_trials 600

proc hold_tns {} {
    sta::time_sta_ui [sta::total_negative_slack_cmd min]
}

# What the endpoints lack to the hold margin, summed (0 or less)
proc short_of_margin {endpoints} {
    set short 0
    foreach path [find_timing_paths -path_delay min -to $endpoints -slack_max $::hold_margin_ps \
            -group_path_count [llength $endpoints] -endpoint_path_count 1] {
        set short [expr {$short + [get_property $path slack] - $::hold_margin_ps}]
    }
    return $short
}

proc mend_hold_by_clock {} {
    global flavours
    set candidates {}
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $::hold_margin_ps -group_path_count 200 -endpoint_path_count 1] {
        set moves {}
        lappend endpoints [get_property $path endpoint]
        set launch [register_of [get_full_name [get_property $path startpoint]]]
        set capture [register_of [get_full_name [get_property $path endpoint]]]
        if {$launch ne "NULL" && ![[$launch getMaster] isBlock]} {
            lappend moves [list $launch 1]
            foreach buffer [clock_path $launch] {
                if {![dict exists $::fixed [$buffer getName]]} {
                    lappend moves [list $buffer 1]
                }
            }
        }
        if {$capture ne "NULL" && ![[$capture getMaster] isBlock]} {
            lappend moves [list $capture -1] [list $capture 1]
            foreach buffer [clock_path $capture] {
                if {![dict exists $::fixed [$buffer getName]]} {
                    lappend moves [list $buffer -1]
                }
            }
        }
        lappend candidates $moves
    }
    if {![llength $endpoints]} {
        return 0
    }
    set mended 0
    set trials 0
    lassign [spread [latencies]] spread_now
    foreach moves $candidates {
        foreach move $moves {
            if {[incr trials] > $::hold_trials} {
                return $mended
            }
            lassign $move inst step
            set flavour [flavour_of [[$inst getMaster] getName]]
            set index [expr {[lsearch -exact $flavours $flavour] + $step}]
            set short [short_of_margin $endpoints]
            set tns [hold_tns]
            if {$short >= 0} {
                return $mended
            }
            if {$index < 0 || $index >= [llength $flavours] || ![swap $inst [lindex $flavours $index]]} {
                continue
            }
            # A register's own flavour leaves its clock arrival as it was
            set worst 0
            if {[$inst findITerm CLK] eq "NULL"} {
                lassign [spread [latencies]] worst
            }
            if {[short_of_margin $endpoints] > $short && [hold_tns] >= $tns && [worst_slack max] >= $::setup_floor_ps
                    && abs($worst) <= max($::spread_limit_ps, abs($spread_now))} {
                puts [format "Hold move %d: %s to %s, %.1f ps short of the margin, hold TNS %.1f ps" $mended [$inst getName] \
                    [lindex $flavours $index] [short_of_margin $endpoints] [hold_tns]]
                incr mended
                break
            }
            swap $inst $flavour
        }
    }
    return $mended
}

foreach mode $modes {
    if {$mode eq "shift"} {
        shift_case 1
    }
    for {set round 0} {$round < 4} {incr round} {
        if {$mode eq "shift"} {
            shift_case 0
        }
        update_hold_margin
        if {$mode eq "shift"} {
            shift_case 1
        }
        if {![mend_hold_by_clock]} {
            break
        }
    }
    if {$mode eq "shift"} {
        shift_case 0
    }
}
report_spread "After hold"

puts "Pass $eco_pass"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_db $build/$::env(ECO_OUTPUT).odb
