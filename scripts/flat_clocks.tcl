# Clock arrival at every sink of the flat block, sourced by flat_timing.tcl
# after its timing

# Bound on the top's registers at a partition's ports, against the
# partition's mean register arrival
set late_launch $::env(FLAT_LATE_LAUNCH)
set early_capture $::env(FLAT_EARLY_CAPTURE)

# A sink's arrival is taken midway between its early and late arrival, as
# the port budgets take the registers' mean.
proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Sinks by clock and group
set sink_pin [dict create]
set memories [dict create]
set groups [dict create]
foreach clock {clk_smp hclk} {
  if {[llength [all_registers -clock $clock -fall_clock $clock -clock_pins]]} {
    error "$clock has sinks on its falling edge, which this report does not handle"
  }
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set level top
    regexp {^([^/]+)/} $name -> level
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set kind memories
      dict set memories $name 1
    } else {
      set kind registers
      dict set sink_pin $name $pin
    }
    dict lappend groups [list $clock $level $kind] [midway $pin]
  }
}
foreach clock {clk_smp hclk} {
  if {![llength [dict filter $groups key [list $clock *]]]} {
    error "no sink of $clock found"
  }
}

# Registers that launch into a net, back through logic. A memory ends the
# search like a register but is no sink of the bound.
proc launchers {net} {
  upvar 1 visited visited found found
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_property $pin is_hierarchical]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    if {[dict exists $::sink_pin $name]} {
      dict set found $name 1
      continue
    }
    if {[dict exists $::memories $name]} continue
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set next [get_nets -quiet -of_objects $input]
      if {$next ne ""} {
        launchers $next
      }
    }
  }
}

# Registers that capture from a net, forward through logic
proc capturers {net} {
  upvar 1 visited visited found found
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $::sink_pin $name]} {
      dict set found $name 1
      continue
    }
    if {[dict exists $visited $name] || [dict exists $::memories $name]} continue
    dict set visited $name 1
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        capturers $next
      }
    }
  }
}

# Report
set report [open $out/clocks.rpt w]
puts $report "Clock arrival at the sinks, $mode mode, $corner corner (ns, midway between early and late)"
puts $report ""
puts $report [format "%-8s %-20s %6s %7s %7s %7s %7s" clock group sinks min max mean skew]
foreach clock {clk_smp hclk} {
  set all {}
  foreach key [lsort [dict keys [dict filter $groups key [list $clock *]]]] {
    lassign $key - level kind
    set times [lsort -real [dict get $groups $key]]
    lappend all {*}$times
    puts $report [format "%-8s %-20s %6d %7.3f %7.3f %7.3f %7.3f" $clock "$level $kind" [llength $times] \
      [lindex $times 0] [lindex $times end] [mean $times] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  set all [lsort -real $all]
  puts $report [format "%-8s %-20s %6d %7.3f %7.3f %7.3f %7.3f" $clock "every sink" [llength $all] \
    [lindex $all 0] [lindex $all end] [mean $all] [expr {[lindex $all end] - [lindex $all 0]}]]
}

# Top registers at each partition's ports, against the partition's mean
puts $report ""
puts $report "Top registers on each partition's port paths (clk_smp), offset from the partition's mean register arrival"
puts $report "Bound: launch at most $late_launch ns later, capture at most $early_capture ns earlier"
puts $report ""
puts $report [format "%-8s %7s %7s %8s %8s %-5s %8s %8s %8s %-5s" partition mean launch earliest latest "" capture earliest latest ""]
set over {}
foreach part $partitions {
  set reference [mean [dict get $groups [list clk_smp $part registers]]]
  set visited [dict create]
  set found [dict create]
  foreach pin [get_pins $part/* -filter "direction == input"] {
    if {[get_full_name $pin] eq "$part/clk_smp"} continue
    launchers [get_nets -quiet -of_objects $pin]
  }
  set launch [dict keys $found]
  set visited [dict create]
  set found [dict create]
  foreach pin [get_pins $part/* -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      capturers $net
    }
  }
  set capture [dict keys $found]
  if {![llength $launch] || ![llength $capture]} {
    error "no top register found on the port paths of $part"
  }

  set row [format "%-8s %7.3f" $part $reference]
  foreach side {launch capture} {
    set offsets {}
    foreach name [set $side] {
      lappend offsets [list [expr {[midway [dict get $sink_pin $name]] - $reference}] $name]
    }
    set offsets [lsort -real -index 0 $offsets]
    lassign [lindex $offsets 0] earliest earliest_name
    lassign [lindex $offsets end] latest latest_name
    if {$side eq "launch" && $latest > $late_launch} {
      set flag over
      lappend over "$part: $latest_name launches [format %.3f $latest] ns after the mean"
    } elseif {$side eq "capture" && -$earliest > $early_capture} {
      set flag over
      lappend over "$part: $earliest_name captures [format %.3f [expr {-$earliest}]] ns before the mean"
    } else {
      set flag ""
    }
    append row [format " %7d %8.3f %8.3f %-5s" [llength $offsets] $earliest $latest $flag]
  }
  puts $report $row
}
close $report

if {[llength $over]} {
  foreach line $over {
    puts "over the bound: $line"
  }
  puts "FLAT-CLOCKS FAIL $mode $corner"
  set failed 1
} else {
  puts "FLAT-CLOCKS PASS $mode $corner"
}
