# Partition settings by stage

# Hardened blocks inside this level
set hardened_blocks {}
set block_lefs {}
set block_libs {slow {} fast {} typical {}}

# Synthesis
set synth_clock_ps 1000
set abc_load_ff 3.9

# Floorplan
# The outline is sized for 44% utilization of cells and macros together at an aspect of 1.8.
set target_utilization 0.44
set aspect_ratio 1.8
# Outline at RTL freeze, which the final revision keeps
set frozen_outline {95.04 168.48}
set core_margin 1.08
set outline_step 2.16
set macro_halo 2.0
set bank_pin_channel 12.0
set scan_chains 4

# Placement
set clock_ports {clk}
set place_density 0.60
# Setup is repaired 30 ps beyond zero, which the clock tree's skew will take.
set setup_margin 30

# Clock tree
# The tree's long runs are on M5, so it is estimated with M5's resistance, not the kit's average for clocks.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# Clock gates moved up the tree share a feed buffer with the others within this many um
set clock_gate_feed_reach 30
set clock_wire_layer M5
set clock_layers {M4 M6}
set tree_setup_margin 10
# Hold is repaired 10 ps beyond zero, for the top's flat timing and the gap between this flow's estimate
# and extracted parasitics. At 20 ps, 5,700 endpoints needed buffers and repair ran out of them.
set hold_margin 10

# Routing
set top_layer M6
set signal_layers {M2 M6}
# Global routing leaves part of each layer to the detailed router, most on M2, where the cells' pins are.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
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
