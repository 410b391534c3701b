# Scan flops: every DFFHQN becomes its SDFH twin with SE on the scan enable port
# The kit's SDFH has the same QN polarity as DFFHQN and no asynchronous pins. OpenROAD's scan_replace can't map
# between them and swapMaster refuses masters with more pins, so each flop is rebuilt in place. Chains are
# stitched by location after global placement.
set stage_input 2_1_floorplan
source $::env(FLOW_DIR)/scripts/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_enable]
    [$block findBTerm scan_enable] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] {SDFH\1} twin]} {
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "Scan flops: $swapped swapped, $left plain flops left"
if {$left} {
    error "$left flops have no scan twin"
}

write_db $build/2_2_scan.odb
