# Campbell-WRED top: the specification's limits
kind = "block"
kit = "asap7"

# Twice the top's own 12,000 cells
cells = 24000

# Half of the 3% static drop budget; each partition takes the other half
[limits]
ir_drop_pct = 1.5

# M1 to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Core clock in functional mode
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Clock sources
[[timing.port]]
name = ["clk", "scan_clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# Queue manager streams: 400 ps in, 450 ps out, both directions of each handshake
[[timing.port]]
name = ["pipe*_event_*", "pipe*_decision_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Reset and test
[[timing.port]]
name = ["rst_n", "test_mode", "scan_enable", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# One event per cycle on every pipe, from FIGURE events_per_kcycle
[[goal]]
figure = "bench_events_per_kcycle"
min = 1000

# Event to decision, from FIGURE max_latency_cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 18

# Outline at RTL freeze: 439.78 x 360.72 um, four columns of two partitions with 12 um channels
[[goal]]
figure = "die_area_um2"
max = 158640
