# Top settings by stage

# Hardened blocks inside this level
set hardened_blocks {wred_partition}
set block_lefs {build/wred_partition/wred_partition.lef}
set block_libs {
    slow build/wred_partition/wred_partition_slow.lib
    fast build/wred_partition/wred_partition_fast.lib
    typical build/wred_partition/wred_partition_typical.lib
}

# Synthesis
set synth_clock_ps 1000
set abc_load_ff 3.9

# Floorplan
# Partitions stand in four columns and two rows with 12 um channels, and the south channel is the edge strip.
set channel_width 12.0
set core_margin 0.54
set block_halo 1.0
set scan_chains 8

# Placement
set clock_ports {clk scan_clk}
set place_density 0.60
# Setup is repaired 30 ps beyond zero, which the clock tree's skew will take.
set setup_margin 30

# Routing
set top_layer M7
set signal_layers {M2 M7}
