# After the floorplan: clock gates, then the scan swap

source $::env(FLOW_SCRIPTS)/clock_gates.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
