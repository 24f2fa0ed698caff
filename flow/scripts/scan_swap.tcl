# Scan flop swap

# Every register becomes the scan flop of the same drive, with scan_en on its
# scan enable. The scan data inputs stay open until the chains are stitched
# after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_dfrbp(q?)_([0-9])$} $master -> q_only drive] } {
    continue
  }
  set scan_master [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
  if { $scan_master eq "NULL" } {
    utl::error FLW 931 "No scan flop for $master."
  }
  # The scan flop has two more pins, so the cell is made anew under the same
  # name, on the same nets
  set name [$inst getName]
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
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
utl::info FLW 933 "$swapped registers swapped to scan flops."
