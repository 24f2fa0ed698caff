# History macros of the partition

# The four two-port macros stand in one column on the south core edge, with a
# routing lane between the column and the west core edge. They form two
# pairs, each an MX macro under an R0 one, so that the pins of a pair face
# each other across a register channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend memories [list [$inst getName] $inst]
  }
}
set memories [lsort -dictionary -index 0 $memories]
if { [llength $memories] != 4 } {
  utl::error FLW 901 "Expected 4 history macros, found [llength $memories]."
}

set channel $::env(MACRO_CHANNEL)
set back_gap $::env(MACRO_BACK_GAP)
set x [expr { [$core xMin] / double($dbu) + $::env(MACRO_WEST_LANE) }]
set y [expr { [$core yMin] / double($dbu) }]
set mouths {}

foreach {lower upper} $memories {
  lassign $lower lower_name lower_inst
  lassign $upper upper_name upper_inst
  set height [expr { [[$lower_inst getMaster] getHeight] / double($dbu) }]
  set width [expr { [[$lower_inst getMaster] getWidth] / double($dbu) }]

  place_macro -macro_name $lower_name -location [list $x $y] -orientation MX -exact
  set y [expr { $y + $height + $channel }]
  lappend mouths [list [expr { $x + $width }] [expr { $y - $channel }] $y]
  place_macro -macro_name $upper_name -location [list $x $y] -orientation R0 -exact
  set y [expr { $y + $height + $back_gap }]
}

# Channel mouths
# Every wire between a channel and the logic leaves through its east mouth on
# Metal3 and Metal5. Soft blockages there keep the global placer's cells off
# those tracks, while the detailed placer may still legalize into them.
set depth $::env(MACRO_MOUTH_DEPTH)
foreach mouth $mouths {
  lassign $mouth mouth_x mouth_y0 mouth_y1
  set blockage [odb::dbBlockage_create $block \
    [expr { round($mouth_x * $dbu) }] [expr { round($mouth_y0 * $dbu) }] \
    [expr { round(($mouth_x + $depth) * $dbu) }] [expr { round($mouth_y1 * $dbu) }]]
  $blockage setSoft
  utl::info FLW 903 "Soft blockage over the channel mouth at $mouth_x, $mouth_y0 to $mouth_y1."
}

foreach entry $memories {
  set inst [lindex $entry 1]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 902 "[$inst getName] [$inst getOrient] at\
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]"
}
