# Hand-off files of the routed top: one mode's constraints as read, and the
# netlist with its supply pins

set mode $::env(TIEQ_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Routed top at the slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $::env(HANDOFF_PART_LEF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(HANDOFF_PART_LIB)
read_def $::env(HANDOFF_DEF)

# Constraints behind the built tree, so that the port budgets are written
# against the register that they count from
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_OUT)/tieq_top_$mode.sdc

if { [info exists ::env(HANDOFF_NETLIST)] } {
  write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
}
