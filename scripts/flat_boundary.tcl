# Paths across each partition's boundary, flat against the top's own timing
# on the partition's timing view, sourced by flat_timing.tcl after its timing

set path_count 5
set noted_difference 0.05

# Slack through each partition pin, as the view's session wrote it
set view [dict create]
set table [open $::env(FLAT_VIEW_SLACK)]
foreach line [split [string trim [read $table]] \n] {
  if {[llength [split $line \t]] != 3} {
    error "$::env(FLAT_VIEW_SLACK): unparsed line '$line'"
  }
  lassign [split $line \t] pin setup hold
  dict set view $pin [dict create max $setup min $hold]
}
close $table
if {![dict size $view]} {
  error "$::env(FLAT_VIEW_SLACK) holds no pin"
}

# Worst flat slack through a partition pin: over the loads inside for an
# input, over the loads outside for an output
proc flat_slack {pin side} {
  if {[get_property $pin direction] eq "input"} {
    set net [get_nets -quiet [get_full_name $pin]]
    set loads {}
  } else {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return -
    }
    set loads [get_ports -quiet -of_objects $net]
  }
  if {$net eq ""} {
    error "no net inside [get_full_name $pin]"
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![get_property $load is_hierarchical]} {
      lappend loads $load
    }
  }
  set worst -
  foreach load $loads {
    set slack [get_property $load slack_$side]
    if {$slack > 1e6} continue
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_first {rows} {
  lsort -real -index 1 [lsearch -all -inline -not -exact -index 1 $rows -]
}

set report [open $out/boundary.rpt w]
puts $report "Slack through each partition pin, flat and on the partition's timing view, $mode mode, $corner corner (ns)"
puts $report "The $path_count worst pins of each side are listed. A difference over [expr {int($noted_difference * 1000)}] ps is marked over, a pin timed on one side only one."
puts $report ""
puts $report [format "%-8s %-9s %-5s %-24s %8s %8s %8s %-5s  %s" partition direction check pin flat view flat-view "" "flat path"]
set rows 0
set marked 0
foreach part $partitions {
  foreach direction {input output} {
    set pins [get_pins $part/* -filter "direction == $direction"]
    set pins [lsearch -all -inline -not -exact [lmap pin $pins { get_full_name $pin }] $part/clk_smp]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set flat_rows {}
      set view_rows {}
      foreach name $pins {
        if {![dict exists $view $name]} {
          error "$name is missing from the view's slack table"
        }
        lappend flat_rows [list $name [flat_slack [get_pins $name] $side]]
        lappend view_rows [list $name [dict get $view $name $side]]
      }
      set chosen {}
      foreach row [lrange [worst_first $flat_rows] 0 $path_count-1] {
        lappend chosen [lindex $row 0]
      }
      foreach row [lrange [worst_first $view_rows] 0 $path_count-1] {
        if {[lindex $row 0] ni $chosen} {
          lappend chosen [lindex $row 0]
        }
      }
      if {![llength $chosen]} {
        error "no timed $check path crosses the ${direction}s of $part"
      }
      set lines {}
      foreach name $chosen {
        set flat [lindex [lsearch -inline -exact -index 0 $flat_rows $name] 1]
        set other [dict get $view $name $side]
        if {$flat eq "-" && $other eq "-"} {
          set difference -
          set mark ""
        } elseif {$flat eq "-" || $other eq "-"} {
          # Timed on one side only
          set difference -
          set mark "one"
        } else {
          set difference [format %.3f [expr {$flat - $other}]]
          set mark [expr {abs($flat - $other) > $noted_difference ? "over" : ""}]
          set flat [format %.3f $flat]
          set other [format %.3f $other]
        }
        set route ""
        set paths [find_timing_paths -through [get_pins $name] -path_delay $side]
        if {[llength $paths]} {
          set path [lindex $paths 0]
          set route "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
        set order [expr {$flat eq "-" ? 1e9 : $flat}]
        lappend lines [list $order [format "%-8s %-9s %-5s %-24s %8s %8s %8s %-5s  %s" $part $direction $check \
          [string range $name [string length $part/] end] $flat $other $difference $mark $route]]
        incr rows
        if {$mark ne ""} {
          incr marked
        }
      }
      foreach line [lsort -real -index 0 $lines] {
        puts $report [lindex $line 1]
      }
    }
  }
}
close $report
puts "FLAT-BOUNDARY $mode $corner: $rows pins listed, $marked marked"
