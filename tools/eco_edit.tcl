# The router's own commands for an edit of a routed layout, sourced by the
# ECO stage

# Global route of the layout as it stands, which opens the edit session
proc eco_open_session { } {
  return [follow_edits]
}

proc eco_take_netlist { netlist } {
  return [update_netlist $netlist]
}

# Place what changed, route it globally and in detail, extract
proc eco_route_edits { route_args extract_args } {
  return [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
}

# Repair on the extracted routes, with the further rounds for misses that
# are closing
proc eco_repair_routes { route_args extract_args } {
  repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args $extract_args -route_args $route_args -more_rounds
}
