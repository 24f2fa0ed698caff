# Slack through each partition pin in the top's own timing, with the
# partition's timing view in place of its netlist

set corner $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Libraries of the corner, with the partition's view
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
} elseif {$corner eq "fast"} {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
} else {
  error "FLAT_CORNER must be slow or fast, not '$corner'"
}
read_liberty $::env(FLAT_PART_LIB)

# The top's netlist and parasitics, as in the flat session
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tieq_top
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
puts "top on the partition's view $::env(TIEQ_MODE) $corner: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Slack at every partition pin but the clock, - where no path is timed
set table [open $::env(FLAT_VIEW_SLACK) w]
set pins 0
foreach cell [get_cells -filter "ref_name == tieq_part"] {
  foreach pin [get_pins -of_objects $cell] {
    set name [get_full_name $pin]
    if {[string match */clk_smp $name]} continue
    set slacks {}
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      lappend slacks [expr {$slack > 1e6 ? "-" : [format %.4f $slack]}]
    }
    puts $table [join [list $name {*}$slacks] \t]
    incr pins
  }
}
close $table
if {$pins == 0} {
  error "no partition pin found"
}
puts "BOUNDARY-VIEW slack of $pins partition pins written"
