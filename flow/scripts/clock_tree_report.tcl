# Clock tree figures of a routed level at one corner, one line each

set corner $::env(CLOCK_REPORT_CORNER)
set level $::env(CLOCK_REPORT_LEVEL)
set database $::env(CLOCK_REPORT_ODB)
set parasitics $::env(CLOCK_REPORT_SPEF)
set constraints $::env(CLOCK_REPORT_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

if {$level ni {part top}} {
  error "CLOCK_REPORT_LEVEL must be part or top, not '$level'"
}
foreach file [list $database $parasitics $constraints] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing input: $file"
  }
}

# Libraries of the corner
if {$corner eq "slow"} {
  set cell_corner slow_1p08V_125C
  set sram_corner slow_1p08V_125C
} elseif {$corner eq "typ"} {
  set cell_corner typ_1p20V_25C
  set sram_corner typ_1p20V_25C
} elseif {$corner eq "fast"} {
  set cell_corner fast_1p32V_m40C
  set sram_corner fast_1p32V_m55C
} else {
  error "CLOCK_REPORT_CORNER must be slow, typ or fast, not '$corner'"
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
if {$level eq "part"} {
  read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
} else {
  read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
  set partition_model $::env(CLOCK_REPORT_PARTITION_LIB)
  if {![file isfile $partition_model] || [file size $partition_model] == 0} {
    error "missing input: $partition_model"
  }
  read_liberty $partition_model
}

# Layout, parasitics and functional constraints behind a built tree
# The port budgets in the constraints count from the registers' mean clock
# arrival on the extracted tree, so the parasitics are read first. They are
# read again afterwards because the timer keeps the reduced nets that it made
# before the constraints set the port loads.
read_db $database
read_spef $parasitics
set ::env(TIEQ_MODE) func
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $parasitics

set block [ord::get_db_block]
puts "clock-tree level $level"
puts "clock-tree corner $corner"
puts "clock-tree database $database"
puts "clock-tree parasitics $parasitics"

# Cell kinds from the corner's libraries
proc cell_kind {master} {
  global kinds
  set name [$master getName]
  if {![info exists kinds($name)]} {
    set cell [get_lib_cells -quiet */$name]
    if {$cell eq ""} {
      error "no library cell for $name"
    }
    if {[get_property $cell is_memory]} {
      set kinds($name) memory
    } elseif {[$master getType] eq "BLOCK"} {
      set kinds($name) partition
    } elseif {[get_property $cell is_clock_gate]} {
      set kinds($name) gate
    } elseif {[get_property $cell is_sequential]} {
      set kinds($name) register
    } elseif {[get_property $cell is_buffer]} {
      set kinds($name) buffer
    } elseif {[get_property $cell is_inverter]} {
      set kinds($name) inverter
    } else {
      set kinds($name) other
    }
  }
  return $kinds($name)
}

# Tree of each clock, from its port through buffers, inverters and gates
# Antenna diodes and other cells that drive nothing are left out. Each sink
# keeps the number of cells between it and the port.
proc trace_tree {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on the clock port $port"
  }
  set cells {}
  set nets {}
  set sinks {}
  set frontier [list [list [$bterm getNet] 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net depth
      lappend nets $net
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind in {register memory partition}} {
          lappend sinks [list $kind [$inst getName]/[[$load getMTerm] getName] $depth]
          continue
        }
        set outputs [lmap pin [$inst getITerms] {
          if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
          $pin getNet
        }]
        if {![llength $outputs]} continue
        lappend cells [list $kind $inst]
        foreach output $outputs {
          lappend next [list $output [expr {$depth + 1}]]
        }
      }
    }
    set frontier $next
  }
  list $cells $nets $sinks
}

