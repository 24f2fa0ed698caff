# Read registers at the macro pins

# A memory's read data comes 5.5 ns after the clock at the slow corner, so the
# register that takes each output must stand at its pin. After global
# placement, every register fed by one memory output alone (directly or
# through buffers and inverters) is moved against the macro's edge in front of that pin,
# and the detailed placer then legalizes it into the nearest row beyond the
# halo.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0

foreach memory [$block getInsts] {
  set master [$memory getMaster]
  if { [$master getType] ne "BLOCK" || [$master getName] eq "tieq_part" } {
    continue
  }
  set box [$memory getBBox]
  foreach pin [$memory getITerms] {
    if { ![$pin isOutputSignal] || [$pin getNet] eq "NULL" } {
      continue
    }

    # follow single loads through buffers and inverters to a register's data input
    set chain {}
    set net [$pin getNet]
    set register ""
    while { $net ne "NULL" } {
      set loads {}
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          lappend loads $load
        }
      }
      if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
        break
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      set name [[$inst getMaster] getName]
      if { [string match sg13g2_sdfrbp* $name] && [[$load getMTerm] getName] eq "D" } {
        set register $inst
        break
      }
      if { [string match sg13g2_buf_* $name] } {
        set output [$inst findITerm X]
      } elseif { [string match sg13g2_inv_* $name] } {
        set output [$inst findITerm Y]
      } else {
        break
      }
      lappend chain $inst
      set net [$output getNet]
    }
    if { $register eq "" } {
      continue
    }

    # in front of the pin, on the side of the pin's edge
    lassign [$pin getAvgXY] found x y
    if { !$found } {
      continue
    }
    if { $y - [$box yMin] < [$box yMax] - $y } {
      set target_y [expr { [$box yMin] - $row_height }]
    } else {
      set target_y [$box yMax]
    }
    foreach inst [concat $chain [list $register]] {
      $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $target_y
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
}
utl::info FLW 961 "$moved read registers moved to their macro pins."
