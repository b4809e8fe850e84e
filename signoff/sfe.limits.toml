# sfe: the top level of the subscription fan-out engine, holding eight hardened partitions
kind = "block"
kit = "asap7"

# planned 16,000 placed cells of its own; the ceiling is twice that
cells = 32000

[limits]
# 3% at 1.25 x power-virus power is 2.4% at power-virus power, shared 1.8% here and 0.6% in a partition
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

# scan shift: the tester drives clk at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# core clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

# test access port, 25 MHz, asynchronous to clk
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.028]

# ingress: the feed normalizer is adjacent
[[timing.port]]
name = ["s_axis*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# egress: the framers are across the die
[[timing.port]]
name = ["m_axis*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: four copies per cycle at egress
[[goal]]
figure = "bench_egress_copies_per_cycle"
min = 3.99

# outline at RTL freeze: four partition columns, 6.48 um channels and a 55.08 um spine, 834.192 x 264.6 um
[[goal]]
figure = "die_area_um2"
min = 214000
max = 221500