# Registers on the level's own port paths
# Data ports only: clocks, scan and test controls are left out, and a
# register counts when a port reaches its data pins, not its clock or
# asynchronous set and reset.
proc port_registers {clock_ports} {
  global block
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $clock_ports || [$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[string match scan_* $name] || $name eq "test_mode"} continue
    set seen [dict create]
    set frontier [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        foreach pin [$net getITerms] {
          if {$forward ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
          set inst [$pin getInst]
          set kind [cell_kind [$inst getMaster]]
          if {$kind in {memory partition gate}} continue
          if {$kind eq "register"} {
            if {!$forward || [[$pin getMTerm] getName] ni {CLK RESET_B SET_B}} {
              dict set found [$inst getName] 1
            }
            continue
          }
          if {[dict exists $seen [$inst getName]]} continue
          dict set seen [$inst getName] 1
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL"} continue
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

# Clock arrival midway between early and late, as the port budgets take it
proc insertion {pin} {
  set sta_pin [get_pins $pin]
  set late [get_property $sta_pin arrival_max_rise]
  set early [get_property $sta_pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at $pin"
  }
  expr {($late + $early) / 2.0}
}

proc report_spread {clock name values} {
  if {![llength $values]} {
    puts "clock-tree $clock ${name}_count 0"
    return
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts "clock-tree $clock ${name}_count [llength $values]"
  puts [format "clock-tree %s %s_min %.3f" $clock $name [lindex $values 0]]
  puts [format "clock-tree %s %s_mean %.3f" $clock $name $mean]
  puts [format "clock-tree %s %s_max %.3f" $clock $name [lindex $values end]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {![llength $clock_ports]} {
  error "the constraints define no clock on a port"
}
set port_registers [port_registers $clock_ports]

foreach port [lsort $clock_ports] {
  lassign [trace_tree $port] cells nets sinks

  # Cells by kind
  set count [dict create buffer 0 inverter 0 gate 0 other 0]
  foreach cell $cells {
    dict incr count [lindex $cell 0]
  }
  if {[dict get $count buffer] + [dict get $count inverter] == 0} {
    error "$port has no clock tree: no buffer or inverter between the port and its sinks"
  }
  puts "clock-tree $port cells [llength $cells]"
  dict for {kind number} $count {
    puts "clock-tree $port cells_$kind $number"
  }

  # Routed wire of every net in the tree
  set wire 0
  foreach net $nets {
    set routed [$net getWire]
    if {$routed eq "NULL"} {
      error "the clock net [$net getName] has no routed wire"
    }
    incr wire [$routed getLength]
  }
  puts [format "clock-tree %s wire_um %.0f" $port [expr {$wire / double([$block getDbUnitsPerMicron])}]]

  # Levels, insertion and slew at the sinks
  set levels {}
  set all {}
  set ports {}
  set memories {}
  set partitions {}
  set sink_slew 0.0
  set slew_pin ""
  foreach sink $sinks {
    lassign $sink kind pin depth
    set arrival [insertion $pin]
    switch $kind {
      register {
        lappend levels $depth
        lappend all $arrival
        if {[dict exists $port_registers [file dirname $pin]]} {
          lappend ports $arrival
        }
      }
      memory { lappend memories $arrival }
      partition { lappend partitions $arrival }
    }
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $sink_slew} {
      set sink_slew $slew
      set slew_pin $pin
    }
  }
  if {![llength $all]} {
    error "$port reaches no register"
  }
  puts "clock-tree $port levels_min [tcl::mathfunc::min {*}$levels]"
  puts "clock-tree $port levels_max [tcl::mathfunc::max {*}$levels]"
  report_spread $port insertion $all
  report_spread $port insertion_port $ports
  report_spread $port insertion_memory $memories
  if {$level eq "top"} {
    report_spread $port insertion_partition $partitions
  }
  puts [format "clock-tree %s skew %.3f" $port [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts [format "clock-tree %s sink_slew_max %.3f" $port $sink_slew]
  puts "clock-tree $port sink_slew_pin $slew_pin"
}
puts "clock-tree done"
