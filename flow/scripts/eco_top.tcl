# Held-phases ECO on the routed top of release 1.0
#
# The routed database takes on the patched netlist, new registers become scan
# flops in the nearest chain of their clock and get a clock leaf with fanout
# to spare, the new cells are placed beside their loads with every start cell
# held, and the changed nets are routed, repaired on their extraction and
# filled again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
source $::env(FLOW_SCRIPTS)/scan_util.tcl
source $::env(ECO_EDIT_TCL)

proc eco_note { text } {
  puts $::report $text
  puts "ECO: $text"
}

proc eco_is_fill { inst } {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

proc eco_distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Signal loads of a net: input pins and output ports, without antenna diodes
proc eco_loads { net } {
  set loads {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] && ![string match sg13g2_antenna* [[[$pin getInst] getMaster] getName]] } {
      lappend loads $pin
    }
  }
  return $loads
}

proc eco_driver_pin { inst } {
  foreach pin [$inst getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
  return ""
}

# A clock net behind a clock gate serves only the gate's registers
proc eco_clock_gated { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [eco_driver $net]
    if { $driver eq "" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match *lgcp* [[$inst getMaster] getName]] } {
      return 1
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

proc eco_driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
  return ""
}

# Start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_fill 0
foreach inst [$block getInsts] {
  if { [eco_is_fill $inst] } {
    incr start_fill
  }
}
eco_note "start: [dict size $start_cells] cells, $start_fill of them fill, from $::env(ECO_START_ODB)"

# Every start cell but fill is held while the new cells find their places
proc eco_hold_start_cells { status } {
  foreach inst [$::block getInsts] {
    if { [dict exists $::start_cells [$inst getName]] && ![eco_is_fill $inst] && [$inst getPlacementStatus] ne "FIRM" } {
      $inst setPlacementStatus $status
    }
  }
}

# Nets on the partitions' inputs, to find those that the change re-drives
set partition_pin_nets [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(BLOCK_DIODE_MASTER) } {
    continue
  }
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } {
      dict set partition_pin_nets "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [[$pin getNet] getName]
    }
  }
}

# Global route as release 1.0 left it
set before [eco_open_session]
eco_note "global route before the edit: $before"

# The patched netlist
set changed_nets [eco_take_netlist $::env(ECO_NETLIST)]
eco_note "netlist: $changed_nets nets with other pins"

set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend added $inst
  }
}
set removed {}
dict for {name state} $start_cells {
  if { [$block findInst $name] eq "NULL" } {
    lappend removed $name
  }
}

# The change reads some inputs at their ports: those loads move behind the
# port's buffer, as every other load of the port is
set moved_loads 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
    continue
  }
  set net [$bterm getNet]
  set port_buffer ""
  foreach pin [eco_loads $net] {
    set inst [$pin getInst]
    if { [dict exists $start_cells [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
      set port_buffer $inst
    }
  }
  if { $port_buffer eq "" } {
    continue
  }
  set buffered [[eco_driver_pin $port_buffer] getNet]
  foreach pin [eco_loads $net] {
    if { [$pin getInst] ne $port_buffer && ![dict exists $start_cells [[$pin getInst] getName]] } {
      $pin disconnect
      $pin connect $buffered
      incr moved_loads
    }
  }
}
eco_note "loads of new cells moved behind port buffers: $moved_loads"

# New registers become scan flops, as at the floorplan
set scan_enable_root [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach inst $added {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_dfrbp(q?)_([0-9])$} $master -> q_only drive] } {
    continue
  }
  set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
  set name [$inst getName]
  set location [$inst getLocation]
  set connections {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net ne "NULL" && [lsearch {POWER GROUND} [$pin getSigType]] < 0 } {
      lappend connections [[$pin getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend new_flops $inst
}
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend added $inst
  }
}
eco_note "registers added: [llength $new_flops] ([join [lmap inst $new_flops {$inst getName}] {, }])"

