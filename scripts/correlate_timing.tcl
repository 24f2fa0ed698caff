# Setup and hold of the worst endpoints of a routed level, on given
# parasitics, for comparing extractions net by net and path by path

set level $::env(CORR_LEVEL)
set corner $::env(CORR_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set part_views $::env(CORR_PART_VIEWS)

# Libraries of the corner
if {$corner eq "slow"} {
  set cells sg13g2_stdcell_slow_1p08V_125C
  set memory_corner slow_1p08V_125C
} else {
  set cells sg13g2_stdcell_fast_1p32V_m40C
  set memory_corner fast_1p32V_m55C
}
read_liberty $platform/lib/$cells.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memory_corner.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$memory_corner.lib
if {$level eq "tieq_top"} {
  read_liberty $part_views/tieq_part_$corner.lib
}

# Layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
if {$level eq "tieq_top"} {
  read_lef $part_views/tieq_part.lef
}
read_def $::env(CORR_DEF)

# Constraints behind a built tree, and the parasitics under test
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CORR_SPEF)

# Worst endpoints, one path each
set out [open $::env(CORR_OUT) w]
foreach {side count} {max 200 min 200} {
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    if {[catch {get_property $path arrival} arrival]} {
      set arrival [sta::time_sta_ui [$path data_arrival_time]]
    }
    puts $out [join [list $side $end $start [get_property $path slack] $arrival] \t]
  }
}
close $out
puts "worst setup [worst_slack -max], worst hold [worst_slack -min]"
