# Layer capacities and the partitions' diodes ahead of global routing

# The capacities of placement are kept in the database, so the routing
# stage sets its own here.
source $::env(FASTROUTE_TCL)

if { [env_var_exists_and_non_empty BLOCK_DIODE_CELL] } {
  source $::env(FLOW_SCRIPTS)/top_block_diodes.tcl
}

