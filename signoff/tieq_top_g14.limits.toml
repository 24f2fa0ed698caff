# Havel-TIEQ top level, 1.4 GS/s grade (release 2.0): the specification's limits
#
# Stands alone, since an included clock period cannot be overridden. Every
# limit but the sample clock's period is release 1.0's.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 5.714

# clk_smp: the converter clock of 1.4 GS/s divided by eight
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "lane_data"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = ["ref_data", "ref_valid"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["out_data", "out_valid"]
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_vectors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_adapt_loop_cycles"
max = 11

[[goal]]
figure = "bench_profile_load_cycles"
max = 5

# The outline of release 1.0: 5802.72 um x 1160.46 um
[[goal]]
figure = "die_area_um2"
max = 6733825
