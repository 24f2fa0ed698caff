# Floorplan and scan check of a placed level
#
# Run by the place-and-route tool from the project's root, with CHECK_LEVEL
# (tieq_part or tieq_top), CHECK_ODB (the placed database), CHECK_COUNTS
# (the synthesis counts of that level) and CHECK_FLOORPLAN_AREA (the cell area
# at the floorplan, after the scan swap). Exits 1 when a check fails or cannot
# be made.

set level $::env(CHECK_LEVEL)
set passed 0
set failed 0

proc report { name ok detail } {
  if { $ok } {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc give_up { message } {
  puts "FAIL $message"
  puts "$::passed passed, [expr { $::failed + 1 }] failed"
  exit 1
}

# Settings of the flow, limits of the level and the synthesized area
set settings [dict create]
set file [open flow/$level/config.mk]
foreach line [split [read $file] \n] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $file
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    give_up "settings: flow/$::level/config.mk has no $name"
  }
  return [dict get $::settings $name]
}

set limits [dict create]
set file [open signoff/$level.limits.toml]
foreach line [split [read $file] \n] {
  if { [regexp {^(top_layer|top_supply_layer)\s*=\s*"([^"]+)"} $line -> name value] } {
    dict set limits $name $value
  }
}
close $file

set counts [dict create]
set file [open $::env(CHECK_COUNTS)]
foreach line [split [read $file] \n] {
  if { [regexp {^(\w+)\s+([-0-9.]+)$} $line -> name value] } {
    dict set counts $name $value
  }
}
close $file
foreach name {area_um2 macro_area_um2} {
  if { ![dict exists $counts $name] } {
    give_up "counts: $::env(CHECK_COUNTS) has no $name"
  }
}
set synth_area [expr { [dict get $counts area_um2] - [dict get $counts macro_area_um2] }]

# The start utilization counts the netlist at the floorplan with its scan
# flops, since the swap follows the floorplan at once
set file [open $::env(CHECK_FLOORPLAN_AREA)]
if { ![regexp {area_um2\s+([0-9.]+)} [read $file] -> start_area] } {
  give_up "counts: $::env(CHECK_FLOORPLAN_AREA) has no area_um2"
}
close $file

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [expr { [$die xMin] / $dbu }] [expr { [$die yMin] / $dbu }] \
  [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]] die_x0 die_y0 die_x1 die_y1

proc box { object } {
  set b [$object getBBox]
  return [list [expr { [$b xMin] / $::dbu }] [expr { [$b yMin] / $::dbu }] \
    [expr { [$b xMax] / $::dbu }] [expr { [$b yMax] / $::dbu }]]
}

# Macros and cells
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    lappend macros $inst
  } elseif { ![$master isFiller] } {
    lappend cells $inst
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu) }]
  }
}

# Utilization of the area outside macros and halos, which is the rows' area
set row_area 0.0
foreach row [$block getRows] {
  set b [$row getBBox]
  set row_area [expr { $row_area + [$b dx] * [$b dy] / ($dbu * $dbu) }]
}
if { $row_area <= 0 } {
  give_up "utilization: the database has no rows"
}
set start [expr { 100.0 * $start_area / $row_area }]
set placed [expr { 100.0 * $cell_area / $row_area }]
# The partition's outline is sized for its start utilization, the top's by
# the strip, so only the partition has a start target
if { $level eq "tieq_part" } {
  set start_range [setting CHECK_START_UTILIZATION]
  report utilization:start [expr { $start >= [lindex $start_range 0] && $start <= [lindex $start_range 1] }] \
    [format "%.1f %% (%.0f um2 at the floorplan with scan flops, %.0f um2 synthesized, over %.0f um2 of rows), target %s %%" \
      $start $start_area $synth_area $row_area $start_range]
}
report utilization:placed [expr { $placed <= [setting CHECK_MAX_UTILIZATION] }] \
  [format "%.1f %% (%.0f um2 placed), at most %s %%" $placed $cell_area [setting CHECK_MAX_UTILIZATION]]

# Keep-outs: every cell is placed and clear of each macro's halo
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
set unplaced 0
set intruders {}
foreach inst $cells {
  if { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  lassign [box $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box $macro] m0 n0 m1 n1
    if { $x1 > $m0 - $halo_x && $x0 < $m1 + $halo_x && $y1 > $n0 - $halo_y && $y0 < $n1 + $halo_y } {
      lappend intruders "[$inst getName] at [$macro getName]"
      break
    }
  }
}
report placement:placed [expr { $unplaced == 0 }] "$unplaced of [llength $cells] cells unplaced"
report keepout:halo [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] cells within $halo_x x $halo_y um of a macro [lrange $intruders 0 2]"

