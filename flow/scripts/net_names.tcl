# Renames every net that shares its name with an instance, by a suffix
# A SPEF node such as clock_sram_0:8 would be read as a pin of the instance clock_sram_0, and the net's
# parasitics lost with only a warning (STA-1652).
proc rename_instance_nets {block} {
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
            incr renamed
        }
    }
    puts "Nets renamed apart from instances: $renamed"
    return $renamed
}
