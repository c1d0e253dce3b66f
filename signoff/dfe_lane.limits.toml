# Lane tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 0.903
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Outline at RTL freeze, from 56% utilization
[[goal]]
figure = "die_area_um2"
max = 7700.0
