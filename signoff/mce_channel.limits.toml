# Brocket-MCE channel partition: the specification's limits.
kind = "block"
kit = "asap7"

# The planned size of a partition is 25,000 cells. This setting is
# twice that, because synthesis settings alone move the count by half.
# The count against the planned size is reported by the project.
cells = 50000

# Die cost: the outline that gives the specification's 62% utilization for
# the routed partition of the frozen RTL, 47.088 by 141.264 um (3:1).
[[goal]]
figure = "die_area_um2"
max = 6652

[limits]
# The block's 3% static drop is shared between the levels, whose drops add:
# 1% inside a partition, 2% at the top.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
