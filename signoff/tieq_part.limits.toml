# Havel-TIEQ partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 58000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# The outline fixed at RTL freeze: 1136.64 um x 892.08 um, 62% utilization at the start
[[goal]]
figure = "die_area_um2"
max = 1013974
