# Synthesis of one level with gatesyn, driven by the root Makefile's SYNTH_* variables

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries: the cells first, since the first file sets the units, then the memories
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_LEF)
set_dont_use -quiet $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers stay as the RTL writes them, true polarity, none merged or
# dropped as constant, so that later checks pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates
# An instantiated gate whose enable synthesis can prove constant would be
# dropped, so every one of them is held.
set held_gates [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]
puts "clock gates held: [llength $held_gates]"
if {[llength $held_gates]} {
  set_dont_touch $held_gates
}

synthesize -stages $out/stages

# Netlist and equivalence reference
write_netlist $out/synth.v
write_reference $out/reference.v
write_register_record $out/registers.tsv

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt

# Cell counts
set cells [get_cells *]
set buffers 0
set inverters 0
set ties 0
set macros {}
set blocks 0
set gates 0
set area 0.0
set macro_area 0.0
foreach cell $cells {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]

  # A hardened block stands as a box without area
  if {$cell_area eq ""} {
    lappend macros $cell
    incr blocks
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  } elseif {[string match sg13g2_tie* $master]} {
    incr ties
  } elseif {$master eq $::env(SYNTH_CLOCK_GATE)} {
    incr gates
  } elseif {![string match sg13g2_* $master]} {
    lappend macros $cell
    set macro_area [expr {$macro_area + $cell_area}]
  }
}
set counts [open $out/counts.txt w]
puts $counts "design $top"
puts $counts "cells [expr {[llength $cells] - $blocks}]"
puts $counts "buffers $buffers"
puts $counts "inverters $inverters"
puts $counts "tie_cells $ties"
puts $counts "logic_cells [expr {[llength $cells] - $buffers - $ties - $blocks}]"
puts $counts "blocks $blocks"
puts $counts "macros [expr {[llength $macros] - $blocks}]"
puts $counts "clock_gates $gates"
foreach clock [all_clocks] {
  set flops [all_registers -clock $clock -cells -edge_triggered]
  puts $counts "flops_[get_name $clock] [llength [delete_from_list $flops $macros]]"
}
puts $counts "area_um2 [format %.1f $area]"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
puts $counts "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $counts "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $counts
