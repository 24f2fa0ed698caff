# Worst setup slack and failing endpoints per unit, at one corner on a routed level
#
# Reads the sign-off's own layout and parasitics of a run folder, then the
# level's constraints with the run's mode and grade.

set run $::env(UNIT_SLACK_RUN)
set corner $::env(UNIT_SLACK_CORNER)
set units $::env(UNIT_SLACK_UNITS)
set constraints $::env(UNIT_SLACK_SDC)
set libraries $::env(UNIT_SLACK_LIBS)

foreach library $libraries {
  read_liberty $library
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
source $constraints
set_propagated_clock [all_clocks]

foreach unit $units {
  set registers [get_cells -quiet "$unit.*"]
  if {![llength $registers]} {
    puts "unit-slack $unit none"
    continue
  }
  set paths [find_timing_paths -to $registers -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.952]
  set worst ""
  set failing 0
  set under 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr under
    if {$slack < 0} {
      incr failing
    }
  }
  if {$worst eq ""} {
    puts "unit-slack $unit above 0.952"
  } else {
    puts [format "unit-slack %s worst %.3f failing %d under_0.952 %d" $unit $worst $failing $under]
  }
}
puts "unit-slack done"
