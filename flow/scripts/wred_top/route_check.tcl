# The detailed router's rule check over the whole die, as a set of markers
# Each marker is a list {type sources layer box}, read from the report that drt::check_drc writes.
# Used by flow/scripts/wred_top/eco_final.tcl, which compares the final top's markers with the base
# top's. Standalone, with ROUTE_CHECK_DB and ROUTE_CHECK_REPORT set, it writes the report of that
# database.

proc route_check_report {report {category route_check}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    file delete $report
    drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report \
        -marker_name $category
    if {![file exists $report]} {
        error "route check: no report $report"
    }
}

proc route_check_markers {report} {
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set markers {}
    set type ""
    set sources ""
    foreach line $lines {
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            set sources ""
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        } elseif {[regexp {^\s*bbox = (\([^)]*\) - \([^)]*\)) on Layer (\S+)} $line -> box layer]} {
            if {$type eq ""} {
                error "route check: a marker without a type in $report"
            }
            lappend markers [list $type [lsort [regexp -all -inline {\S+} $sources]] $layer $box]
            set type ""
        } elseif {[string trim $line] ne ""} {
            error "route check: unread line in $report: $line"
        }
    }
    return $markers
}

# Signal nets that markers name, as the database names them
proc route_check_nets {markers} {
    set block [ord::get_db_block]
    set names {}
    foreach marker $markers {
        foreach source [lindex $marker 1] {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "route check: no net $name"
            }
            if {![$net isSpecial] && [$net getName] ni $names} {
                lappend names [$net getName]
            }
        }
    }
    return $names
}

if {[info exists ::env(ROUTE_CHECK_DB)] && [info exists ::env(ROUTE_CHECK_REPORT)]} {
    read_db $::env(ROUTE_CHECK_DB)
    set_thread_count $::env(THREADS)
    route_check_report $::env(ROUTE_CHECK_REPORT)
    puts "Route check of $::env(ROUTE_CHECK_DB): [llength [route_check_markers $::env(ROUTE_CHECK_REPORT)]] markers"
}
