# Where the flow's port budgets count from, against where sign-off's do
# The SDC's port budgets count from one register's clock (at_mean_arrival, in the SDC's helper), the one
# nearest the mean at every loaded corner at once, and the flow's sessions load every corner. Sign-off loads
# one corner a session and takes the register nearest that corner's mean: at FF it counted from a clock
# 2.75 ps earlier, and an input's hold read -0.6 ps in the flow and -3.4 ps at sign-off (run top-signoff-4).
# reference_offsets gives, for each loaded corner, the flow's reference register's latency less sign-off's,
# in ps, once the SDC is read.
proc reference_offsets {} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set reference [lindex [array get ::clock_arrival::chosen core_clk,*] 1]
    if {$reference eq ""} {
        error "the SDC has chosen no reference register for core_clk"
    }
    set offsets {}
    foreach corner [dict keys $means] {
        set mean [dict get $means $corner]
        set ranked {}
        dict for {pin corners} $pins {
            lappend ranked [list [expr {abs([dict get $corners $corner] - $mean)}] [sta::get_full_name $pin] $pin]
        }
        set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
        dict set offsets $corner [expr {([dict get $pins $reference $corner] - [dict get $pins $nearest $corner]) * 1e12}]
    }
    return $offsets
}

# The largest offset at any corner, in ps, which a hold margin takes on: hold is checked at every corner.
proc hold_offset {offsets} {
    tcl::mathfunc::max {*}[lmap {corner offset} $offsets {expr {abs($offset)}}]
}
