# Layer capacities and input diodes ahead of global routing

# The capacities of placement are kept in the database, so the routing
# stage sets its own here.
source $::env(FASTROUTE_TCL)

if { [env_var_exists_and_non_empty PORT_DIODE_CELL] } {
  source $::env(FLOW_SCRIPTS)/part_port_diodes.tcl
}
