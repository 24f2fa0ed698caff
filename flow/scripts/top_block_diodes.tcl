# Diodes at the partitions' pins

# Each partition input gets a diode in the free site nearest to its pin, and
# so does each gate that a partition output drives, so that no long wire of
# the top charges a gate that only a higher metal will join to a diffusion.
# The diodes go into gaps that are already free and are kept from later
# repairs by dont_touch, as in the partition.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(BLOCK_DIODE_CELL)]
set width [$master getWidth]
set rows_list [$block getRows]
set row_height [[[lindex $rows_list 0] getSite] getHeight]
set site_width [[[lindex $rows_list 0] getSite] getWidth]

# Free stretches of each row, by row origin
set rows {}
foreach row $rows_list {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set taken {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set gaps {}
foreach y $row_ys {
  set cells {}
  if { [dict exists $taken $y] } {
    set cells [lsort -integer -index 0 [dict get $taken $y]]
  }
  foreach span [lsort -integer -index 0 [dict get $rows $y]] {
    lassign $span x row_end
    foreach cell $cells {
      lassign $cell start end
      if { $end <= $x || $start >= $row_end } {
        continue
      }
      if { $start - $x >= $width } {
        dict lappend gaps $y [list $x $start]
      }
      set x [expr { max($x, $end) }]
    }
    if { $row_end - $x >= $width } {
      dict lappend gaps $y [list $x $row_end]
    }
  }
}

# Puts a diode on net in the free site nearest to (x, y), in database units
set diodes {}
proc place_diode { net x y name } {
  upvar 1 gaps gaps row_ys row_ys width width site_width site_width block block master master diodes diodes
  set best_distance -1
  foreach row_y $row_ys {
    set row_distance [expr { abs($row_y - $y) }]
    if { $best_distance >= 0 && $row_distance >= $best_distance } {
      continue
    }
    if { ![dict exists $gaps $row_y] } {
      continue
    }
    set index 0
    foreach gap [dict get $gaps $row_y] {
      lassign $gap start end
      set gap_x [expr { min(max($x, $start), $end - $width) }]
      set distance [expr { abs($gap_x - $x) + $row_distance }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best_distance $distance
        set best [list $row_y $index $gap_x]
      }
      incr index
    }
  }
  if { $best_distance < 0 } {
    utl::error FLW 982 "No free site left for the diode $name."
  }
  lassign $best row_y index gap_x
  lassign [lindex [dict get $gaps $row_y] $index] start end
  set site_x [expr { $start + (($gap_x - $start) / $site_width) * $site_width }]

  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $site_x $row_y
  $diode setPlacementStatus PLACED
  lappend diodes $name

  # split the gap around the diode
  set rest {}
  if { $site_x - $start >= $width } {
    lappend rest [list $start $site_x]
  }
  if { $end - ($site_x + $width) >= $width } {
    lappend rest [list [expr { $site_x + $width }] $end]
  }
  dict set gaps $row_y [lreplace [dict get $gaps $row_y] $index $index {*}$rest]
}

# Partition pins, but for their clocks
set clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(BLOCK_DIODE_MASTER)"]] {
  if { [get_property $pin is_register_clock] } {
    dict set clock_pins [get_full_name $pin] 1
  }
}
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(BLOCK_DIODE_MASTER) } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [dict exists $clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      set name "block_diode_[incr count]"
      place_diode $net $x $y $name
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { $sink eq $iterm || ![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock] } {
          continue
        }
        lassign [$sink getAvgXY] found x y
        set name "block_diode_[incr count]"
        place_diode $net $x $y $name
      }
    }
  }
}

global_connect
set_dont_touch [get_cells $diodes]
detailed_placement
check_placement
utl::info FLW 981 "[llength $diodes] diodes placed at the partitions' pins."
