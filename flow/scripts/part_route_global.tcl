# Layer capacities and input diodes ahead of global routing

# The capacities of placement are kept in the database, so the routing
# stage sets its own here.
source $::env(FASTROUTE_TCL)

if { [env_var_exists_and_non_empty PORT_DIODE_CELL] } {
  source $::env(FLOW_SCRIPTS)/part_port_diodes.tcl
}

# Gcells cut by the memories' side edges
# A gcell column that a memory's side edge leaves only a few free tracks in
# still gets them counted, and the router then packs the wires that hug the
# macro into it. Closing Metal2 and Metal4 there moves them one gcell out,
# where the tracks are whole.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell $::env(GRT_GCELL_SIZE)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  lassign [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]] x0 y0 x1 y1
  set west_line [expr { floor($x0 / $gcell) * $gcell }]
  set east_line [expr { ceil($x1 / $gcell) * $gcell }]
  foreach {left free} [list $west_line [expr { $x0 - $west_line }] \
    [expr { $east_line - $gcell }] [expr { $east_line - $x1 }]] {
    if { $free <= 0.0 || $free >= $gcell / 2 } {
      continue
    }
    foreach layer {Metal2 Metal4} {
      set_global_routing_region_adjustment [list $left $y0 [expr { $left + $gcell }] $y1] \
        -layer $layer -adjustment 1.0
    }
  }
}
