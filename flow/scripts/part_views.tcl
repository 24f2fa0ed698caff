# Views of the routed partition for the top: LEF and one corner's timing model

# Run once for each corner, with CORNERS naming that corner alone. With
# several corners loaded the fast view would take the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints without their driving cells, which would count the port's
# driver into every arc of the model
read_sdc $::env(VIEWS_SDC)
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