# The netlist step puts a new register beside its loads, which for the mask
# are the partitions, millimetres apart. It goes beside the registers of its
# own module instead, so that one clock leaf serves them all and the long
# wires start at the select, as the specification plans.
foreach inst $new_flops {
  if { ![regexp {^eco_([^.]+)\.} [$inst getName] -> module] } {
    continue
  }
  set xs 0
  set ys 0
  set count 0
  foreach other [$block getInsts] {
    if { [string match "$module.*" [$other getName]] && [string match sg13g2_sdf* [[$other getMaster] getName]] } {
      lassign [eco_center $other] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if { $count > 0 } {
    $inst setLocation [expr { $xs / $count }] [expr { $ys / $count }]
    eco_note "placed [$inst getName] at the middle of $count registers of $module"
  }
}

# Fanout limit of the kit's cells, which binds clock and scan-enable leaves
set fanout_limit $::env(ECO_FANOUT_LIMIT)
set reach [expr { round($::env(ECO_CLOCK_REACH) * $dbu) }]

# The scan enable: the net of the nearest scan flop whose net has room
proc eco_scan_enable_net { inst } {
  set here [eco_center $inst]
  set best ""
  set best_distance 0
  foreach net [$::block getNets] {
    set loads [eco_loads $net]
    if { [llength $loads] >= $::fanout_limit } {
      continue
    }
    set serves 0
    foreach pin $loads {
      if { [[$pin getMTerm] getName] eq "SCE" && [$pin getInst] ne $inst } {
        set serves 1
        break
      }
    }
    if { !$serves } {
      continue
    }
    set driver [eco_driver $net]
    if { $driver eq "" } {
      continue
    }
    set distance [eco_distance $here [eco_center [$driver getInst]]]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Scan chains: each new flop goes in behind the nearest flop of its clock,
# whose scan successor then follows the new flop
set chain_of [dict create]
proc eco_trace_chains { } {
  set chains [dict create]
  foreach bterm [$::block getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
      continue
    }
    set members {}
    set net [$bterm getNet]
    for { set step 0 } { $step < 4000 && $net ne "NULL" } { incr step } {
      set next ""
      set frontier [list $net]
      while { [llength $frontier] && $next eq "" } {
        set frontier_next {}
        foreach candidate $frontier {
          foreach pin [$candidate getITerms] {
            set inst [$pin getInst]
            set mterm [[$pin getMTerm] getName]
            if { $mterm eq "SCD" } {
              set next $inst
              break
            }
            # Repair put buffers, inverter pairs and delay cells on the chain
            if { $mterm eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
              set out [eco_driver_pin $inst]
              if { $out ne "" && [$out getNet] ne "NULL" } {
                lappend frontier_next [$out getNet]
              }
            }
          }
          if { $next ne "" } {
            break
          }
        }
        set frontier $frontier_next
      }
      if { $next eq "" } {
        break
      }
      lappend members $next
      set net [[$next findITerm Q] getNet]
    }
    dict set chains $chain $members
  }
  return $chains
}

set chains [eco_trace_chains]
dict for {chain members} $chains {
  foreach inst $members {
    dict set chain_of [$inst getName] $chain
  }
  eco_note "chain $chain before: [llength $members] flops"
}

foreach inst $new_flops {
  set clock [scan_clock_root [$inst findITerm CLK]]
  set here [eco_center $inst]
  set best ""
  set best_distance 0
  dict for {chain members} $chains {
    foreach member $members {
      if { [lsearch -exact $new_flops $member] >= 0 || [scan_is_first_stage $member] } {
        continue
      }
      if { [scan_clock_root [$member findITerm CLK]] ne $clock } {
        continue
      }
      set distance [eco_distance $here [eco_center $member]]
      if { $best eq "" || $distance < $best_distance } {
        set best $member
        set best_distance $distance
        set best_chain $chain
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 960 "No scan flop of clock $clock for [$inst getName]."
  }

  # The successor's scan input moves to the new flop's output; the new flop
  # takes the net that the successor took
  set members [dict get $chains $best_chain]
  set position [lsearch -exact $members $best]
  set successor_pin ""
  if { $position + 1 < [llength $members] } {
    set successor [lindex $members [expr { $position + 1 }]]
    set successor_pin [$successor findITerm SCD]
    set chain_net [$successor_pin getNet]
  } else {
    set chain_net [[$best findITerm Q] getNet]
  }
  [$inst findITerm SCD] connect $chain_net
  set output [scan_output_net $inst]
  if { $successor_pin ne "" } {
    $successor_pin disconnect
    $successor_pin connect $output
  } else {
    # The last flop of a chain feeds the chain's output driver
    foreach pin [$chain_net getITerms] {
      if { [string match scan_out_driver_* [[$pin getInst] getName]] } {
        $pin disconnect
        $pin connect $output
      }
    }
  }
  dict set chains $best_chain [linsert $members [expr { $position + 1 }] $inst]

  lassign [eco_scan_enable_net $inst] enable_net enable_distance
  if { $enable_net eq "" } {
    utl::error FLW 961 "No scan-enable net with room for [$inst getName]."
  }
  [$inst findITerm SCE] connect $enable_net
  eco_note "scan: [$inst getName] after [$best getName] in chain $best_chain,\
    [format %.1f [expr { $best_distance / double($dbu) }]] um away; scan enable [$enable_net getName]"
}
dict for {chain members} $chains {
  if { [llength $members] > $::env(SCAN_MAX_LENGTH) } {
    utl::error FLW 962 "Chain $chain has [llength $members] flops, over $::env(SCAN_MAX_LENGTH)."
  }
}

# Clock: a leaf of the tree with fanout to spare within reach, else a new
# leaf buffer from a parent with room
proc eco_clock_leaves { root } {
  set leaves {}
  foreach net [$::block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [eco_driver $net]
    if { $driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set sinks [eco_loads $net]
    set flops 0
    foreach pin $sinks {
      if { [[$pin getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$pin getInst] getMaster] getName]] } {
        incr flops
      }
    }
    if { $flops == 0 || [scan_clock_root [lindex $sinks 0]] ne $root || [eco_clock_gated $net] } {
      continue
    }
    lappend leaves $net
  }
  return $leaves
}

set touched_clock_nets {}
set new_clock_buffers {}
set clock_pending [dict create]
foreach inst $new_flops {
  set clock_pin [$inst findITerm CLK]
  set root [scan_clock_root $clock_pin]
  set here [eco_center $inst]
  set best ""
  set best_distance 0
  foreach net [eco_clock_leaves $root] {
    if { [llength [eco_loads $net]] >= $fanout_limit } {
      continue
    }
    set distance [eco_distance $here [eco_center [[eco_driver $net] getInst]]]
    if { $distance <= $reach && ($best eq "" || $distance < $best_distance) } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best ne "" } {
    $clock_pin disconnect
    $clock_pin connect $best
    lappend touched_clock_nets $best
    eco_note "clock: [$inst getName] on leaf [$best getName],\
      [format %.1f [expr { $best_distance / double($dbu) }]] um from its buffer"
  } else {
    dict lappend clock_pending $root $inst
  }
}

dict for {root flops} $clock_pending {
  # The parent: a net of the tree that drives leaf buffers and has room,
  # nearest to the flops' middle
  set xs 0
  set ys 0
  foreach inst $flops {
    lassign [eco_center $inst] x y
    incr xs $x
    incr ys $y
  }
  set middle [list [expr { $xs / [llength $flops] }] [expr { $ys / [llength $flops] }]]
  set best ""
  set best_distance 0
  foreach leaf [eco_clock_leaves $root] {
    set leaf_buffer [[eco_driver $leaf] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    if { [llength [eco_loads $parent]] >= $fanout_limit } {
      continue
    }
    set distance [eco_distance $middle [eco_center $leaf_buffer]]
    if { $best eq "" || $distance < $best_distance } {
      set best $parent
      set best_distance $distance
      set template $leaf_buffer
    }
  }
  if { $best eq "" } {
    utl::error FLW 963 "No parent with room on clock $root."
  }
  if { [llength $flops] > $fanout_limit } {
    utl::error FLW 964 "[llength $flops] new flops on $root need more than one new leaf."
  }
  set buffer [odb::dbInst_create $block [$template getMaster] "eco_clkbuf_leaf_$root"]
  set leaf [odb::dbNet_create $block "eco_clknet_leaf_$root"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $leaf
  $buffer setLocation {*}$middle
  $buffer setPlacementStatus PLACED
  foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
  lappend added $buffer
  lappend new_clock_buffers $buffer
  lappend touched_clock_nets $best $leaf
  eco_note "clock: new leaf buffer [$buffer getName] ([[$template getMaster] getName]) on [$best getName],\
    [format %.1f [expr { $best_distance / double($dbu) }]] um from the flops' middle, for\
    [join [lmap inst $flops {$inst getName}] {, }]"
}
global_connect

# Partition inputs that now have a net of their own keep an antenna diode
# beside the pin, as at global route
set diodes_added 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(BLOCK_DIODE_MASTER) } {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || ![$pin isInputSignal] } {
      continue
    }
    set key "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if { [dict exists $partition_pin_nets $key] && [dict get $partition_pin_nets $key] eq [$net getName] } {
      continue
    }
    set has_diode 0
    foreach other [$net getITerms] {
      if { [[[$other getInst] getMaster] getName] eq $::env(BLOCK_DIODE_CELL) } {
        set has_diode 1
      }
    }
    if { $has_diode } {
      continue
    }
    set diode [odb::dbInst_create $block [$db findMaster $::env(BLOCK_DIODE_CELL)] "eco_block_diode_$diodes_added"]
    [$diode findITerm A] connect $net
    lassign [$pin getAvgXY] ok x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added $diode
    incr diodes_added
  }
}
global_connect
eco_note "antenna diodes added at partition pins: $diodes_added"

# Diodes left without a net by the change serve nothing
set diodes_removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(BLOCK_DIODE_CELL) } {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if { $net eq "NULL" || [eco_driver $net] eq "" && [llength [$net getBTerms]] == 0 } {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    incr diodes_removed
  }
}
eco_note "antenna diodes removed with their nets: $diodes_removed"

# New logic at the middle of what it connects
# The netlist step puts a new cell near one of its nets only, which left the
# mask's decode a millimetre from its registers (run eco-4). Each new gate
# goes to the mean of its nets' other pins, a few rounds over, with start
# cells, registers and pins fixed, and is then legalized beside that point.
proc eco_pin_point { pin } {
  set inst [$pin getInst]
  if { [[$inst getMaster] isBlock] } {
    lassign [$pin getAvgXY] ok x y
    if { $ok } {
      return [list $x $y]
    }
  }
  return [eco_center $inst]
}

set new_logic {}
foreach inst $added {
  if { [lsearch -exact $new_flops $inst] < 0 && [lsearch -exact $new_clock_buffers $inst] < 0
       && ![string match sg13g2_antenna* [[$inst getMaster] getName]] } {
    lappend new_logic $inst
  }
}
for { set round 0 } { $round < 30 } { incr round } {
  foreach inst $new_logic {
    set xs 0.0
    set ys 0.0
    set nets 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { $net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        if { [$other getInst] ne $inst && ![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]] } {
          lappend points [eco_pin_point $other]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
      if { [llength $points] == 0 } {
        continue
      }
      set net_x 0.0
      set net_y 0.0
      foreach point $points {
        set net_x [expr { $net_x + [lindex $point 0] }]
        set net_y [expr { $net_y + [lindex $point 1] }]
      }
      set xs [expr { $xs + $net_x / [llength $points] }]
      set ys [expr { $ys + $net_y / [llength $points] }]
      incr nets
    }
    if { $nets > 0 } {
      $inst setLocation [expr { round($xs / $nets) }] [expr { round($ys / $nets) }]
      $inst setPlacementStatus PLACED
    }
  }
}

eco_hold_start_cells LOCKED
remove_fillers
detailed_placement
foreach inst $new_logic {
  lassign [eco_center $inst] x y
  eco_note "logic: [$inst getName] ([[$inst getMaster] getName]) at [format {%.1f %.1f} [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]"
}

# Place and route the change, every start cell held
set after [eco_route_edits $::env(ECO_ROUTE_ARGS) [list -ext_model_file $::env(RCX_RULES)]]
eco_note "global route and detailed route after the edit: $after"

# Repair on the extracted routes, as after the flow's detailed route
# The new enables cross up to 2.9 mm to partition 0, and the mask's decode
# sits on the held AHB registers' bounded crossing, so the repair gets its
# further rounds for misses that are closing.
eco_repair_routes $::env(ECO_ROUTE_ARGS) [list -ext_model_file $::env(RCX_RULES)]
eco_hold_start_cells PLACED

# Fill again where the new cells left gaps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# What changed, against the start
set added_count 0
set resized 0
set moved 0
set fill_now 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [eco_is_fill $inst] } {
    incr fill_now
  }
  if { ![dict exists $start_cells $name] } {
    if { ![eco_is_fill $inst] } {
      incr added_count
      eco_note "added: $name [[$inst getMaster] getName]"
    }
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if { [[$inst getMaster] getName] ne $master && ![eco_is_fill $inst] } {
    incr resized
    eco_note "resized: $name $master -> [[$inst getMaster] getName]"
  }
  lassign [$inst getLocation] now_x now_y
  if { $now_x != $x || $now_y != $y || [$inst getOrient] ne $orient } {
    incr moved
    eco_note "moved: $name"
  }
}
set removed_count 0
set removed_names {}
dict for {name state} $start_cells {
  if { [$block findInst $name] eq "NULL" && ![string match sg13g2_fill_* [lindex $state 0]] } {
    incr removed_count
    lappend removed_names $name
    eco_note "removed: $name [lindex $state 0]"
  }
}
eco_note "cells added $added_count, removed $removed_count, resized $resized, moved $moved (fill not counted); fill $start_fill -> $fill_now"

