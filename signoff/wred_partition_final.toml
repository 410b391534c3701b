# Campbell-WRED partition, final revision with idle decay, in the base revision's outline and pins
include = "signoff/wred_partition.limits.toml"
design = "designs/wred_partition_final.json"

# The final revision is placed and routed inside the base partition's outline, pins and macros
[frozen]
start = "build/wred_partition/7_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision must fit the base revision's slot at the top"

# The decay's cells must fit the frozen outline
[[goal]]
figure = "utilisation_pct"
max = 48

[files]
synth = "build/wred_partition_final/1_synth.v"
odb = "build/wred_partition_final/7_final.odb"
gds = "build/wred_partition_final/7_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/wred_partition.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/wred_partition.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# Partition port budgets: the top's channel register and wire take 500 ps, the partition's
# pin-to-register path the other 500 ps
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "event_*", "intake_hold", "decision_*", "config_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_enable", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Activity for power: the sustained workload, over the window in which every pipe runs at full rate
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
