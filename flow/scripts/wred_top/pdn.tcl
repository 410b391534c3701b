# Top power grid: rails and M5 and M6 straps in the channels, M7 straps over everything, pins on M7
set stage_input 2_2_scan
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M7 strap pitch and offset
# Sign-off feeds a partition's current into the middle of each of its M6 supply pins, so one VDD and VSS
# pair straddles the centre line of every partition column. Ten pairs to the column pitch keep a pair on
# that line in all four columns and put another in the middle of each vertical channel.
set dbu [$block getDbUnitsPerMicron]
set partition_width [expr {[[[ord::get_db] findMaster wred_partition] getWidth] / double($dbu)}]
set column_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wred_partition"} {
        lappend column_edges [expr {[[$inst getBBox] xMin] / double($dbu)}]
    }
}
set column_edges [lsort -real -unique $column_edges]
set column_pitch [expr {[lindex $column_edges 1] - [lindex $column_edges 0]}]
set strap_width 0.544
set strap_spacing 0.16
set strap_pitch [format %.3f [expr {$column_pitch / 10}]]
set first_strap [expr {[lindex $column_edges 0] + $partition_width / 2 - ($strap_width + $strap_spacing) / 2}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [format %.3f [expr {fmod($first_strap - $core_left, $strap_pitch)}]]
puts "M7 straps: pitch $strap_pitch um, offset $strap_offset um from the core's west edge"

# Channel grid and M7 straps
# The M6 to M7 vias are spread to the deck's V6 spacing with a cut pitch of 78 nm.
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Partitions
# Their supply pins are the M6 straps, which the top's M7 straps cross.
define_pdn_grid -name partitions -voltage_domains Core -macro -cells wred_partition \
    -halo [lrepeat 4 $block_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Every supply pin on its net, and both nets whole
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open} {
    error "$open supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
