# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own regions: Metal1 rails and TopMetal1 straps. TopMetal2 straps
# run the whole strip and end at the east and west edges as the top's pins,
# where the chip's grid feeds them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TM2_WIDTH) \
  -pitch $::env(PDN_TM2_PITCH) -offset $::env(PDN_TM2_OFFSET) -extend_to_boundary
# One cut column on the routing tracks, as in the partition: a stack as wide
# as the strap closed about seven Metal2 and Metal4 tracks at each strap, and
# the gap between the bank's columns ran short of vertical tracks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PDN_STACK_COLUMNS) \
  -ongrid {Metal2 Metal3 Metal4 Metal5}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Blocks and memories by their masters
set partition_cells {}
set memory_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  set name [$master getName]
  if { $name eq "tieq_part" } {
    lappend partition_cells $name
  } else {
    lappend memory_cells $name
  }
}

# Partitions: their TopMetal1 pins are joined from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells [lsort -unique $partition_cells] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Bank macros: Metal5 straps across their Metal4 supply pins, up to TopMetal1
define_pdn_grid -name memory -macro -cells [lsort -unique $memory_cells] \
  -voltage_domains CORE -halo 2 -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $::env(PDN_M5_WIDTH) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
