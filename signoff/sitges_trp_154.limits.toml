# Sitges-TRP sign-off limits of the 153.8 MHz speed grade: the same block,
# outline and ports as the 142.9 MHz grade, with the core clock at 6.5 ns and
# the AXI4-Lite clock divided by two from it. Port delays outside the block
# are those of the 142.9 MHz grade, in nanoseconds.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

# The block's share of the 3% static drop a rail; the chip's TopMetal2 grid
# above it takes the rest (specification, section "Power")
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.5
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 13.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# Drivers and loads
[[timing.port]]
name = ["clk", "axi_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["raw_out*"]
load_ff = 20.0

# Functional port budgets
[[timing.port]]
name = ["up_*", "lo_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["valve_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["raw_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Scan shift budgets
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_objects_per_kcycle"
min = 1000

# Outline frozen with the RTL: die 2040.48 x 1285.20 um, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2622425
