# Havel-TIEQ top level, release 1.2: the specification's power target
#
# Included beside tieq_top.limits.toml, whose limits hold unchanged. The
# figure counts each partition copy with its own run's power.
kind = "block"
kit = "ihp-sg13g2"

# Release 1.1 drew 171.7 mW on the workload
[[goal]]
figure = "power_mw"
max = 155.0