# Pin sides
proc pin_edge { bterm } {
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    return [list none 0]
  }
  set b [[lindex $pins 0] getBBox]
  set x [expr { ([$b xMin] + [$b xMax]) / 2.0 / $::dbu }]
  set y [expr { ([$b yMin] + [$b yMax]) / 2.0 / $::dbu }]
  set fraction_x [expr { ($x - $::die_x0) / ($::die_x1 - $::die_x0) }]
  set fraction_y [expr { ($y - $::die_y0) / ($::die_y1 - $::die_y0) }]
  if { $y >= $::die_y1 - 1.0 } { return [list north $fraction_x] }
  if { $y <= $::die_y0 + 1.0 } { return [list south $fraction_x] }
  if { $x <= $::die_x0 + 1.0 } { return [list west $fraction_y] }
  if { $x >= $::die_x1 - 1.0 } { return [list east $fraction_y] }
  return [list inside 0]
}

# Each rule: edge, least and greatest fraction along it, port patterns
if { $level eq "tieq_part" } {
  set column_east 0.0
  foreach macro $macros {
    set column_east [expr { max($column_east, [lindex [box $macro] 2]) }]
  }
  set column_fraction [expr { ($column_east - $die_x0) / ($die_x1 - $die_x0) }]
  set pin_rules [list \
    [list north 0.0 1.0 {lane_data* hist_* ref_* cfg_* clk_smp rst_smp_n part_id* scan_*}] \
    [list south $column_fraction 1.0 {out_data* prof_* coef_* ret_*}]]
} else {
  set pin_rules [list \
    [list north 0.4 0.6 {clk_smp rst_smp_n lane_data* ref_*}] \
    [list south 0.4 0.6 {out_data* out_valid}] \
    [list west 0.0 1.0 {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* scan_* test_mode}]]
}
set misplaced {}
set ruled 0
foreach bterm [$block getBTerms] {
  if { [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  set name [$bterm getName]
  set matched 0
  foreach rule $pin_rules {
    lassign $rule edge low high patterns
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set matched 1
        lassign [pin_edge $bterm] side along
        if { $side ne $edge || $along < $low || $along > $high } {
          lappend misplaced "$name on $side at [format %.3f $along], wanted $edge $low to [format %.3f $high]"
        }
        break
      }
    }
    if { $matched } {
      break
    }
  }
  if { $matched } {
    incr ruled
  } else {
    lappend misplaced "$name has no rule"
  }
}
report pins:sides [expr { [llength $misplaced] == 0 }] \
  "[llength $misplaced] of [llength [$block getBTerms]] pins misplaced [lrange $misplaced 0 2]"

# Macro placement and orientation
proc by_y { a b } {
  return [expr { [lindex [box $a] 1] < [lindex [box $b] 1] ? -1 : 1 }]
}
proc by_x { a b } {
  return [expr { [lindex [box $a] 0] < [lindex [box $b] 0] ? -1 : 1 }]
}
set faults {}
if { $level eq "tieq_part" } {
  set column [lsort -command by_y $macros]
  if { [llength $column] != 4 } {
    lappend faults "[llength $column] macros, wanted 4"
  }
  set column_x0 [expr { [$core xMin] / $dbu + [setting MACRO_WEST_LANE] }]
  set wanted {MX R0 MX R0}
  set gaps [list [setting MACRO_CHANNEL] [setting MACRO_BACK_GAP] [setting MACRO_CHANNEL]]
  foreach macro $column orient $wanted {
    if { $macro eq "" } {
      continue
    }
    if { [$macro getOrient] ne $orient } {
      lappend faults "[$macro getName] is [$macro getOrient], wanted $orient"
    }
    if { abs([lindex [box $macro] 0] - $column_x0) > 0.01 } {
      lappend faults "[$macro getName] is not [setting MACRO_WEST_LANE] um east of the west core edge"
    }
  }
  for { set index 0 } { $index < [llength $column] - 1 } { incr index } {
    set gap [expr { [lindex [box [lindex $column [expr { $index + 1 }]]] 1] - [lindex [box [lindex $column $index]] 3] }]
    if { abs($gap - [lindex $gaps $index]) > 0.5 } {
      lappend faults "gap [format %.2f $gap] above [[lindex $column $index] getName], wanted [lindex $gaps $index]"
    }
  }
} else {
  set partitions {}
  set bank {}
  foreach macro $macros {
    if { [[$macro getMaster] getName] eq "tieq_part" } {
      lappend partitions $macro
    } else {
      lappend bank $macro
    }
  }
  set partitions [lsort -command by_x $partitions]
  set names {}
  foreach part $partitions {
    lappend names [$part getName]
    if { [$part getOrient] ne "R0" } {
      lappend faults "[$part getName] is [$part getOrient], wanted R0"
    }
    set south [expr { [lindex [box $part] 1] - $die_y0 }]
    set north [expr { $die_y1 - [lindex [box $part] 3] }]
    if { $south < [setting TOP_SOUTH_BAND] - 0.01 || $north < [setting TOP_NORTH_BAND] - 0.01 } {
      lappend faults "[$part getName] leaves bands of [format %.1f $north] and [format %.1f $south] um"
    }
  }
  if { $names ne {u_part0 u_part1 u_part2 u_part3} } {
    lappend faults "partitions from west to east are $names"
  } else {
    foreach {west east} {0 1 2 3} {
      set channel [expr { [lindex [box [lindex $partitions $east]] 0] - [lindex [box [lindex $partitions $west]] 2] }]
      if { $channel > 30.0 } {
        lappend faults "channel of [format %.2f $channel] um between P$west and P$east"
      }
    }
  }
  set hub_x0 [lindex [box [lindex $partitions 1]] 2]
  set hub_x1 [lindex [box [lindex $partitions 2]] 0]
  set rows [lsort -command by_y $bank]
  if { [llength $rows] != 6 } {
    lappend faults "[llength $rows] bank macros, wanted 6"
  }
  foreach macro $rows orient {R0 R0 MX MX R0 R0} {
    if { $macro eq "" } {
      continue
    }
    if { [$macro getOrient] ne $orient } {
      lappend faults "[$macro getName] is [$macro getOrient], wanted $orient"
    }
    lassign [box $macro] x0 y0 x1 y1
    if { $x0 < $hub_x0 || $x1 > $hub_x1 } {
      lappend faults "[$macro getName] is outside the hub"
    }
  }
}
report macros:arrangement [expr { [llength $faults] == 0 }] \
  "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 2]"

