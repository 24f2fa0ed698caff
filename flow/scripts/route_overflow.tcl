# Global route of a routed layout from scratch, for its overflow

read_db $::env(OVERFLOW_ODB)
source $::env(FASTROUTE_TCL)

# Detailed wires out, so that every net is routed anew by the same settings
foreach net [[ord::get_db_block] getNets] {
  if { [lsearch {POWER GROUND} [$net getSigType]] < 0 && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -allow_congestion -congestion_report_file $::env(OVERFLOW_REPORT)
