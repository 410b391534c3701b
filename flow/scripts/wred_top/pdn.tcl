# Top power grid: rails and M5 and M6 straps in the channels, M7 straps over everything, pins on M7
set stage_input 2_2_scan
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Channel grid and M7 straps
# The M6 to M7 vias are spread to the deck's V6 spacing with a cut pitch of 78 nm.
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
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
