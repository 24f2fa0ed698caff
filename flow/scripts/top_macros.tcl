# Partitions and profile bank of the top

# West to east: the west end, P0 and P1 with a channel between, the hub,
# P2 and P3 with a channel between. P3 ends at the east core edge, and every
# partition stands unrotated on top of the south band.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set die_y0 [expr { [[$block getDieArea] yMin] / double($dbu) }]

proc snap { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  if { [$master getName] eq "tieq_part" } {
    lappend partitions [list [$inst getName] $inst]
  } else {
    lappend memories [list [$inst getName] $inst]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
set memories [lsort -dictionary -index 0 $memories]
if { [llength $partitions] != 4 || [llength $memories] != 6 } {
  utl::error FLW 951 "Expected 4 partitions and 6 bank macros,\
    found [llength $partitions] and [llength $memories]."
}

# Partitions
set part_master [[lindex $partitions 0 1] getMaster]
set part_width [expr { [$part_master getWidth] / double($dbu) }]
set part_height [expr { [$part_master getHeight] / double($dbu) }]
set channel $::env(TOP_PART_CHANNEL)
set part_y [snap [expr { $die_y0 + $::env(TOP_SOUTH_BAND) }] 3.78]
set part_x [list \
  [snap [expr { $core_x0 + $::env(TOP_WEST_END) }] 0.48] \
  [snap [expr { $core_x0 + $::env(TOP_WEST_END) + $part_width + $channel }] 0.48] \
  [snap [expr { $core_x1 - 2 * $part_width - $channel }] 0.48] \
  [snap [expr { $core_x1 - $part_width }] 0.48]]
foreach entry $partitions x $part_x {
  place_macro -macro_name [lindex $entry 0] -location [list $x $part_y] -orientation R0 -exact
}

# Hub between P1 and P2
set hub_x0 [expr { [lindex $part_x 1] + $part_width }]
set hub_x1 [lindex $part_x 2]
set hub_y0 $part_y

# Profile bank: two columns of three. The lowest row faces the south band,
# and the upper two face each other across a register channel (R0 over MX).
set memory_master [[lindex $memories 0 1] getMaster]
set memory_width [expr { [$memory_master getWidth] / double($dbu) }]
set memory_height [expr { [$memory_master getHeight] / double($dbu) }]
set column_gap $::env(TOP_BANK_COLUMN_GAP)
set side [expr { ($hub_x1 - $hub_x0 - 2 * $memory_width - $column_gap) / 2.0 }]
if { $side < 0 } {
  utl::error FLW 952 "The bank's two columns do not fit in the hub ([expr { $hub_x1 - $hub_x0 }] um)."
}
set column_x [list [snap [expr { $hub_x0 + $side }] 0.48] \
  [snap [expr { $hub_x1 - $side - $memory_width }] 0.48]]
set row_y0 [snap [expr { $hub_y0 + $::env(TOP_BANK_SOUTH_CHANNEL) }] 0.42]
set row_y1 [snap [expr { $row_y0 + $memory_height + $::env(MACRO_BACK_GAP) }] 0.42]
set row_y2 [snap [expr { $row_y1 + $memory_height + $::env(MACRO_CHANNEL) }] 0.42]
set rows [list [list $row_y0 R0] [list $row_y1 MX] [list $row_y2 R0]]

set index 0
foreach x $column_x {
  foreach row $rows {
    lassign $row y orient
    place_macro -macro_name [lindex $memories $index 0] -location [list $x $y] \
      -orientation $orient -exact
    incr index
  }
}

# The gaps beside and between the bank's columns carry the wires from the
# upper rows' channel and from the hub's logic down to the south band. Soft
# blockages keep the placer's cells out of them, so they stay free for routing.
set stack_y1 [expr { $row_y2 + $memory_height }]
set gaps [list [list $hub_x0 [lindex $column_x 0]] \
  [list [expr { [lindex $column_x 0] + $memory_width }] [lindex $column_x 1]] \
  [list [expr { [lindex $column_x 1] + $memory_width }] $hub_x1]]
foreach gap $gaps {
  lassign $gap x0 x1
  set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($hub_y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($stack_y1 * $dbu) }]]
  $blockage setSoft
}

foreach entry [concat $partitions $memories] {
  set inst [lindex $entry 1]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 953 "[$inst getName] [$inst getOrient] at\
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]"
}
