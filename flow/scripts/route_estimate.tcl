# Global route of a placed level, to judge the bands before the clock tree
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/route_estimate_congestion.rpt -allow_congestion -verbose
write_guides $::env(RESULTS_DIR)/route_estimate.guide
