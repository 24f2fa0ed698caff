# Havel-TIEQ top level, release 2.0 (the 1.4 GS/s grade): sign-off configuration
include = ["signoff/tieq_top_g14.limits.toml"]
design = "designs/tieq_top_g14.json"

# The partition's views: the placement's abstract until the routed views exist
[vars]
part_views = "build/g14/backend/tieq_part/views"
# The routed layout; CI points layout_def at the placed DEF for its layout checks
layout_def = "build/g14/backend/tieq_top/views/final.def"

[files]
synth = "build/g14/synth/tieq_top/synth.v"
def = "$layout_def"
gds = "build/g14/backend/tieq_top/views/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tieq_top.sdc"]
vars = { TIEQ_MODE = "func", TIEQ_GRADE = "g14" }

[[mode]]
name = "shift"
sdc = ["constraints/tieq_top.sdc"]
vars = { TIEQ_MODE = "shift", TIEQ_GRADE = "g14" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "tieq_part"
lef = "$part_views/tieq_part.lef"
gds = "$part_views/final.gds"
lib = { slow = "$part_views/tieq_part_slow.lib", typical = "$part_views/tieq_part_typ.lib", fast = "$part_views/tieq_part_fast.lib" }
# The partition's own whole run, in which DRC and LVS passed on this GDS
report = "build/signoff/tieq_part_g14/report.json"

# The kit's extra rules run on one core each and take over an hour on the
# 6.7 mm2 strip; a release of over 10,000 cells leaves them out too, and the
# partition's own run checks them on its layout
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The chip's grid continues the TopMetal2 straps at the strip's east and west
# edges, so the top is fed there alone (both ends of each 10 um strap)
[power]
sources.VDD = [["TopMetal2", 1.0, 118.78], ["TopMetal2", 5801.72, 118.78], ["TopMetal2", 1.0, 268.78], ["TopMetal2", 5801.72, 268.78], ["TopMetal2", 1.0, 418.78], ["TopMetal2", 5801.72, 418.78], ["TopMetal2", 1.0, 568.78], ["TopMetal2", 5801.72, 568.78], ["TopMetal2", 1.0, 718.78], ["TopMetal2", 5801.72, 718.78], ["TopMetal2", 1.0, 868.78], ["TopMetal2", 5801.72, 868.78], ["TopMetal2", 1.0, 1018.78], ["TopMetal2", 5801.72, 1018.78]]
sources.VSS = [["TopMetal2", 1.0, 43.78], ["TopMetal2", 5801.72, 43.78], ["TopMetal2", 1.0, 193.78], ["TopMetal2", 5801.72, 193.78], ["TopMetal2", 1.0, 343.78], ["TopMetal2", 5801.72, 343.78], ["TopMetal2", 1.0, 493.78], ["TopMetal2", 5801.72, 493.78], ["TopMetal2", 1.0, 643.78], ["TopMetal2", 5801.72, 643.78], ["TopMetal2", 1.0, 793.78], ["TopMetal2", 5801.72, 793.78], ["TopMetal2", 1.0, 943.78], ["TopMetal2", 5801.72, 943.78], ["TopMetal2", 1.0, 1093.78], ["TopMetal2", 5801.72, 1093.78]]

# Clock-domain crossings, all of the AHB handshake and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_ctrl.ack"]
reason = "request and acknowledge of the four-phase AHB handshake, each into tieq_sync"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
modes = ["func"]
reason = "an outside pin, into tieq_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
reason = "the synchronized sample-domain reset, whose state reaches the AHB side through tieq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.rdata"]
to = ["u_ahb_slave.hrdata"]
reason = "held read data, loaded only while the request is high and the acknowledge low, and taken after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_addr", "u_ahb_slave.hold_wdata", "u_ahb_slave.hold_write"]
reason = "held address, write flag and write data, loaded only while request and acknowledge are low, and used after the synchronized request rises"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "only htrans[1] tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, which both get a zero wait-state OKAY"
