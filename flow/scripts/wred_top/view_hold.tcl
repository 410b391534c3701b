# Hold margin for the top's registers that partition outputs feed
# The top's sessions time a partition by its Liberty view, whose clock-to-output arcs read 4.1 to 6.0 ps
# slower at FF than the same paths in flat timing across the hierarchy (base revision, top-signoff-6 and
# signoff-4), and 4.2 to 8.1 ps slower with the final partition's views (top-final-signoff-3). A hold repair
# to the flow's margin therefore left flat timing 0.4 ps (base) and 2.8 ps (final) short on paths from
# u_partition_6 into the top's return_data and response_data registers. The registers that any partition
# output reaches through logic get that difference, rounded up, as extra hold uncertainty, so that every
# repair, mend and check of the ECO sessions keeps it.
set view_hold_extra_ps 9

# OpenSTA's uncertainty on a pin replaces the clock's for paths captured there, in both checks, so setup
# keeps the clock's own value. Both figures are the top SDC's.
set view_setup_uncertainty_ps 30
set view_hold_uncertainty_ps 10

proc view_hold_margin {} {
    set outputs [get_pins -of_objects [get_cells u_partition_*] -filter "direction == output"]
    if {[llength $outputs] == 0} {
        error "view_hold_margin: no partition outputs in the design"
    }
    set clock_pins {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {![string match "*DF*" [get_property $inst ref_name]]} {
            continue
        }
        set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
        if {$clock_pin ne ""} {
            dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
    }
    if {[dict size $clock_pins] == 0} {
        error "view_hold_margin: partition outputs reach no register of the top"
    }
    # Setup slack of a sample of those registers' data pins, before and after
    set sample {}
    foreach name [lrange [lsort [dict keys $clock_pins]] 0 19] {
        lappend sample [get_pins -of_objects [get_cells -of_objects [dict get $clock_pins $name]] -filter "lib_pin_name == D"]
    }
    set setup_before [lmap pin $sample {get_property $pin slack_max}]
    set_clock_uncertainty -setup $::view_setup_uncertainty_ps [dict values $clock_pins]
    set_clock_uncertainty -hold [expr {$::view_hold_uncertainty_ps + $::view_hold_extra_ps}] [dict values $clock_pins]
    # A setup slack that moves means the clock's setup uncertainty is not the figure above
    foreach pin $sample before $setup_before {
        set after [get_property $pin slack_max]
        if {abs($after - $before) > 0.01} {
            error [format "view_hold_margin: setup at %s moved from %.2f to %.2f ps, the clock's setup uncertainty is not %s ps" \
                [get_full_name $pin] $before $after $::view_setup_uncertainty_ps]
        }
    }
    puts [format "View hold margin: %d registers fed by partition outputs keep %d ps of hold besides the margin" \
        [dict size $clock_pins] $::view_hold_extra_ps]
}
