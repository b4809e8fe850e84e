include = ["signoff/sfe.limits.toml", "flow/sfe/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sfe/flow/results/asap7/sfe/base/1_synth.v"
odb = "build/sfe/eco/second/8_names.odb"
gds = "build/sfe/eco/second/sfe.gds"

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

# counter reads while one consumer of each partition drops most copies, so that replies meet pending carries
[[extra_bench]]
top = "sfe_counter_tb"
files = ["tb/sfe_tb_pkg.sv", "tb/sfe_model.sv", "tb/sfe_counter_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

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
# the steady state draws more power than the ring fill, since the bus carries an event and egress four copies every cycle
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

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

# core reset into its synchronizers at the west end and the east edge
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["reset_control.reset_synchronizer.stage1", "reset_control.reset_synchronizer.q", "reset_control.egress_synchronizer.stage1", "reset_control.egress_synchronizer.q"]
reason = "rst_n only clears the two sfe_synchronizer instances of reset_control, and each releases through two clk stages"

# BIST control and status between tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["tap.run"]
reason = "the BIST run level crosses from tck to clk through the TAP's run_synchronizer, two stages with no reset"

[[crossing]]
scheme = "synchroniser"
from = ["tap.done_clk"]
reason = "the AND of the eight done bits, registered in clk, crosses to tck through the TAP's done_synchronizer, which trst_n clears"

[[crossing]]
scheme = "qualified"
from = ["tap.status_clk"]
to = ["tap.status_tck"]
reason = "the status word is registered in clk a cycle before done_clk is formed from it, and status_tck takes it only on the first tck cycle in which the synchronized done is high, then holds it until done falls"

# the test reset has no synchronizer
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP asynchronously and is released while tms is high. The state then stays in Test-Logic-Reset, so every register that trst_n clears, the done synchronizer's first stage aside, loads its reset value again on the first tck edge after the release, and a release near an edge changes nothing"

# egress port K carries consumers 64K to 64K+63
[[allow]]
what = "constant_output"
names = ["m_axis0_tuser[6]", "m_axis0_tuser[7]", "m_axis1_tuser[6]", "m_axis1_tuser[7]", "m_axis2_tuser[6]", "m_axis2_tuser[7]", "m_axis3_tuser[6]", "m_axis3_tuser[7]"]
reason = "tuser[7:0] is the consumer, and port K carries only consumers 64K to 64K+63, so tuser[7:6] equals K by design"

# release 1.1 keeps release 1.0's slack and gives the port registers 5 ps under the clocks bar
[[goal]]
figure = "setup_slack_ns"
min = 0.021365

[[goal]]
figure = "hold_slack_ns"
min = 0.002153

[[goal]]
figure = "port_skew_ns"
max = 0.042