# The frozen table of the ECO's sign-off: start cells removed (fill aside),
# and the new sinks and buffers of the clock tree
set except {}
foreach name [lsort $removed_names] {
  lappend except "\"$name\""
}
foreach inst [concat $new_flops $new_clock_buffers] {
  lappend except "\"[$inst getName]\""
}
set frozen [open $::env(ECO_FROZEN) w]
puts $frozen "# Generated by make eco-top (flow/scripts/eco_top.tcl) from the ECO stage; do not edit"
puts $frozen "\[frozen\]"
puts $frozen "start = \"$::env(ECO_FROZEN_START)\""
puts $frozen "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"\]"
puts $frozen "reason = \"release 1.1 is a functional ECO on release 1.0's routed top: the start cells listed are removed as dead logic,\
  and the new mask registers and their clock leaf buffer join the clock tree\""
puts $frozen "except = \[[join $except {, }]\]"
close $frozen

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Global route of the final layout, measured as before the edit
eco_note "global route of the final layout: [eco_open_session]"

# Clock nets touched: fanout, slew and arrival at each sink
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach net [lsort -unique $touched_clock_nets] {
  set sinks [eco_loads $net]
  eco_note "clock net [$net getName]: fanout [llength $sinks] (limit $fanout_limit)"
  foreach pin $sinks {
    set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if { [catch {
      set sta_pin [sta::find_pin $pin_name]
      set slew [get_property $sta_pin slew_max]
      set arrival [get_property $sta_pin arrival_max_rise]
      eco_note "  $pin_name: slew [format %.3f $slew] ns, arrival [format %.3f $arrival] ns"
    } message] } {
      eco_note "  $pin_name: not read ($message)"
    }
  }
}

# Scan chains after the edit
set chains [eco_trace_chains]
dict for {chain members} $chains {
  eco_note "chain $chain after: [llength $members] flops"
}

report_worst_slack -max
report_worst_slack -min
report_tns
close $report

