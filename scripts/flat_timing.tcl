# Flat timing of the routed top with the routed partition's netlist and
# parasitics under each of its four instances

set mode $::env(TIEQ_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Libraries of the corner
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
}

# Both levels' netlists, linked flat
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tieq_top

# Constraints as the sign-off reads them, behind a built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Parasitics of each level, the partition's once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach part {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $part $::env(FLAT_PART_SPEF)
}

# Results
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(FLAT_OUT)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(FLAT_OUT)/hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "flat timing $mode $corner: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
if {$setup < 0 || $hold < 0} {
  puts "FLAT-TIMING FAIL $mode $corner"
  exit 1
}
puts "FLAT-TIMING PASS $mode $corner"
