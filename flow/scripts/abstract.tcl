# Abstract of the placed partition: LEF and one corner's timing view

# Run once for each corner, with CORNERS naming that corner alone. With
# several corners loaded the fast view would take the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# The constraints without their driving cells, which would count the port's
# driver into every arc of the view
read_sdc $::env(ABSTRACT_SDC)
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
