# Scan chains by location

# SCAN_CHAINS lists each clock with the chain numbers it owns, for example
# "clk_smp {12 13 14} hclk {15}". Chain n runs from scan_in[n] to scan_out[n].

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The placement before the chains exist: with every pin fixed the flow skips
# its own first placement, so it is made here.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source $::env(FLOW_SCRIPTS)/scan_util.tcl

# Registers by clock
set flops_of [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [scan_clock_root [$inst findITerm CLK]]
  dict lappend flops_of $clock $inst
  if { [scan_is_first_stage $inst] } {
    lappend first_stages $inst
  }
}

# A synchronizer's first stage goes into the chain just ahead of its second,
# so it never ends a chain and its output reaches no other register.
set ahead_of [dict create]
foreach first $first_stages {
  set second [scan_second_stage $first]
  if { $second eq "" } {
    utl::error FLW 941 "Synchronizer stage [$first getName] drives no second stage."
  }
  dict set ahead_of [$second getName] $first
}

set chain_length_limit $::env(SCAN_MAX_LENGTH)
set band [expr { round($::env(SCAN_BAND_HEIGHT) * $dbu) }]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

foreach {clock chains} $::env(SCAN_CHAINS) {
  if { ![dict exists $flops_of $clock] } {
    utl::error FLW 942 "No scan flops on clock $clock."
  }

  # Serpentine order: bands of rows from south to north, west to east in
  # even bands and back in odd ones
  set keyed {}
  foreach inst [dict get $flops_of $clock] {
    if { [lsearch -exact $first_stages $inst] >= 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    set inst [lindex $entry 2]
    if { [dict exists $ahead_of [$inst getName]] } {
      lappend ordered [dict get $ahead_of [$inst getName]]
    }
    lappend ordered $inst
  }

  set total [llength $ordered]
  set count [llength $chains]
  if { $total > $count * $chain_length_limit } {
    utl::error FLW 943 "$total flops on $clock exceed $count chains of $chain_length_limit."
  }

  set start 0
  for { set index 0 } { $index < $count } { incr index } {
    set chain [lindex $chains $index]
    set end [expr { ($total * ($index + 1)) / $count }]
    # never cut a pair of synchronizer stages apart
    while { $end < $total && [scan_is_first_stage [lindex $ordered [expr { $end - 1 }]]] } {
      incr end
    }
    set members [lrange $ordered $start [expr { $end - 1 }]]
    scan_stitch_chain $chain $members
    puts $report "chain $chain clock $clock flops [llength $members]\
      first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    utl::info FLW 944 "Chain $chain on $clock: [llength $members] flops."
    set start $end
  }
}
close $report
global_connect
