# Havel-TIEQ partition, release 1.2: sign-off configuration
# Release 1.0's limits hold unchanged beside release 1.2's power goal.
include = ["signoff/tieq_part.limits.toml", "signoff/tieq_part_lp.limits.toml"]
design = "designs/tieq_part_lp.json"

# The routed layout; CI points layout_def at the placed DEF for its layout checks
[vars]
layout_def = "build/lp/backend/tieq_part/views/final.def"

[files]
synth = "build/lp/synth/tieq_part/synth.v"
def = "$layout_def"
gds = "build/lp/backend/tieq_part/views/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tieq_part.sdc"]
vars = { TIEQ_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tieq_part.sdc"]
vars = { TIEQ_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The bank's memory at the top, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Partition port budgets, from the specification's Partition port budgets.
# The first entry that names a port binds it, so the scan ports come first.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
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

# The tap accumulators are written per phase under their own gates, and the
# RTL reads their bits under the names of the taps they feed, so no register
# of the netlist keeps their names. The equivalence checker proves the
# routed netlist equal to the RTL (make equiv-routed12); what they feed rests
# on the random runs here.
[[retimed]]
registers = ["taps", "u_lms.accumulator"]
reason = "per-phase accumulators under their own gates, named by the taps they feed in the RTL"
