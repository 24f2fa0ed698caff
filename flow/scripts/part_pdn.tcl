# Partition power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core: Metal1 rails under TopMetal1 straps, which are the partition's pins.
# The rails reach TopMetal1 through via stacks, so the core has no Metal5
# straps to take signal tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET) -extend_to_boundary

# A stack as wide as the strap closed about seven tracks of Metal2 and of
# Metal4 at every strap, a tenth of the vertical tracks. One cut column on the
# routing tracks closes about one, and carries a row's current many times over.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PDN_STACK_COLUMNS) \
  -ongrid {Metal2 Metal3 Metal4 Metal5}

# Memories: their supply pins stand upright on Metal4, so Metal5 straps cross
# them and join the TopMetal1 straps above
set memory_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" && [lsearch $memory_cells [$master getName]] < 0 } {
    lappend memory_cells [$master getName]
  }
}
define_pdn_grid -name memory -macro -cells $memory_cells -voltage_domains CORE \
  -halo 2 -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $::env(PDN_M5_WIDTH) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
