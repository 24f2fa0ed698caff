# One corner's parasitics of a routed level

read_db $::env(EXTRACT_ODB)
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
