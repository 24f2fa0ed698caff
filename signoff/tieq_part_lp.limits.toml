# Havel-TIEQ partition, release 1.2: the specification's power target
#
# Included beside tieq_part.limits.toml, whose limits hold unchanged. The
# workload is the bench's, which stays as released.
kind = "block"
kit = "ihp-sg13g2"

# Release 1.1 drew 36.92 mW a partition on the workload
[[goal]]
figure = "power_mw"
max = 33.0
