# Partition power grid: rails on M1 and M2, straps on M5 and M6, block pins on the M6 straps
set stage_input 2_2_scan
source $::env(FLOW_DIR)/scripts/open.tcl
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
# The top's M7 straps land on the M6 straps, which are the partition's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the macro, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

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
