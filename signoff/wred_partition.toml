# Campbell-WRED partition, hardened once and placed eight times
include = "signoff/wred_partition.limits.toml"
design = "designs/wred_partition.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]
