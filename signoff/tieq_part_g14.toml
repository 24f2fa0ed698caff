# Havel-TIEQ partition, release 2.0 (the 1.4 GS/s grade): sign-off configuration
include = ["signoff/tieq_part_g14.limits.toml"]
design = "designs/tieq_part_g14.json"

# The routed layout; CI points layout_def at the placed DEF for its layout checks
[vars]
layout_def = "build/g14/backend/tieq_part/views/final.def"

[files]
synth = "build/g14/synth/tieq_part/synth.v"
def = "$layout_def"
gds = "build/g14/backend/tieq_part/views/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tieq_part.sdc"]
vars = { TIEQ_MODE = "func", TIEQ_GRADE = "g14" }

[[mode]]
name = "shift"
sdc = ["constraints/tieq_part.sdc"]
vars = { TIEQ_MODE = "shift", TIEQ_GRADE = "g14" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The bank's memory at the top, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Partition port budgets, from the specification's Release 2.0, Partition port budgets.
# The first entry that names a port binds it, so the scan ports come first.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["prof_phase", "prof_data"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "rst_smp_n"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
