# Hold buffers of a database by the pin that their chain ends on
# Usage: openroad -exit scripts/hold_buffers.tcl, with DB set to the database
read_db $::env(DB)
set block [ord::get_db_block]

proc hold_buffer {inst} {
    string match hold* [$inst getName]
}

# Class of a sink pin
proc sink_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
        return [expr {$pin eq "SI" ? "scan input (SI)" : "flop $pin"}]
    }
    if {[string match fake* $master]} {
        return "SRAM input"
    }
    if {[$inst isBlock]} {
        return "partition input"
    }
    return "logic"
}

# Every hold buffer counts once, in the classes of the sinks that its chain reaches
set classes {}
set total 0
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
        continue
    }
    incr total
    set pending [list $inst]
    set found {}
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [[$current findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[hold_buffer [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            } else {
                dict set found [sink_class $iterm] 1
            }
        }
    }
    set class [join [lsort [dict keys $found]] " + "]
    dict incr classes [expr {$class eq "" ? "no sink" : $class}]
}
puts "Hold buffers: $total"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts [format "%6d  %s" $count $class]
}
