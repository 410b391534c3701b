# Kit, settings and timing views for every OpenROAD stage
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)

# Liberty at the setup and hold corners, unless the stage names its own
# The kit's cell libraries have arcs from output pins, which STA-1212 reports thousands of times. The RVT
# XOR cells whose views differ between corners (STA-1111) are never used. The macros' one typical view is
# read for every corner, which STA-1140 notes as a repeated library.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
if {![info exists stage_corners]} {
    set stage_corners {slow fast}
}
define_corners {*}$stage_corners
foreach corner $stage_corners {
    foreach lib [concat [dict get $cell_libs $corner] $macro_libs [dict get $block_libs $corner]] {
        read_liberty -corner $corner $lib
    }
}

# Design from the previous stage, or the netlist for the first one
if {$stage_input eq "netlist"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
        read_lef $lef
    }
    read_verilog $build/1_synth.v
    link_design $::env(TOP)
} else {
    read_db $build/$stage_input.odb
}

set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# Reads the SDC and stops on any warning, such as a name that matches nothing.
proc read_constraints {mode} {
    set ::env(MODE) $mode
    utl::redirectStringBegin
    set failed [catch {read_sdc $::env(FLOW_DIR)/constraints/$::env(LEVEL).sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error "SDC for mode $mode: $message"
    }
    if {[regexp {WARNING STA-} $log]} {
        error "SDC for mode $mode has warnings"
    }
}
