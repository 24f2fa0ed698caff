# Partition clock pins against the top's registers, then release 1.0's repair
#
# As release 1.2's alignment (top_cts_lp.tcl): each partition's clock pin is
# delayed by buffers until the partition's registers arrive, on average,
# with the top's own registers. One buffer at the slow corner moves them by
# about a quarter of a nanosecond, so a buffer that leaves them further from
# the top's registers than they were is taken out again. On release 2.0's
# top one buffer moves them from 0.03 ns early to 0.2 ns late, which puts
# the block's mean register arrival late enough at the fast corner that the
# output ports, launched by the top's registers, miss hold in the flat
# timing.

set ::clock_tree_built 1
source $::env(TOP_BUDGET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_PARTITION_INSERTION)

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk_smp ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of clk_smp at [get_full_name $pin] at the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

proc partition_insertion {corner slew} {
  set table [dict get $::partition_insertion $corner]
  foreach {low low_mean high high_mean} $table {
    if {$slew <= $high} break
  }
  set slew [expr {min($slew, $high)}]
  expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low) / ($high - $low)}
}

proc register_offset {pin corner} {
  set slew [get_property $pin slew_max_rise]
  expr {[pin_arrival $pin $corner] + [partition_insertion $corner $slew] - [mean_clock_arrival clk_smp $corner]}
}

# Delay at the slow corner, where the offsets are largest
set align_corner slow
set align_cell sg13g2_buf_2
set align_limit 12
foreach part [lsort [lmap cell [get_cells -filter "ref_name == tieq_part"] { get_full_name $cell }]] {
  set pin [get_pins $part/clk_smp]
  set offset [register_offset $pin $align_corner]
  set count 0
  while {$offset < 0.0} {
    if {$count == $align_limit} {
      error "$part: registers still [format %.3f [expr {-$offset}]] ns early after $count buffers"
    }
    set buffer [insert_buffer -buffer_cell $align_cell -load_pins [list $pin] \
      -buffer_name ${part}_clock_delay -net_name ${part}_clock_delay]
    estimate_parasitics -placement
    set next [register_offset $pin $align_corner]
    if {abs($next) >= abs($offset)} {
      set name [get_full_name $buffer]
      remove_buffers $name
      estimate_parasitics -placement
      set after [register_offset $pin $align_corner]
      if {abs($after - $offset) > 0.001} {
        error "$part: taking out $name left the registers at [format %+.3f $after] ns, not [format %+.3f $offset]"
      }
      puts [format "partition clock %s: a buffer would move the registers from %+.3f to %+.3f ns, so it is left out" \
        $part $offset $next]
      break
    }
    set_dont_touch $buffer
    set offset $next
    incr count
  }
  puts [format "partition clock %s: %d buffers, registers' mean %+.3f ns (slow), %+.3f ns (fast) from the top's" \
    $part $count $offset [register_offset $pin fast]]
}

source $::env(FLOW_SCRIPTS)/top_cts.tcl
