# Partition floorplan: outline, rows, macros, pins and taps
set stage_input netlist
source $::env(FLOW_DIR)/scripts/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Each flop counts at the size of its scan twin, which replaces it in the next stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set die_width [expr {$outline_step * ceil(($core_width + 2 * $core_margin) / $outline_step)}]
set die_height [expr {$outline_step * ceil(($aspect_ratio * $core_width + 2 * $core_margin) / $outline_step)}]
puts [format "Cells %.1f um2, macros %.1f um2, outline for the starting utilization %.2f x %.2f um" \
    $cell_area $macro_area $die_width $die_height]

# The outline frozen at RTL freeze holds both revisions
if {[info exists frozen_outline]} {
    lassign $frozen_outline die_width die_height
    puts [format "Frozen outline %.2f x %.2f um, starting utilization %.1f%%" $die_width $die_height \
        [expr {100 * ($cell_area + $macro_area) / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]]
}
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macros by master
# The eight subscriber banks are the one group whose names differ only in their indices, and the VLAN group
# bank is the ninth. Of the curve memories, the VLAN group's is the 256x32 whose name says vlan.
proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

set state_rams [instances_of $block fakeregfile_128x64]
set groups {}
foreach inst $state_rams {
    set name [$inst getName]
    dict lappend groups [regsub -all {\\?\[[0-9]+\\?\]} $name {[]}] $inst
}
set subscriber_banks {}
set vlan_bank {}
dict for {key members} $groups {
    if {[llength $members] == 8} {
        set subscriber_banks $members
    } elseif {[llength $members] == 1} {
        set vlan_bank [lindex $members 0]
    }
}
if {[llength $subscriber_banks] != 8 || $vlan_bank eq ""} {
    error "expected eight indexed subscriber banks and one VLAN group bank among [llength $state_rams] fakeregfile_128x64"
}
set keyed {}
foreach inst $subscriber_banks {
    lappend keyed [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
}
set subscriber_banks {}
foreach pair [lsort -dictionary -index 0 $keyed] {
    lappend subscriber_banks [lindex $pair 1]
}

set curve_rams [instances_of $block fakeram7_256x32]
set vlan_curve [lsearch -all -inline -nocase -glob [lmap inst $curve_rams {$inst getName}] *vlan*]
if {[llength $curve_rams] != 2 || [llength $vlan_curve] != 1} {
    error "expected two fakeram7_256x32, one of them named for the VLAN group"
}
set vlan_curve [$block findInst [lindex $vlan_curve 0]]
set subscriber_curve [lsearch -inline -not -exact $curve_rams $vlan_curve]
set port_curve [instances_of $block fakeram7_64x28]
if {[llength $port_curve] != 1} {
    error "expected one fakeram7_64x28"
}

# Macros snap to the M4 track pitch vertically, so their left-edge pins sit on tracks
proc place_at {inst x y orientation} {
    set pitch 0.048
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list $x [expr {$pitch * floor($y / $pitch + 1e-6)}]]
}

# Subscriber bank columns
# Banks 0 to 3 stand along the west edge and 4 to 7 along the east edge, from the north end down, so the
# south end is left to intake, merge and the output register. Pins are on the macro's left edge, so the west
# column is mirrored to face the core.
set bank_master [[lindex $subscriber_banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
for {set row 0} {$row < 4} {incr row} {
    set y [expr {$core_top - ($row + 1) * $bank_height}]
    place_at [lindex $subscriber_banks $row] $core_margin $y MY
    place_at [lindex $subscriber_banks [expr {$row + 4}]] [expr {$core_right - $bank_width}] $y R0
}

# North group
# The VLAN group bank and its curve memory face each other across a pin channel, where the VLAN engine sits.
# The subscriber and port curve memories stand behind the VLAN group's curve and face east, toward the middle.
set curve_master [$subscriber_curve getMaster]
set curve_width [expr {[$curve_master getWidth] / double($dbu)}]
set curve_height [expr {[$curve_master getHeight] / double($dbu)}]
set port_master [[lindex $port_curve 0] getMaster]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]

set vlan_bank_x [expr {$core_margin + $bank_width + $bank_pin_channel}]
place_at $vlan_bank $vlan_bank_x [expr {$core_top - $bank_height}] MY
set vlan_curve_x [expr {$vlan_bank_x + $bank_width + $bank_pin_channel}]
place_at $vlan_curve $vlan_curve_x [expr {$core_top - $curve_height}] R0
set subscriber_curve_x [expr {$vlan_curve_x + $curve_width + 2 * $macro_halo}]
place_at $subscriber_curve $subscriber_curve_x [expr {$core_top - $curve_height}] MY
place_at [lindex $port_curve 0] [expr {$subscriber_curve_x + $curve_width - $port_width}] \
    [expr {$core_top - $curve_height - 2 * $macro_halo - $port_height}] MY

# Pins
# Reset and scan pins take the west end of the south edge, nearest the top's west edge where they come
# from. Stream and configuration pins follow in the order of the queue manager's pin list, and the clock
# enters at the middle of the west edge.
proc port_bits {block name} {
    set scalar [$block findBTerm $name]
    if {$scalar ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

set south_pins {}
foreach name {rst_n scan_enable scan_in scan_out
        event_valid event_data intake_hold decision_valid decision_data
        config_request_valid config_request_data config_response_valid config_response_data} {
    lappend south_pins {*}[port_bits $block $name]
}
set track_pitch 0.048
set track_offset 0.012
set span_start [expr {$core_margin + 1.0}]
set span [expr {$core_right - 1.0 - $span_start}]
set pitch [expr {$track_pitch * floor($span / [llength $south_pins] / $track_pitch)}]
set x [expr {$track_offset + $track_pitch * ceil(($span_start - $track_offset) / $track_pitch)}]
foreach name $south_pins {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] \
        -pin_size {0.024 0.240} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
set clock_y [expr {$track_offset + $track_pitch * round(($die_height / 2 - $track_offset) / $track_pitch)}]
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 $clock_y] \
    -pin_size {0.240 0.024} -force_to_die_boundary

# Taps and keep-outs
# Rows are cut around each macro by its halo, which keeps standard cells out of the pin channels' edges.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build/2_1_floorplan.odb
