# Planned clock tree of the partition with an early memory read clock, built
# ahead of clock tree synthesis

# The flow sources this file inside a procedure, so the values that the
# procedures below read are global.
global block dbu halo core fanout memory_of_register free_pins memory_clock_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {int(5.0 * $dbu)}]
set fanout $::env(CTS_CLUSTER_SIZE)
set depth $::env(CLOCK_PLAN_DEPTH)

# Registers and memories
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
proc is_memory {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK"}
}

# Clock root
set clock_port [lindex [get_property [get_clocks clk_smp] sources] 0]
set root_term [$block findBTerm [get_full_name $clock_port]]
set root_net [$root_term getNet]
set root_box [[lindex [$root_term getBPins] 0] getBBox]

# Read registers of each memory
# A register fed by a memory output alone, directly or through buffers and
# inverters, stays on the branch of that memory's clock pins, so that the
# read path shares its clock with the memory down to the last levels.
set memory_of_register [dict create]
foreach memory [$block getInsts] {
  if {![is_memory $memory]} {
    continue
  }
  foreach pin [$memory getITerms] {
    if {[$pin getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    while {$net ne "NULL"} {
      set loads [lmap load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set load
      }]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {[dict exists $registers [$inst getName]]} {
        dict set memory_of_register [$inst getName] [$memory getName]
        break
      }
      set through [get_cells [list [$inst getName]]]
      if {![get_property $through is_buffer] && ![get_property $through is_inverter]} {
        break
      }
      set net "NULL"
      foreach term [$inst getITerms] {
        if {[$term getIoType] eq "OUTPUT"} {
          set net [$term getNet]
        }
      }
    }
  }
}

# Sinks of the clock port
# Each memory's clock pins and read registers make one item of the plan.
# Clock gates are taken out and hung on the planned levels further up. A gate
# that clocks memories is a read gate, and gets a branch of its own ahead of
# the registers.
proc drives_memory {gate} {
  foreach term [$gate getITerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if {[$load getIoType] eq "INPUT" && [is_memory [$load getInst]]} {
        return 1
      }
    }
  }
  return 0
}

set items [dict create]
set gates {}
set read_gates {}
foreach pin [$root_net getITerms] {
  if {[$pin getIoType] ne "INPUT"} {
    continue
  }
  set inst [$pin getInst]
  set name [$inst getName]
  if {[is_memory $inst]} {
    set key $name
  } elseif {[dict exists $memory_of_register $name]} {
    set key [dict get $memory_of_register $name]
  } elseif {[dict exists $registers $name]} {
    set key $name
  } elseif {[drives_memory $inst]} {
    lappend read_gates $pin
    continue
  } else {
    lappend gates $pin
    continue
  }
  lassign [$pin getAvgXY] found x y
  dict lappend items $key [list $pin $x $y]
}

# An entry is {count x y pins}, with the centre of its pins
proc entry_of {members} {
  set count [llength $members]
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / $count}]
  list $count $x $y [lmap member $members {lindex $member 0}]
}
set entries {}
set memory_entries {}
dict for {key members} $items {
  if {[is_memory [$block findInst $key]]} {
    lappend memory_entries [entry_of $members]
  } else {
    lappend entries [entry_of $members]
  }
}

proc centre {entries} {
  set weight 0
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    lassign $entry count x y
    incr weight $count
    set sum_x [expr {$sum_x + $count * $x}]
    set sum_y [expr {$sum_y + $count * $y}]
  }
  list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]
}

proc weight {entries} {
  tcl::mathop::+ 0 {*}[lmap entry $entries {lindex $entry 0}]
}

# Cut entries in two along the longer side of their spread, the first part
# holding the given share of their count
proc cut {entries share} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
  set goal [expr {$share * [weight $sorted]}]
  set count 0
  set index 0
  foreach entry $sorted {
    if {$index > 0 && $count + [lindex $entry 0] / 2.0 > $goal} {
      break
    }
    incr count [lindex $entry 0]
    incr index
  }
  if {$index == [llength $sorted]} {
    incr index -1
  }
  list [lrange $sorted 0 $index-1] [lrange $sorted $index end]
}

