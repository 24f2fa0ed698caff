# Setup repair at placement

# The stock flow repairs only slew and load before the clock tree. A setup
# pass here lets the placed levels be judged at the real clock, and the
# detailed placer legalizes what it adds.
repair_timing_helper -setup
