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

# Routing
set top_layer M6
set signal_layers {M2 M6}
