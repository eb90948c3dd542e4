# Zeballos-CWE sign-off limits, from the block specification

kind = "block"
kit = "ihp-sg13g2"

# planned size: about 91,000 synthesised logic cells at four lanes (buffers
# and ties aside), the count of the full design's synthesis; the estimate of
# 32,000 was low, and two lanes miss the factor latency. The setting is twice
# the planned size.
cells = 182000

[limits]
# 2% per rail at 1.25 times full-load power is 1.6% at full-load power, and
# the drops of the block's grid and the chip's grid from its pads to the feed
# points add: the block takes 1.2% and leaves 0.4% to the chip
ir_drop_pct = 1.2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.35
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# coil sample and weight buses, south edge
[[timing.port]]
name = ["smp_*", "wgt_*"]
modes = ["func", "mbist"]
input_ns = [0.1, 3.3]
output_ns = [0.0, 2.9]

# sensitivity stream, its source is across the die
[[timing.port]]
name = ["sens_*"]
modes = ["func", "mbist"]
input_ns = [0.1, 4.0]
output_ns = [0.0, 4.0]

# AHB-Lite register bus on hclk
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata", "hreadyout", "hresp", "hrdata", "irq"]
modes = ["func", "mbist"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_8"

# every other port and mode, scan shift included
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput and latency, from the workload and every other run
[[goal]]
figure = "bench_lanes"
min = 2
max = 4

[[goal]]
figure = "bench_sample_interval_cycles"
max = 72

[[goal]]
figure = "pixel_lane_cycles"
value = "bench_pixel_interval_cycles * bench_lanes"
max = 192

[[goal]]
figure = "bench_max_factor_latency_cycles"
max = 1000

# outline at RTL freeze: a 2:1 rectangle, long side south, from 46%
# utilisation of the synthesised area; die 3,597.60 x 1,799.28 um
[[goal]]
figure = "die_area_um2"
min = 6473000
max = 6473180

# full load is imaging with every lane busy while the next tile loads
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# supply enters where the chip's TopMetal2 straps cross the long axis
# (y = H/2), five points per rail at x = (i + 0.5) W/5, VDD 10 um west and
# VSS 10 um east of each
sources.VDD = [["TopMetal1", 349.76, 899.64], ["TopMetal1", 1069.28, 899.64], ["TopMetal1", 1788.80, 899.64], ["TopMetal1", 2508.32, 899.64], ["TopMetal1", 3227.84, 899.64]]
sources.VSS = [["TopMetal1", 369.76, 899.64], ["TopMetal1", 1089.28, 899.64], ["TopMetal1", 1808.80, 899.64], ["TopMetal1", 2528.32, 899.64], ["TopMetal1", 3247.84, 899.64]]