# Scan chains, traced back from each scan output
source flow/scripts/scan_util.tcl
proc trace_driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
  return ""
}
set in_chain [dict create]
foreach {clock chains} [setting SCAN_CHAINS] {
  foreach chain $chains {
    set name "scan:chain$chain"
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_out eq "NULL" } {
      report $name 0 "no port scan_out\[$chain\]"
      continue
    }
    set driver [trace_driver [$scan_out getNet]]
    set flops {}
    set clocks {}
    set reached_input 0
    # through the output buffers to the last flop
    while { $driver ne "" && ![string match sg13g2_sdfrbp* [[[$driver getInst] getMaster] getName]] } {
      set input [[$driver getInst] findITerm A]
      if { $input eq "NULL" || [$input getNet] eq "NULL" } {
        set driver ""
        break
      }
      set driver [trace_driver [$input getNet]]
    }
    set last [expr { $driver eq "" ? "" : [$driver getInst] }]
    while { $driver ne "" } {
      set inst [$driver getInst]
      if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
        set input [$inst findITerm A]
        if { $input eq "NULL" || [$input getNet] eq "NULL" } {
          break
        }
        set net [$input getNet]
      } else {
        if { [dict exists $in_chain [$inst getName]] } {
          break
        }
        dict set in_chain [$inst getName] $chain
        lappend flops $inst
        lappend clocks [scan_clock_root [$inst findITerm CLK]]
        set net [[$inst findITerm SCD] getNet]
        if { $net eq "NULL" } {
          break
        }
      }
      set source_port ""
      foreach bterm [$net getBTerms] {
        set source_port [$bterm getName]
      }
      if { $source_port eq "scan_in\[$chain\]" } {
        set reached_input 1
        break
      }
      set driver [trace_driver $net]
    }
    set clocks [lsort -unique $clocks]
    set ok [expr { $reached_input && [llength $flops] > 0 \
      && [llength $flops] <= [setting SCAN_MAX_LENGTH] && $clocks eq [list $clock] \
      && ![scan_is_first_stage $last] }]
    report $name $ok "[llength $flops] flops on [join $clocks ,] (wanted $clock, at most\
      [setting SCAN_MAX_LENGTH]), from scan_in: $reached_input, last\
      [expr { $last eq "" ? "none" : [$last getName] }]"
  }
}
set loose 0
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdfrbp* $master] && ![dict exists $in_chain [$inst getName]] } {
    incr loose
  }
  if { [string match sg13g2_dfrbp* $master] } {
    incr plain
  }
}
report scan:coverage [expr { $loose == 0 && $plain == 0 }] \
  "[dict size $in_chain] flops in chains, $loose scan flops outside any, $plain flops without scan"

# Routing layers
set top_layer [dict get $limits top_layer]
set supply_layer [dict get $limits top_supply_layer]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      set power [expr { [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 }]
      set limit [expr { $power ? $supply_level : $top_level }]
      if { [$layer getRoutingLevel] > $limit } {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set high_straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $supply_level } {
        incr high_straps
      }
    }
  }
}
report layers:setting [expr { [setting MAX_ROUTING_LAYER] eq $top_layer }] \
  "flow routes to [setting MAX_ROUTING_LAYER], the limit is $top_layer"
report layers:pins [expr { [llength $high_pins] == 0 }] \
  "[llength $high_pins] pin shapes above $top_layer or supply above $supply_layer [lrange $high_pins 0 2]"
report layers:grid [expr { $high_straps == 0 }] "$high_straps grid shapes above $supply_layer"

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
