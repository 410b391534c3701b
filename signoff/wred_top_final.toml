# Campbell-WRED top, final revision: the base top as routed, with the final partition
include = "signoff/wred_top.limits.toml"
design = "design_final.json"
# The top's layout holds eight partitions: every tool's time-out is four times the default
patience = 4

# The top's own logic does not change: the final top is the base top with hold buffers and flavour changes
# for the final partition's views, and no cell of the base top may move
[frozen]
start = "build/wred_top/7_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the final revision changes the partitions; the top only gains hold buffers and changes flavours"

[files]
# The top's own RTL is the same in both revisions, so its synthesized netlist is the base one
synth = "build/wred_top/1_synth.v"
odb = "build/wred_top_final/7_final.odb"
gds = "build/wred_top_final/7_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/wred_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/wred_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "wred_partition"
lef = "build/wred_partition_final/wred_partition.lef"
gds = "build/wred_partition_final/7_final.gds"
lib = { slow = "build/wred_partition_final/wred_partition_slow.lib", fast = "build/wred_partition_final/wred_partition_fast.lib", typical = "build/wred_partition_final/wred_partition_typical.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops join the chains after global placement"

# Activity for power: the sustained workload, over the window in which every pipe runs at full rate
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
