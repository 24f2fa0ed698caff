# Wires that cross the cuts beside the hub, by band

# A net crosses a cut when its pins lie on both sides of it. It is counted in
# the north band when the mean height of its pins lies above the middle of the
# strip, else in the south band.
read_db $::env(BAND_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2.0 }]

set hub_edges {}
foreach name {u_part1 u_part2} side {xMax xMin} {
  lappend hub_edges [[[$block findInst $name] getBBox] $side]
}

foreach cut $hub_edges label {west east} {
  set north 0
  set south 0
  foreach net [$block getNets] {
    if { [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set xs [lsort -integer $xs]
    if { [lindex $xs 0] < $cut && [lindex $xs end] > $cut } {
      set mean [expr { [tcl::mathop::+ {*}$ys] / double([llength $ys]) }]
      if { $mean > $middle } {
        incr north
      } else {
        incr south
      }
    }
  }
  puts "cut $label of the hub at [format %.1f [expr { $cut / double($dbu) }]] um: north $north, south $south"
}
