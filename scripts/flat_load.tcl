# The routed top with the routed partition's netlist and parasitics under
# each of its four instances, constrained as the sign-off reads it; sourced
# by flat_timing.tcl and clear_timing.tcl

set mode $::env(TIEQ_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Libraries of the corner
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
} elseif {$corner eq "fast"} {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
} else {
  error "FLAT_CORNER must be slow or fast, not '$corner'"
}

# Both levels' netlists, linked flat
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tieq_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == tieq_part"] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  error "expected four tieq_part instances, found: $partitions"
}

# Parasitics of the corner, the partition's once for each instance
# The netlists leave out the antenna diodes that the SPEF files list on their
# nets, so the reader warns about each, and their pin capacitance (1.1 fF
# each) is not counted.
proc read_parasitics {partitions} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach part $partitions {
    read_spef -path $part $::env(FLAT_PART_SPEF)
  }
}
read_parasitics $partitions

# Constraints as the sign-off reads them, behind a built tree
# The port budgets count from the registers' mean arrival on the extracted
# tree, so the parasitics come first. They are read again afterwards because
# the timer keeps the reduced nets that it made before the SDC set its loads.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics $partitions
