# Standard-cell area of a database, for the floorplan check

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" && ![$master isFiller] } {
    set area [expr { $area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu) }]
  }
}
set file [open $::env(FLOW_AREA) w]
puts $file [format "area_um2 %.1f" $area]
close $file
