# The second ECO's configuration is held to the same limits and goals as the block's.
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                     # ceiling, twice the estimate of 105,000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the four-view load; static drop scales with current

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk", "pclk", "tck"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en", "scan_*"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk", "pclk", "tck"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 30

# THROUGHPUT AND TEST TIME
# The build has PIXELS_PER_CYCLE = 2, which halves the throughput of P = 4, so
# the 65 cycles per block of P = 4 become 130.
[[goal]]
figure = "bench_block_cycles"      # mean core cycles per 32x8 block, four-view workload
max = 130

[[goal]]
figure = "bench_rotated_block_cycles"   # the same with every block split, 20-degree rotation
max = 130

[[goal]]
figure = "bench_mbist_cycles"      # core cycles of one March C- run on all 20 macros
max = 20000

# OUTLINE
# The 4:1 strip at 62% starting utilization, fixed at RTL freeze:
# 5090.40 x 1270.08 um.
[[goal]]
figure = "die_area_um2"
max = 6466000
