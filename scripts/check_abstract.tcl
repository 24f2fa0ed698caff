# The top's LEF abstract against its routed DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top_layer TopMetal1
set supply_layer TopMetal2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $::env(CHECK_PART_LEF)
read_def $::env(CHECK_DEF)
read_lef $::env(CHECK_LEF)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

proc box_text {box} {
  format "%s %d %d %d %d" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The abstract's macro
set master [$db findMaster [$block getName]]
if { $master eq "NULL" } {
  error "no macro [$block getName] in $::env(CHECK_LEF)"
}
if { [$master getType] ne "BLOCK" } {
  fault "class [$master getType], not BLOCK"
}

# Outline
set die [$block getDieArea]
if { [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] } {
  fault "size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
}

# Pins: the same names, and each shape where the DEF has it
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
foreach name $ports {
  if { $name ni $pins } {
    fault "port $name has no pin"
  }
}
foreach name $pins {
  if { $name ni $ports } {
    fault "pin $name is no port of the DEF"
  }
}

set supply_pins 0
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if { $mterm eq "NULL" } {
    continue
  }
  if { [$bterm getSigType] ne [$mterm getSigType] || [$bterm getIoType] ne [$mterm getIoType] } {
    fault "pin [$bterm getName] is [$mterm getSigType] [$mterm getIoType], port [$bterm getSigType] [$bterm getIoType]"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [box_text $box]
    }
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] ne "NULL" } {
        lappend written [box_text $box]
      }
    }
  }
  if { ![llength $written] } {
    fault "pin [$bterm getName] has no shape"
  }
  foreach shape [lsort -unique $expected] {
    if { $shape ni $written } {
      fault "pin [$bterm getName] lacks its shape $shape"
    }
  }
  if { [$bterm getSigType] in {POWER GROUND} } {
    incr supply_pins
    foreach shape $written {
      if { [lindex $shape 0] ne $supply_layer } {
        fault "supply pin [$bterm getName] has a shape on [lindex $shape 0]"
      }
    }
  }
}

# Supply straps: every stripe on the supply layer is a shape of its pin
set straps 0
foreach net [$block getNets] {
  if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set mterm [$master findMTerm [$net getName]]
  set written {}
  if { $mterm ne "NULL" } {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] ne "NULL" } {
          lappend written [box_text $box]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $supply_layer } {
        continue
      }
      incr straps
      if { [box_text $box] ni $written } {
        fault "strap of [$net getName] at [box_text $box] is no pin shape"
      }
    }
  }
}
if { $supply_pins != 2 } {
  fault "$supply_pins supply pins, not 2"
}
if { !$straps } {
  fault "no strap on $supply_layer"
}

# Obstructions: the whole outline on every routing layer up to the top
# signal layer, and none on the supply layer
set closed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if { $layer eq "NULL" } {
    continue
  }
  if { [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight] } {
    lappend closed [$layer getName]
  }
  if { [$layer getName] eq $supply_layer } {
    fault "obstruction on $supply_layer at [box_text $box]"
  }
}
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel] } {
    continue
  }
  if { [$layer getName] ni $closed } {
    fault "[$layer getName] is not obstructed over the outline"
  }
}

if { [llength $faults] } {
  puts "ABSTRACT-CHECK FAIL [$block getName]: [llength $faults] faults"
  exit 1
}
puts "ABSTRACT-CHECK PASS [$block getName]: [llength $pins] pins, $supply_pins supply pins over $straps straps, obstructed up to $top_layer"
