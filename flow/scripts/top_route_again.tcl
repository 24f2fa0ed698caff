# Global route of the repaired netlist

# The incremental routes after repair left the nets of the new hold buffers
# in gcells that were already full, by one track each. A whole route of the
# repaired netlist has the room, so the top is routed once more. Its new
# topology moves a few long paths into the hub, which get one more repair
# before the last route.
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
repair_design_helper
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# The route that detailed routing follows
global_route -congestion_iterations 100 -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt

# Antennas
repair_antennas
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
