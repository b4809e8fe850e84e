include = "signoff/sfe_partition.limits.toml"
design = "designs/sfe_partition.json"
patience = 2

[files]
synth = "build/sfe_partition/flow/results/asap7/sfe_partition/base/1_synth.v"
odb = "build/sfe_partition/eco/8_swap.odb"
gds = "build/sfe_partition/eco/sfe_partition.gds"

# the closing ECO and the flavour swap on the routed partition may resize cells and add buffers, and nothing else
[frozen]
start = "build/sfe_partition/flow/results/asap7/sfe_partition/base/6_final.odb"
keep = ["ports", "logic", "pins", "outline"]
reason = "the closing ECO repairs timing and buffers the scan outputs on the routed partition"

# the power view keeps the kit's timing and drops its per-edge power, and [power] adds 4 mW per instance
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]
lib = { slow = "build/sfe_partition/views/fakeram_256x128.lib", typical = "build/sfe_partition/views/fakeram_256x128.lib", fast = "build/sfe_partition/views/fakeram_256x128.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sfe_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfe_partition_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sfe_partition_bist.sdc"]

[power]
workload = "test=workload"
# the steady state draws more power than the ring fill, since an event enters every cycle
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
macro_mw.fakeram_256x128 = 4.0

# scan chains are stitched after placement, and functional mode holds the scan controls low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# every partition port is registered on both sides: the top's flip-flop and its wire take 40% of the
# period outside, and the partition keeps 60% for the wire between its pin and its port register
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test-only mux, since its clock gates open on scan_en and its SRAM inputs take the BIST path, so test_mode only keeps the partition's scan interface the same as the top's"

# release 1.1 keeps release 1.0's slack
[[goal]]
figure = "setup_slack_ns"
min = 0.010185

[[goal]]
figure = "hold_slack_ns"
min = 0.004823
