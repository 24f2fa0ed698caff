# Scan chain helpers

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver $pin
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The first stage of tieq_sync or tieq_reset_sync, by its register name
proc scan_is_first_stage { inst } {
  return [regexp {(^|[./])stage1(\$|_reg|\[|$)} [$inst getName]]
}

proc scan_second_stage { first } {
  set net [[$first findITerm Q] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach pin [$net getITerms] {
    if { [[$pin getMTerm] getName] eq "D" && [string match *stage2* [[$pin getInst] getName]] } {
      return [$pin getInst]
    }
  }
  return ""
}

# The net on a flop's Q, made if the register's output was unused
proc scan_output_net { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net eq "NULL" } {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc scan_stitch_chain { chain members } {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    utl::error FLW 945 "No scan_in\[$chain\] or scan_out\[$chain\] port."
  }

  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [scan_output_net $inst]
  }

  # The RTL ties scan_out low until the chain exists: that driver goes, and a
  # buffer from the last flop takes its place.
  set out_net [$scan_out getNet]
  foreach pin [$out_net getITerms] {
    if { [$pin isOutputSignal] } {
      set tie [$pin getInst]
      $pin disconnect
      set used 0
      foreach other [$tie getITerms] {
        if { [$other getNet] ne "NULL" && [lsearch {POWER GROUND} [$other getSigType]] < 0 } {
          incr used
        }
      }
      if { [string match *tie* [[$tie getMaster] getName]] && $used == 0 } {
        odb::dbInst_destroy $tie
      }
    }
  }
  set driver [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $out_net
  lassign [[lindex $members end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}
