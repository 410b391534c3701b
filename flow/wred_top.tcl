# Top settings by stage

# Hardened blocks inside this level
set hardened_blocks {wred_partition}
# The partition's build folder is the base revision's or the final one's.
set block_dir $::env(BLOCK_DIR)
set block_lefs [list $block_dir/wred_partition.lef]
set block_libs [list \
    slow $block_dir/wred_partition_slow.lib \
    fast $block_dir/wred_partition_fast.lib \
    typical $block_dir/wred_partition_typical.lib]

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
# The edge strip is only 11.8 um tall, and each pipe's logic gathers under its own pins. At a target of 0.60
# parts of it reached 71% after the tree's hold buffers, at 0.45 at most 54%, and global routing then read
# -5.2 ps after repair against -13.2 ps (run top-cts-2).
set place_density 0.45
# Setup is repaired 30 ps beyond zero, which the clock tree's skew will take.
set setup_margin 30

# Clock tree
# The tree's long runs are on M5, so it is estimated with M5's resistance, not the kit's average for clocks.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# Clock gates moved up the tree share a feed buffer with the others within this many um
set clock_gate_feed_reach 30
set clock_cluster_diameter_um 40
set clock_wire_layer M5
set clock_layers {M4 M7}
# The top's registers are balanced against the partitions' registers to within this many ps at SS.
set clock_balance_ps 15
# The partitions' registers are balanced against each other to within this many ps at SS.
set partition_balance_ps 6
set tree_setup_margin 10
set hold_margin 10

# Routing
set top_layer M7
set signal_layers {M2 M7}
# The partitions block M1 to M6, so the top's horizontal wires run in the two strips and the middle
# channel. With the partition's adjustments (0.5 on M2, 0.3 on M3, 0.2 above) the strip under the fourth
# column stayed one track short after 50 congestion iterations, and the router's detours cost up to 1.5 ns
# on a clock leaf. With these it had no overflow after 16 (run top-cts-1).
set layer_adjustments {M2 0.25 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_setup_margin 5
# Slews and loads are repaired 15% inside their limits. With none, a net that met the 320 ps slew limit on the
# global route's estimate read 345 ps after extraction (run route-2).
set route_slew_margin 15
# Nets longer than this are buffered at global route. The estimate read 238 to 258 ps on two-pin nets of
# 174 um on M3 in the top's channels, which extraction put at up to 507 ps (run top-signoff-1). Slew grows
# with the square of the length, so 100 um keeps such a net near 170 ps.
set route_max_wire_um 100
# Detailed routing starts only when setup is within this many ps of being met at global route.
set route_slack_floor 25