# Clusters of at most size pins each, as few as the count allows
proc clusters {entries size} {
  set groups [expr {([weight $entries] + $size - 1) / $size}]
  if {$groups <= 1 || [llength $entries] == 1} {
    return [list $entries]
  }
  set first [expr {$groups / 2}]
  lassign [cut $entries [expr {double($first) / $groups}]] low high
  concat [clusters $low $size] [clusters $high $size]
}

# Clusters wider than the leaf span are cut in two, widest first, as long as
# the count stays within the limit that the levels above can drive. The tree
# builder would otherwise buffer such a cluster again, several levels deep.
proc split_wide {groups limit} {
  while {[llength $groups] < $limit} {
    set widest -1
    set widest_span [expr {$::env(CLOCK_PLAN_LEAF_SPAN) * $::dbu}]
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {[llength $group] > 1 && [span $group] > $widest_span} {
        set widest $index
        set widest_span [span $group]
      }
    }
    if {$widest < 0} {
      break
    }
    set groups [lreplace $groups $widest $widest {*}[cut [lindex $groups $widest] 0.5]]
  }
  return $groups
}

# A place for a buffer: the given point, pushed out of any memory and its
# halo to the nearest free edge, and kept inside the core
proc free_place {x y} {
  global block halo core dbu
  foreach inst [$block getInsts] {
    if {![is_memory $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
  }
  set x [expr {max([$core xMin], min([$core xMax] - 20 * $dbu, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 10 * $dbu, $y))}]
  list $x $y
}

# Buffer in front of the pins of some entries, at their centre. Returns the
# entry of the new buffer's input and its output net.
proc drive {entries cell name {place ""}} {
  global block dbu
  set pins {}
  foreach entry $entries {
    foreach pin [lindex $entry 3] {
      lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
  }
  if {$place eq ""} {
    set place [centre $entries]
  }
  lassign [free_place {*}$place] x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $name]
  set inst [$block findInst [get_full_name $buffer]]
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    switch [$term getIoType] {
      INPUT {set input $term}
      OUTPUT {set output [$term getNet]}
    }
  }
  list [list 1 $x $y [list $input]] $output
}

# Levels of buffers that count sinks need under one driver
proc levels_below {count} {
  global fanout
  set levels 0
  while {$count > $fanout} {
    set count [expr {($count + $fanout - 1) / $fanout}]
    incr levels
  }
  return $levels
}

# The tree builder delays a tree that holds memory clock pins or their read
# registers, by up to 0.9 ns at the slow corner, so such leaves are not given
# to it.
proc has_memory {entries} {
  global memory_of_register
  foreach entry $entries {
    foreach pin [lindex $entry 3] {
      set inst [$pin getInst]
      if {[is_memory $inst] || [dict exists $memory_of_register [$inst getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc span {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Leaf clusters and the levels above them, under one driver
# Every path below the driver passes the same number of buffers, so a
# branch that needs fewer levels gets buffers of fanout one at the top.
# Memory clock pins join one level up where there are two levels, so that a
# memory is clocked a buffer ahead of its read registers. They form clusters
# of their own, no larger than the memory cluster size unless the driver
# has no room left, since their pins load a long wire. Their buffer is a
# trunk cell, and so is the buffer of any cluster that spans more than the
# wide span (half the perimeter of its pins' box), where the registers lie
# sparse. Returns the nets of the leaf buffers for the tree builder.
proc build_leaves {entries levels name} {
  set pins {}
  set memory_pins {}
  foreach entry $entries {
    foreach pin [lindex $entry 3] {
      lassign [$pin getAvgXY] found x y
      if {[is_memory [$pin getInst]]} {
        lappend memory_pins [list 1 $x $y [list $pin]]
      } else {
        lappend pins [list 1 $x $y [list $pin]]
      }
    }
  }
  set leaf_nets {}
  for {set level 1} {$level <= $levels} {incr level} {
    set cell [expr {$level == 1 ? $::env(CLOCK_PLAN_LEAF_CELL) : $::env(CLOCK_PLAN_BRANCH_CELL)}]
    set limit [expr {int(pow($::fanout, $levels - $level + 1))}]
    set groups [clusters $pins $::fanout]
    if {$level == min(2, $levels) && [llength $memory_pins]} {
      set room [expr {max(1, $limit - [llength $groups])}]
      set size [expr {max($::env(CLOCK_PLAN_MEMORY_CLUSTER), ([llength $memory_pins] + $room - 1) / $room)}]
      lappend groups {*}[clusters $memory_pins $size]
    }
    set groups [split_wide $groups $limit]
    set next {}
    foreach group $groups {
      set group_cell $cell
      if {[has_memory $group] || [span $group] > $::env(CLOCK_PLAN_WIDE_SPAN) * $::dbu} {
        set group_cell $::env(CLOCK_PLAN_TRUNK_CELL)
      }
      lassign [drive $group $group_cell ${name}_$level] entry net
      lappend next $entry
      if {$level == 1 && ![has_memory $group]} {
        lappend leaf_nets $net
      }
    }
    set pins $next
  }
  return $leaf_nets
}

# Trunk levels under one driver: every planned buffer drives two of the next
# level, each over half of the sinks, split along the longer side of their
# spread. Those of the last level are taps, with leaf levels below them.
# Returns the planned buffers' nets and sinks by level, and the leaf nets.
proc build_trunk {net entries levels leaf_levels name} {
  set nodes [dict create 0 [list [list $net $entries]]]
  for {set level 1} {$level <= $levels} {incr level} {
    set cell [expr {$level == $levels ? $::env(CLOCK_PLAN_TAP_CELL) : $::env(CLOCK_PLAN_TRUNK_CELL)}]
    set below {}
    foreach parent [dict get $nodes [expr {$level - 1}]] {
      foreach half [cut [lindex $parent 1] 0.5] {
        lassign [drive $half $cell ${name}_$level] - half_net
        lappend below [list $half_net $half]
      }
    }
    dict set nodes $level $below
  }
  set leaf_nets {}
  foreach node [dict get $nodes $levels] {
    lassign $node tap_net below
    lappend leaf_nets {*}[build_leaves $below $leaf_levels [$tap_net getName]]
  }
  list $nodes $leaf_nets
}

# Trunk and leaves of the clock port
# The root buffer stands at the clock pin. The leaf levels are those that
# the largest tap needs, so that every path passes the same number of cells.
# A second root buffer beside it serves only gates, so that more gates can
# hang at the top than the root's fanout leaves room for.
set sink_count [weight $entries]
set tap_sinks [expr {int(ceil($sink_count / double(1 << $depth)))}]
set tap_levels [levels_below $tap_sinks]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
set root_pins [lmap pin [$root_net getITerms] {
  if {$pin in $gates || $pin in $read_gates} continue
  set pin
}]
lassign [drive [list [list 1 $root_x $root_y $root_pins]] \
  $::env(CLOCK_PLAN_TRUNK_CELL) clock_root] - root_out
lassign [build_trunk $root_out $entries $depth $tap_levels clock_level] level_nodes leaf_nets
if {[llength $gates]} {
  lassign [drive [list [list 1 $root_x $root_y $gates]] \
    $::env(CLOCK_PLAN_TRUNK_CELL) gate_root] - gate_root
  dict lappend level_nodes 0 [list $gate_root $entries]
}

# Early buffer
# A third buffer at the clock pin feeds the read gates alone. The registers'
# delay, set last, goes in front of the other two root buffers, so the read
# gates stay early.
set early_buffer ""
if {[llength $read_gates]} {
  lassign [drive [list [list 1 $root_x $root_y $read_gates]] \
    $::env(CLOCK_PLAN_TRUNK_CELL) clock_early] early
  set early_buffer [[[lindex $early 3 0] getInst] getName]
}

# Gate helpers
# Arrivals are the late ones, since the early one may come from another
# corner where the flow has several loaded.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc load_count {net} {
  llength [lmap term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set term
  }]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
}

# Entries split into the given number of parts of about equal count
proc parts {entries count} {
  if {$count <= 1 || [llength $entries] == 1} {
    return [list $entries]
  }
  set first [expr {$count / 2}]
  lassign [cut $entries [expr {double($first) / $count}]] low high
  concat [parts $low $first] [parts $high [expr {$count - $first}]]
}

proc move_beside {inst x y} {
  lassign [free_place $x $y] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Clock gates
# A gate is a weak driver, so it drives one trunk cell beside it, and that
# buffer drives the gate's taps, each over an equal share of the registers
# and no more than the gate tap size. A gate with few registers close
# together drives its leaf buffers itself from their centre, and such gates
# share a feeder buffer with their neighbours instead, so that the gates'
# clock pins sit on short wires.
set_propagated_clock [all_clocks]
set free_pins {}
foreach entry $entries {
  foreach pin [lindex $entry 3] {
    if {![is_memory [$pin getInst]]} {
      lappend free_pins $pin
    }
  }
}

set hung {}
set compact {}

# A memory clock pin counts as the share of a leaf buffer that it gets, so
# that a tap leaves room for the memories' own buffers.
set memory_weight [expr {$fanout / $::env(CLOCK_PLAN_MEMORY_CLUSTER)}]
foreach pin $gates {
  set gate [$pin getInst]
  set output "NULL"
  foreach term [$gate getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      set output [$term getNet]
    }
  }
  $pin disconnect
  set members {}
  foreach term [$output getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      set inst [$term getInst]
      if {![is_memory $inst] && ![dict exists $registers [$inst getName]]} {
        utl::warn FLW 984 "[$inst getName] behind gate [$gate getName] is planned as a register, and what it drives gets no tree."
      }
      lassign [$term getAvgXY] found x y
      lappend members [list [expr {[is_memory $inst] ? $memory_weight : 1}] $x $y [list $term]]
    }
  }
  set count [llength $members]
  set load [weight $members]
  set sink_pins [lmap member $members {lindex $member 3 0}]
  set tap_count [expr {($load + $::env(CLOCK_PLAN_GATE_TAP) - 1) / $::env(CLOCK_PLAN_GATE_TAP)}]
  set gate_leaf_levels [levels_below [expr {($load + $tap_count - 1) / $tap_count}]]

  if {$tap_count == 1 && [span $members] <= $::env(CLOCK_PLAN_WIDE_SPAN) * $dbu} {
    move_beside $gate {*}[centre $members]
    lappend leaf_nets {*}[build_leaves $members $gate_leaf_levels [$output getName]]
    lassign [$gate getLocation] x y
    lappend compact [list 1 $x $y [list $pin] $sink_pins [$gate getName]]
    continue
  }

  lassign [drive $members $::env(CLOCK_PLAN_TRUNK_CELL) [$output getName]_drive] - drive_net
  if {$tap_count > 1} {
    foreach part [parts $members $tap_count] {
      lassign [drive $part $::env(CLOCK_PLAN_TAP_CELL) [$output getName]_tap] - tap_net
      lappend leaf_nets {*}[build_leaves $part $gate_leaf_levels [$tap_net getName]]
    }
  } else {
    lappend leaf_nets {*}[build_leaves $members $gate_leaf_levels [$drive_net getName]]
  }
  lappend hung [list $count $pin [list $gate [driver_of $drive_net]] $sink_pins [$gate getName] 0.0]
}

# The feeders are placed before they are hung, so the gates' pins are tied
# to the clock root meanwhile.
foreach group [split_wide [clusters $compact $fanout] [llength $compact]] {
  foreach entry $group {
    [lindex $entry 3 0] connect $root_out
  }
  lassign [drive $group $::env(CLOCK_PLAN_TRUNK_CELL) gate_feed] feed
  [lindex $feed 3 0] disconnect
  set sink_pins [concat {*}[lmap entry $group {lindex $entry 4}]]
  set names [join [lmap entry $group {lindex $entry 5}] ", "]
  lappend hung [list [llength $sink_pins] [lindex $feed 3 0] {} $sink_pins $names 0.0]
}

# Memories
# The memories' clock pins on the clock port, with any read registers kept
# with them, get feeder buffers of their own, hung like the gates but aiming
# the memory lead ahead of the other registers. The memories' inputs need
# 1.0 ns of hold, so an early memory clock saves hold buffers there, and the
# read path gains the same time.
set memory_groups {}
if {[llength $memory_entries]} {
  set memory_groups [clusters $memory_entries $::env(CLOCK_PLAN_MEMORY_CLUSTER)]
}
foreach group $memory_groups {
  lassign [drive $group $::env(CLOCK_PLAN_TRUNK_CELL) memory_feed] feed feed_net
  lappend leaf_nets {*}[build_leaves $group [levels_below [weight $group]] [$feed_net getName]]
  [lindex $feed 3 0] disconnect
  set sink_pins [concat {*}[lmap entry $group {lindex $entry 3}]]
  set names [join [lsort -unique [lmap pin $sink_pins {[$pin getInst] getName}]] ", "]
  lappend hung [list [llength $sink_pins] [lindex $feed 3 0] {} $sink_pins $names $::env(CLOCK_PLAN_MEMORY_LEAD)]
}

# Read gates
# A read gate hangs on the early buffer, and a trunk cell beside it drives a
# leaf cell for each cluster of its memories' clock pins. The memories' pins
# face each other in pairs across channels, and one buffer for all of them
# would leave the far pair's clock edge over the slew limit at the typical
# corner. The
# registers get leaf levels of their own under the same trunk cell, behind a
# delay that is set last, so that they are clocked with the other registers
# while the memories lead them. The gate stands in the rows nearest the
# centre of its memory pins, and each leaf cell nearest that of its cluster,
# since the space between two memories has no rows.
proc row_place {x y} {
  global block
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {max([$box xMin], min([$box xMax], $x))}]
    set row_y [expr {max([$box yMin], min([$box yMax], $y))}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set place [list $row_x $row_y]
    }
  }
  return $place
}

set read_branches {}
set memory_clock_pins {}
foreach pin $read_gates {
  set gate [$pin getInst]
  set output [lindex [lmap term [$gate getITerms] {
    if {[$term getIoType] ne "OUTPUT"} continue
    $term getNet
  }] 0]
  set memory_members {}
  set register_members {}
  foreach term [$output getITerms] {
    if {[$term getIoType] ne "INPUT"} {
      continue
    }
    lassign [$term getAvgXY] found x y
    if {[is_memory [$term getInst]]} {
      lappend memory_members [list 1 $x $y [list $term]]
      lappend memory_clock_pins $term
    } else {
      lappend register_members [list 1 $x $y [list $term]]
    }
  }
  set place [row_place {*}[centre $memory_members]]
  $gate setLocation {*}[lmap value $place {expr {int($value)}}]
  $gate setPlacementStatus PLACED
  lassign [drive [concat $memory_members $register_members] $::env(CLOCK_PLAN_TRUNK_CELL) \
    [$output getName]_drive $place] - drive_net
  set read_pins [concat {*}[lmap member $register_members {lindex $member 3}]]
  lappend leaf_nets {*}[build_leaves $register_members [levels_below [llength $register_members]] \
    [$drive_net getName]_read]
  set heads [lmap term [$drive_net getITerms] {
    if {[$term getIoType] ne "INPUT" || [is_memory [$term getInst]]} continue
    set term
  }]
  foreach group [clusters $memory_members $::env(CLOCK_PLAN_MEMORY_CLUSTER)] {
    drive $group $::env(CLOCK_PLAN_LEAF_CELL) [$drive_net getName]_memory [row_place {*}[centre $group]]
  }
  lappend read_branches [list [$gate getName] $heads $read_pins $place]
}

# Delay stages
proc remove_stage {inst} {
  foreach term [$inst getITerms] {
    switch [$term getIoType] {
      INPUT {set input [$term getNet]}
      OUTPUT {set output [$term getNet]}
    }
  }
  foreach term [$output getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Stages go in front of some pins, one at a time, until the sinks' mean
# arrival is within the tolerance of the goal or a stage no longer helps.
# Each stage is the delay cell that comes nearest the goal without passing it
# by more than the tolerance, or else the one that comes nearest. The goal is
# a command, evaluated again after every stage, since the port's load changes
# with the first stage. Returns the number of stages. The delay cells drive
# weakly, so a stage in front of several pins is a trunk cell.
proc delay_stages {pins goal sinks name place} {
  set cells $::env(CLOCK_PLAN_DELAY_CELLS)
  set tolerance $::env(CLOCK_PLAN_DELAY_TOLERANCE)
  estimate_parasitics -placement
  set error [expr {[uplevel #0 $goal] - [mean_arrival $sinks]}]
  set stages 0
  while {$error > $tolerance} {
    set choices $cells
    if {[llength $pins] > 1} {
      set choices [list $::env(CLOCK_PLAN_TRUNK_CELL)]
    }
    lassign [drive [list [list 1 {*}$place $pins]] [lindex $choices 0] $name $place] entry
    set input [lindex $entry 3 0]
    set inst [$input getInst]
    set best ""
    foreach cell $choices {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set left [expr {[uplevel #0 $goal] - [mean_arrival $sinks]}]
      if {$best eq ""} {
        set better 1
      } elseif {$left >= -$tolerance} {
        set better [expr {$best_left < -$tolerance || $left < $best_left}]
      } else {
        set better [expr {$best_left < -$tolerance && abs($left) < abs($best_left)}]
      }
      if {$better} {
        set best $cell
        set best_left $left
      }
    }
    if {abs($best_left) >= abs($error)} {
      remove_stage $inst
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    utl::info FLW 988 [format "%s stage %d: %s, %.3f ns short of the goal." $name [expr {$stages + 1}] $best $best_left]
    set error $best_left
    set pins [list $input]
    incr stages
  }
  estimate_parasitics -placement
  return $stages
}

# Hanging the gates
# Each gate, or feeder, hangs on the nearest planned buffer of the level
# where its registers' mean clock arrival comes nearest that of the other
# registers, among the buffers that drive fewer pins than the fanout limit.
# A gate and its buffer stand beside that planned buffer, or half a level
# lower beside the next planned buffer on the same net, and the buffer takes
# the cell of the gate drive list that comes nearest. Large gates are hung
# first.
set planned [dict create]
dict for {level nodes} $level_nodes {
  foreach node $nodes {
    dict set planned [[driver_of [lindex $node 0]] getName] 1
  }
}

foreach item [lsort -integer -decreasing -index 0 $hung] {
  lassign $item count pin movable sink_pins names lead
  set members [lmap sink $sink_pins {
    lassign [$sink getAvgXY] found x y
    list 1 $x $y
  }]
  lassign [centre $members] x y
  set choices {}
  dict for {level nodes} $level_nodes {
    set nearest ""
    foreach node $nodes {
      if {[load_count [lindex $node 0]] >= $fanout} {
        continue
      }
      lassign [centre [lindex $node 1]] node_x node_y
      set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [lindex $node 0]
        set best $distance
      }
    }
    if {$nearest eq ""} {
      continue
    }
    lappend choices $level $nearest [[driver_of $nearest] getLocation]
    if {![llength $movable]} {
      continue
    }
    set child ""
    foreach term [$nearest getITerms] {
      set inst [$term getInst]
      if {[$term getIoType] ne "INPUT" || ![dict exists $planned [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$child eq "" || $distance < $best} {
        set child [list $child_x $child_y]
        set best $distance
      }
    }
    if {$child ne ""} {
      lappend choices $level.5 $nearest $child
    }
  }

  set drive_cells [list ""]
  if {[llength $movable] > 1} {
    set drive_cells $::env(CLOCK_PLAN_GATE_DRIVE_CELLS)
  }
  set best_gap ""
  foreach {level net place} $choices {
    foreach inst $movable {
      move_beside $inst {*}$place
    }
    $pin disconnect
    $pin connect $net
    foreach cell $drive_cells {
      if {$cell ne ""} {
        [lindex $movable 1] swapMaster [[ord::get_db] findMaster $cell]
      }
      estimate_parasitics -placement
      set gap [expr {[mean_arrival $sink_pins] - [mean_arrival $free_pins]}]
      if {$best_gap eq "" || abs($gap + $lead) < abs($best_gap + $lead)} {
        set best_gap $gap
        set best_level $level
        set best_net $net
        set best_place $place
        set best_cell $cell
      }
    }
  }
  foreach inst $movable {
    move_beside $inst {*}$best_place
  }
  if {$best_cell ne ""} {
    [lindex $movable 1] swapMaster [[ord::get_db] findMaster $best_cell]
  }
  $pin disconnect
  $pin connect $best_net
  utl::info FLW 981 [format "%s with %d sinks hung on level %s, %.3f ns from the others' mean arrival%s." \
    $names $count $best_level $best_gap [expr {$best_cell eq "" ? "" : ", driven by $best_cell"}]]
}

if {[llength $gates] && [load_count $gate_root] == 0} {
  set unused [driver_of $gate_root]
  odb::dbInst_destroy $unused
  odb::dbNet_destroy $gate_root
}

# Registers' delay
# With every gate hung, stages at the clock pin in front of the root buffers
# bring the registers to the planned insertion, or later where the read
# gates' memories would otherwise lead their registers by less than the read
# lead.
set delay_pins [lmap pin [$root_net getITerms] {
  if {[$pin getIoType] ne "INPUT" || [[$pin getInst] getName] eq $early_buffer} continue
  set pin
}]
proc registers_goal {} {
  set goal $::env(CLOCK_PLAN_INSERTION)
  if {[llength $::memory_clock_pins]} {
    set goal [expr {max($goal, [mean_arrival $::memory_clock_pins] + $::env(CLOCK_PLAN_READ_LEAD))}]
  }
  return $goal
}
set root_stages [delay_stages $delay_pins registers_goal $free_pins clock_delay [list $root_x $root_y]]
utl::info FLW 986 [format "%d delay stages put the registers at %.3f ns, against a goal of %.3f ns." \
  $root_stages [mean_arrival $free_pins] [registers_goal]]

# Read registers' delay
# Each read gate's registers get the stages that bring them to the other
# registers' mean arrival.
foreach branch $read_branches {
  lassign $branch name heads read_pins place
  set stages [delay_stages $heads {mean_arrival $free_pins} $read_pins read_delay $place]
  utl::info FLW 987 [format "%s: memories at %.3f ns, %d delay stages put its registers at %.3f ns against %.3f ns." \
    $name [mean_arrival $memory_clock_pins] $stages [mean_arrival $read_pins] [mean_arrival $free_pins]]
}

# The tree builder keeps every planned buffer and is given only the leaf
# nets, which drive few enough pins already, so it adds nothing where a leaf
# meets its slew.
set ::env(CTS_ARGS) [list -clk_nets [lmap net $leaf_nets {$net getName}] \
  -sink_clustering_size $fanout -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
utl::info FLW 982 "Planned $depth trunk levels and $tap_levels leaf levels for $sink_count sinks of the clock port, [llength $leaf_nets] leaf nets for the tree builder."
