# Timing of an asynchronous clear at the macros whose contents survive the
# reset: the flat block of flat_timing.tcl with the timer's preset and clear
# arcs turned on, so that a path runs from the reset's launching register
# through a register's clear pin and out of its Q. Reports setup and hold of
# every such path that ends at an input pin of the named macros or at the
# enable of the named clock gates. The verdict line reads
#   FLAT-CLEAR PASS|FAIL <mode> <corner>: ...
# Every register whose output reaches those pins is listed, and each of its
# clear and preset pins is either held at 1 by the netlist or the mode's
# constants, or active. A slack below zero fails, and so does an active
# clear pin on which the search finds no path.

source [file dirname [info script]]/flat_load.tcl

proc fail_now {message} {
  global mode corner
  puts "FLAT-CLEAR FAIL $mode $corner: $message"
  exit 1
}

set macros [get_cells -quiet $::env(CLEAR_MACROS)]
set gates [get_cells -quiet $::env(CLEAR_GATES)]
if {[llength $macros] == 0} { fail_now "no macro matches $::env(CLEAR_MACROS)" }
if {[llength $gates] == 0} { fail_now "no clock gate matches $::env(CLEAR_GATES)" }

# Every input pin of the macros but their clocks, and each gate's enable
set macro_pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![get_property $pin is_register_clock]} {
    lappend macro_pins $pin
  }
}
set gate_pins [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
if {[llength $gate_pins] != [llength $gates]} { fail_now "a clock gate has no GATE pin" }
set ends [concat $macro_pins $gate_pins]

# Registers and latches whose output reaches those pins, found with the
# clear arcs still off, so that the cone ends at their clock pins
set cone {}
foreach start [get_fanin -to $ends -flat -startpoints_only] {
  if {[get_property $start is_register_clock]} {
    lappend cone [get_cells -of_objects $start]
  }
}
set cone [lsort -unique -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $cone]
if {[llength $cone] == 0} { fail_now "no register reaches the macros' pins or the gates' enables" }

# A clear pin is active unless the netlist or the mode's constants hold it
# at 1
set active {}
set held 0
foreach cell $cone {
  foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      incr held
    } else {
      lappend active $pin
    }
  }
}
puts "clear timing $mode $corner: [llength $macros] macros ([llength $macro_pins] input pins), [llength $gates] clock gates; [llength $cone] registers reach them, with [llength $active] active clear pins and $held held at 1"

# The internal reset's ordinary paths, from the register that launches it
# into the gates' enables and into the data inputs of those registers, which
# a synchronous clear uses. The flat timing judges them; they are listed
# here beside the clear.
set reset_source [get_pins -quiet $::env(CLEAR_RESET_SOURCE)]
if {[llength $reset_source] != 1} { fail_now "the reset's source $::env(CLEAR_RESET_SOURCE) matches [llength $reset_source] pins" }
set cone_data [get_pins -quiet -of_objects $cone -filter "lib_pin_name == D"]
foreach {check delay} {setup max hold min} {
  foreach {kind pins} [list "the gates' enables" $gate_pins "the registers' data inputs" $cone_data] {
    set paths [find_timing_paths -path_delay $delay -from $reset_source -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts "clear timing $mode $corner: internal reset, $check into $kind [format %+.3f [get_property $path slack]] ns at [get_full_name [get_property $path endpoint]]"
    } else {
      puts "clear timing $mode $corner: internal reset, $check into $kind: no path"
    }
  }
}

set sta_preset_clear_arcs_enabled 1

# Every active clear pin must be found on a path into the macros or gates,
# and each path's setup and hold slack must be met
set table [open $out/clear_paths.tsv w]
puts $table "clear_pin\tcheck\tinto\tslack_ns\tendpoint\tstartpoint"
set worst [dict create]
set failed 0
foreach pin $active {
  set name [get_full_name $pin]
  set found 0
  foreach {check delay} {setup max hold min} {
    foreach {kind pins} [list macro $macro_pins gate $gate_pins] {
      set paths [find_timing_paths -path_delay $delay -through $pin -to $pins -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        continue
      }
      incr found
      set path [lindex $paths 0]
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      puts $table "$name\t$check\t$kind\t[format %.3f $slack]\t$end\t[get_full_name [get_property $path startpoint]]"
      if {![dict exists $worst $check,$kind] || $slack < [lindex [dict get $worst $check,$kind] 0]} {
        dict set worst $check,$kind [list $slack $end $name]
      }
      if {$slack < 0} { set failed 1 }
    }
  }
  if {$found == 0} {
    puts $table "$name\t-\t-\t-\t-\t-"
    puts "clear timing $mode $corner: no path through the active clear pin $name"
    set failed 1
  }
}
close $table

# Reports of the worst paths into the macros and into the gates
foreach {check delay} {setup max hold min} {
  set rpt [open $out/clear_$check.rpt w]
  puts $rpt "Paths through an active clear pin, worst three into the macros, then into the gates"
  close $rpt
  if {[llength $active]} {
    foreach pins [list $macro_pins $gate_pins] {
      report_checks -path_delay $delay -through $active -to $pins -group_path_count 3 \
        -endpoint_path_count 1 -format full_clock_expanded >> $out/clear_$check.rpt
    }
  }
}

set summary {}
foreach check {setup hold} {
  foreach kind {macro gate} {
    if {[dict exists $worst $check,$kind]} {
      lassign [dict get $worst $check,$kind] slack end name
      puts "clear timing $mode $corner: $check at the ${kind}s [format %+.3f $slack] ns at $end, through $name"
      lappend summary "$check at the ${kind}s [format %+.3f $slack] ns"
    }
  }
}
if {[llength $active] == 0} {
  set summary "no active clear reaches the macros or the gates: all $held clear pins of the [llength $cone] registers are held at 1"
} else {
  set summary "[llength $active] active clear pins; [join $summary {, }]"
}
if {$failed} {
  puts "FLAT-CLEAR FAIL $mode $corner: $summary"
} else {
  puts "FLAT-CLEAR PASS $mode $corner: $summary"
}
exit $failed
