# Diodes at the input pins

# The partition's abstract carries no antenna areas, so the top cannot see
# the gates behind an input pin and may run a long wire into it. Each input
# gets a diode of its own in the free site nearest to its pin, kept from
# later repairs by dont_touch. The diodes go into gaps that are already free,
# because legalizing them over the crowded edge rows moved clock buffers by
# hundreds of microns.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_DIODE_CELL)]
set width [$master getWidth]

# free stretches of each row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach y [dict keys $rows] {
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
set gaps {}
dict for {y span} $rows {
  lassign $span row_start row_end
  set x $row_start
  set cells {}
  if { [dict exists $taken $y] } {
    set cells [lsort -integer -index 0 [dict get $taken $y]]
  }
  foreach cell $cells {
    lassign $cell start end
    if { $start - $x >= $width } {
      lappend gaps [list $y $x $start]
    }
    set x [expr { max($x, $end) }]
  }
  if { $row_end - $x >= $width } {
    lappend gaps [list $y $x $row_end]
  }
}

set diodes {}
foreach port [$block getBTerms] {
  if { [$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" } {
    continue
  }
  set net [$port getNet]
  set pins [$port getBPins]
  if { $net eq "NULL" || [llength $pins] == 0 } {
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  # nearest gap, by Manhattan distance from the pin
  set best -1
  set best_distance 0
  set index 0
  foreach gap $gaps {
    lassign $gap y start end
    set x [expr { min(max($pin_x, $start), $end - $width) }]
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
      set best_x $x
    }
    incr index
  }
  if { $best < 0 } {
    utl::error FLW 972 "No free site left for the diode of [$port getName]."
  }
  lassign [lindex $gaps $best] y start end
  set x [expr { $start + (($best_x - $start) / $site_width) * $site_width }]

  set name "port_diode_[string map {[ _ ] {}} [$port getName]]"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diodes $name

  # split the gap around the diode
  set rest {}
  if { $x - $start >= $width } {
    lappend rest [list $y $start $x]
  }
  if { $end - ($x + $width) >= $width } {
    lappend rest [list $y [expr { $x + $width }] $end]
  }
  set gaps [lreplace $gaps $best $best {*}$rest]
}

global_connect
set_dont_touch [get_cells $diodes]
detailed_placement
check_placement
utl::info FLW 971 "[llength $diodes] diodes placed at the input pins."
