# History macros of the partition

# The four two-port macros stand in one column against the west and south
# core edges. They form two pairs, each an MX macro under an R0 one, so that
# the pins of a pair face each other across a register channel.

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
set x [expr { [$core xMin] / double($dbu) }]
set y [expr { [$core yMin] / double($dbu) }]

foreach {lower upper} $memories {
  lassign $lower lower_name lower_inst
  lassign $upper upper_name upper_inst
  set height [expr { [[$lower_inst getMaster] getHeight] / double($dbu) }]

  place_macro -macro_name $lower_name -location [list $x $y] -orientation MX -exact
  set y [expr { $y + $height + $channel }]
  place_macro -macro_name $upper_name -location [list $x $y] -orientation R0 -exact
  set y [expr { $y + $height + $back_gap }]
}

foreach entry $memories {
  set inst [lindex $entry 1]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 902 "[$inst getName] [$inst getOrient] at\
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]"
}
