# Pin placement by edge

# Each group of ports is spread evenly along a stretch of one edge, given as
# fractions of the die's width or height, in the order listed (bus bits from
# bit 0). North and south pins sit on the vertical layer, east and west pins
# on the horizontal one.

proc place_pin_group { edge from to ports } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [expr { [$die xMin] / double($dbu) }]
  set y0 [expr { [$die yMin] / double($dbu) }]
  set x1 [expr { [$die xMax] / double($dbu) }]
  set y1 [expr { [$die yMax] / double($dbu) }]

  set names {}
  foreach port $ports {
    set matched [get_ports $port]
    if { [llength $matched] == 0 } {
      utl::error FLW 911 "Pin group on the $edge edge: no port matches $port."
    }
    set group {}
    foreach object $matched {
      lappend group [get_full_name $object]
    }
    lappend names {*}[lsort -dictionary $group]
  }

  if { $edge eq "north" || $edge eq "south" } {
    set layer $::env(PIN_LAYER_VERTICAL)
    set pitch 0.48
    set start [expr { $x0 + $from * ($x1 - $x0) }]
    set end [expr { $x0 + $to * ($x1 - $x0) }]
    set size {0.24 1.0}
  } else {
    set layer $::env(PIN_LAYER_HORIZONTAL)
    set pitch 0.42
    set start [expr { $y0 + $from * ($y1 - $y0) }]
    set end [expr { $y0 + $to * ($y1 - $y0) }]
    set size {1.0 0.24}
  }
  set count [llength $names]
  set step [expr { ($end - $start) / max($count, 1) }]
  if { $step < 2 * $pitch } {
    utl::error FLW 912 "$count pins do not fit on the $edge edge from $from to $to."
  }

  set index 0
  foreach name $names {
    # centre of each slot, snapped to the layer's track
    set along [expr { $start + ($index + 0.5) * $step }]
    set along [expr { round($along / $pitch) * $pitch }]
    switch $edge {
      north { set location [list $along [expr { $y1 - 0.5 }]] }
      south { set location [list $along [expr { $y0 + 0.5 }]] }
      east  { set location [list [expr { $x1 - 0.5 }] $along] }
      west  { set location [list [expr { $x0 + 0.5 }] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

source $::env(PIN_PLAN)
