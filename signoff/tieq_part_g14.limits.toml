# Havel-TIEQ partition, 1.4 GS/s grade (release 2.0): the specification's limits
#
# Stands alone, since an included clock period cannot be overridden. Every
# limit but the sample clock's period is release 1.0's.
kind = "block"
kit = "ihp-sg13g2"
cells = 58000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk_smp: the converter clock of 1.4 GS/s divided by eight
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# The outline of release 1.0: 1136.64 um x 892.08 um
[[goal]]
figure = "die_area_um2"
max = 1013974
