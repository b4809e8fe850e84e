# sfe_partition: one of eight identical partitions of the subscription fan-out engine
kind = "block"
kit = "asap7"

# planned 22,000 placed cells; the ceiling is twice that
cells = 44000

[limits]
# 3% at 1.25 x power-virus power is 2.4% at power-virus power, shared 0.6% here and 1.8% at the top
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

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

# five SRAMs at 4 mW each, every one accessed every cycle in the power virus
[[goal]]
figure = "macro_power_mw"
min = 19.99
max = 21.0

# outline at 54% utilization after placement: 203.688 x 104.76 um
[[goal]]
figure = "die_area_um2"
min = 20700
max = 21400
