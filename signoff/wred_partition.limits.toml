# Campbell-WRED partition: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 25,000 cells
cells = 50000

# Half of the 3% static drop budget; the top takes the other half
[limits]
ir_drop_pct = 1.5

# M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power estimates per instance
[power.macro_mw]
fakeregfile_128x64 = 3.5
fakeram7_256x32 = 2.5
fakeram7_64x28 = 1.5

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

# Outline at RTL freeze: 95.04 x 168.48 um from 44% starting utilization, frozen for the final revision
[[goal]]
figure = "die_area_um2"
max = 16013
