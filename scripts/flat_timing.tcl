# Flat timing of the routed top with the routed partition's netlist and
# parasitics under each of its four instances

source [file dirname [info script]]/flat_load.tcl

# Setup and hold
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "flat timing $mode $corner: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
set failed 0
if {$setup < 0 || $hold < 0} {
  puts "FLAT-TIMING FAIL $mode $corner"
  set failed 1
} else {
  puts "FLAT-TIMING PASS $mode $corner"
}

# Clock arrival at every sink, and paths across the partitions' boundaries
source [file dirname [info script]]/flat_clocks.tcl
source [file dirname [info script]]/flat_boundary.tcl
exit $failed
