# Partitions and profile bank of the top, release 1.2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set die_y0 [expr { [[$block getDieArea] yMin] / double($dbu) }]

proc snap { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

proc add_soft_blockage { block x0 y0 x1 y1 } {
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $blockage setSoft
}

set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  if { [$master getName] eq "tieq_part" } {
    lappend partitions [list [$inst getName] $inst]
  } else {
    lappend memories [list [$inst getName] $inst]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
set memories [lsort -dictionary -index 0 $memories]
if { [llength $partitions] != 4 || [llength $memories] != 6 } {
  utl::error FLW 951 "Expected 4 partitions and 6 bank macros,\
    found [llength $partitions] and [llength $memories]."
}

# Partitions
set part_master [[lindex $partitions 0 1] getMaster]
set part_width [expr { [$part_master getWidth] / double($dbu) }]
set part_height [expr { [$part_master getHeight] / double($dbu) }]
set channel $::env(TOP_PART_CHANNEL)
set part_y [snap [expr { $die_y0 + $::env(TOP_SOUTH_BAND) }] 3.78]
set part_x [list \
  [snap [expr { $core_x0 + $::env(TOP_WEST_END) }] 0.48] \
  [snap [expr { $core_x0 + $::env(TOP_WEST_END) + $part_width + $channel }] 0.48] \
  [snap [expr { $core_x1 - 2 * $part_width - $channel }] 0.48] \
  [snap [expr { $core_x1 - $part_width }] 0.48]]
foreach entry $partitions x $part_x {
  place_macro -macro_name [lindex $entry 0] -location [list $x $part_y] -orientation R0 -exact
}

# Hub between P1 and P2
set hub_x0 [expr { [lindex $part_x 1] + $part_width }]
set hub_x1 [lindex $part_x 2]
set hub_y0 $part_y

# Profile bank: two columns of three
set memory_master [[lindex $memories 0 1] getMaster]
set memory_width [expr { [$memory_master getWidth] / double($dbu) }]
set memory_height [expr { [$memory_master getHeight] / double($dbu) }]
set column_gap $::env(TOP_BANK_COLUMN_GAP)
set west_gap $::env(TOP_BANK_WEST_GAP)
set east_gap [expr { $hub_x1 - $hub_x0 - 2 * $memory_width - $column_gap - $west_gap }]
if { $east_gap < 0 } {
  utl::error FLW 952 "The bank's two columns do not fit in the hub ([expr { $hub_x1 - $hub_x0 }] um)."
}
set column_x [list [snap [expr { $hub_x0 + $west_gap }] 0.48] \
  [snap [expr { $hub_x0 + $west_gap + $memory_width + $column_gap }] 0.48]]

# Rows from south to north. The memory's pins lie on its south edge, so R0
# faces south and MX north. The lowest row faces the south band across the
# south channel, the middle row faces the register channel under the top
# row's back, and the top row faces the logic north of the bank.
# A gcell that a macro edge cuts keeps only the tracks of its free part, so
# each row moves up until its pin edge stands 0.3 to 1.0 um inside a gcell
# line, which leaves the gcell in front of the pins almost free.
set gcell $::env(TOP_GCELL)
proc pin_offset { y orient height gcell } {
  if { $orient eq "R0" } {
    return [expr { $gcell * ceil($y / $gcell) - $y }]
  }
  set edge [expr { $y + $height }]
  return [expr { $edge - $gcell * floor($edge / $gcell) }]
}
set y_min [expr { $hub_y0 + $::env(TOP_BANK_SOUTH_CHANNEL) }]
set rows {}
foreach orient {R0 MX MX} space [list $::env(MACRO_BACK_GAP) $::env(MACRO_CHANNEL) 0] {
  set step [expr { int(round($y_min / 0.42)) }]
  while { 1 } {
    set y [expr { $step * 0.42 }]
    set offset [pin_offset $y $orient $memory_height $gcell]
    if { $offset >= 0.3 && $offset <= 1.0 } {
      break
    }
    incr step
  }
  lappend rows [list $y $orient]
  set y_min [expr { $y + $memory_height + $space }]
}

set index 0
foreach x $column_x {
  foreach row $rows {
    lassign $row y orient
    place_macro -macro_name [lindex $memories $index 0] -location [list $x $y] \
      -orientation $orient -exact
    incr index
  }
}

# The gaps beside and between the bank's columns carry the wires from the
# register channels and from the hub's logic down to the south band. Soft
# blockages keep the placer's cells out of them, so they stay free for routing.
set stack_y1 [expr { [lindex $rows end 0] + $memory_height }]
set gaps [list [list $hub_x0 [lindex $column_x 0]] \
  [list [expr { [lindex $column_x 0] + $memory_width }] [lindex $column_x 1]] \
  [list [expr { [lindex $column_x 1] + $memory_width }] $hub_x1]]
foreach gap $gaps {
  lassign $gap x0 x1
  add_soft_blockage $block $x0 $hub_y0 $x1 $stack_y1
}

# The register channel between the middle and top rows is closed above and
# below by macros, so every wire of a cell in it leaves through its two ends.
# In release 1.0 the placer filled it with sequencer logic and repair
# buffers, and the ends overflowed. A soft blockage keeps the global placer
# out, and the channel holds the middle row's tie cells and the buffers that
# repair puts at its pins.
set channel_y0 [expr { [lindex $rows 1 0] + $memory_height }]
set channel_y1 [lindex $rows 2 0]
foreach x $column_x {
  add_soft_blockage $block $x $channel_y0 [expr { $x + $memory_width }] $channel_y1
}

# Error monitor north of the bank and the AHB slave in the west end
# The placer otherwise spreads the error monitor along the south band under
# P1, where it takes the band's tracks and sends its wires up the gap beside
# the bank. Its ports are narrow, so it costs little in the hub's free
# north-east quarter. Its region starts one register channel above the top
# row, so that the row's registers can stand at its pins. Synthesis names
# only the registers by module, so a region also takes every gate whose loads
# all lie in it. The placer keeps all other cells out of a region, and
# top_global_place.tcl drops the regions after global placement.
proc is_register { inst } {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc feeds_only { inst group } {
  foreach pin [$inst getITerms] {
    if { ![$pin isOutputSignal] || [$pin getNet] eq "NULL" } {
      continue
    }
    set net [$pin getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return 0
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [[$load getInst] getGroup] ne $group } {
        return 0
      }
    }
  }
  return 1
}

proc add_region { block name box patterns } {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  set pending {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        $group addInst $inst
        lappend pending $inst
        break
      }
    }
  }
  set registers [llength $pending]
  while { [llength $pending] > 0 } {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach pin [$inst getITerms] {
      if { ![$pin isInputSignal] || [$pin getNet] eq "NULL" } {
        continue
      }
      foreach driver [[$pin getNet] getITerms] {
        set source [$driver getInst]
        if { [$driver isOutputSignal] && [$source getGroup] eq "NULL" \
          && [[$source getMaster] getType] eq "CORE" && ![is_register $source] \
          && [feeds_only $source $group] } {
          $group addInst $source
          lappend pending $source
        }
      }
    }
  }
  utl::info FLW 954 "Region $name holds $registers named cells and [llength [$group getInsts]] in all."
}

set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set hub_middle [expr { ($hub_x0 + $hub_x1) / 2.0 }]
add_region $block error_monitor [list $hub_middle [expr { $stack_y1 + $::env(MACRO_CHANNEL) }] \
  $hub_x1 [expr { $hub_y0 + $part_height }]] {u_mse_monitor.*}
add_region $block west_end [list $core_x0 [expr { [$core yMin] / double($dbu) }] \
  [expr { [lindex $part_x 0] - $halo }] [expr { [$core yMax] / double($dbu) }]] \
  {u_ahb_slave.*}

foreach entry [concat $partitions $memories] {
  set inst [lindex $entry 1]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 953 "[$inst getName] [$inst getOrient] at\
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]"
}
