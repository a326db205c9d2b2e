# Alchiba-FDE block, compact derivative: limits from the specification, with the core clock at 8.00 ns and the outline at 65% utilization
kind = "block"
kit = "ihp-sg13g2"

# planned cells: the size check allows 1.5 times this, the ceiling of 60,000
cells = 40000

# static drop: the block's 2% of the 3% per rail, the chip's grid taking the other 1%
[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 125 MHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.00
uncertainty_ns = [0.05, 0.26]

# scan shift on the same pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# down-link
[[timing.port]]
name = ["dl_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [-0.1, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# up-link
[[timing.port]]
name = ["ul_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [-0.1, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

# reset and tie pins
[[timing.port]]
name = ["rst_n", "rst_n_out", "copy_id*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [-0.1, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# test and BIST pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [-0.1, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# every pin in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [-0.1, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained tree-lane throughput on the frame workload
[[goal]]
figure = "bench_evals_per_lane_cycle"
min = 0.4

# compact outline: 1,903.20 um wide, 65% utilization at the start (426 rows, 1,617.84 um tall), two rows of allowance
[[goal]]
figure = "die_area_um2"
max = 3100000
