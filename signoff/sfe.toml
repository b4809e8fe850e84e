include = ["signoff/sfe.limits.toml", "flow/sfe/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sfe/flow/results/asap7/sfe/base/1_synth.v"
odb = "build/sfe/flow/results/asap7/sfe/base/6_final.odb"
gds = "build/sfe/flow/results/asap7/sfe/base/6_final.gds"

# the power view keeps the kit's timing and drops its per-edge power, and each partition's own run adds 4 mW per instance
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]
lib = { slow = "build/sfe_partition/views/fakeram_256x128.lib", typical = "build/sfe_partition/views/fakeram_256x128.lib", fast = "build/sfe_partition/views/fakeram_256x128.lib" }

[[macro]]
name = "sfe_partition"
lef = "build/sfe_partition/views/sfe_partition.lef"
gds = "build/sfe_partition/eco/sfe_partition.gds"
lib = { slow = "build/sfe_partition/views/sfe_partition_slow.lib", typical = "build/sfe_partition/views/sfe_partition_typical.lib", fast = "build/sfe_partition/views/sfe_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfe_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sfe_bist.sdc"]

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# test access port: the tester launches tms and tdi on the falling edge of tck
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [20.0, 24.0]

# tdo leaves on the falling edge and is sampled on the rising edge
[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 10.0]

# scan shift at 100 MHz, 40% of the cycle outside on each side
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["s_axis*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["m_axis*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# scan chains are stitched after placement, and functional mode holds the scan controls low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"
