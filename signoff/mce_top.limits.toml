# Brocket-MCE top level: the specification's limits.
kind = "block"
kit = "asap7"

# The planned size of the top's own logic is 15,000 cells. This setting is
# twice that, because synthesis settings alone move the count by half.
# The count against the planned size is reported by the project.
cells = 30000

[limits]
# The block's 3% static drop is shared between the levels, whose drops add:
# 1% inside a partition, 2% at the top.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_col*"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_row*"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Scan shift: clk_shift replaces all three clocks
[[timing.clock]]
name = "clk_shift"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Request streams, on clk_core
[[timing.port]]
name = ["req0_valid", "req0_data", "req1_valid", "req1_data"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["req0_ready", "req1_ready"]
modes = ["func"]
output_ns = [0.0, 0.500]

# Column commands and tags, on clk_col
[[timing.port]]
name = ["col_cmd_*", "col_tag_*"]
modes = ["func"]
output_ns = [0.0, 1.000]

# Row commands, on clk_row
[[timing.port]]
name = ["row_cmd_*"]
modes = ["func"]
output_ns = [0.0, 2.000]

# Sustained request rate of the workload run: two requests per core cycle
[[goal]]
figure = "bench_requests_per_cycle"
min = 2.0

# Die cost: the die that follows from eight partitions at their 62% outline,
# channels of at most 10 um and the spine, about 200 by 337 um.
[[goal]]
figure = "die_area_um2"
max = 68000

# Static drop is judged with 1.5 mW added to each queue SRAM
[power]
macro_mw.fakeregfile_128x64 = 1.5
