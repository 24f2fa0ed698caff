# Port timing of the top's timing model against the routed top, by interface

set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set out $::env(COMPARE_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set limit_ps 50.0

# Interfaces: direction, clock, budget in ns, ports
set interfaces {
  lanes {inputs clk_smp 2.4 {lane_data*}}
  reference {inputs clk_smp 3.0 {ref_data* ref_valid}}
  output {outputs clk_smp 2.7 {out_data* out_valid}}
  ahb_inputs {inputs hclk 7.0 {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}}
  ahb_outputs {outputs hclk 7.0 {hreadyout hresp hrdata*}}
}

# Worst setup and hold slack of the paths from or to the ports
proc worst {direction ports side} {
  if {$direction eq "inputs"} {
    set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $paths]} {
    error "no $side path [expr {$direction eq "inputs" ? "from" : "to"}] [get_full_name [lindex $ports 0]]"
  }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

# Standard cells of the corner, for the drivers in both sessions
set cells [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
read_liberty $platform/lib/$cells.lib

# The block's session writes the figures that the model's session compares
# with, in a run of its own before it
if {$side eq "block"} {
  # Routed top, as the sign-off times it in the functional mode
  set memory [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$memory.lib
  read_liberty $::env(COMPARE_PART_LIB)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
  read_lef $::env(COMPARE_PART_LEF)
  read_def $::env(COMPARE_DEF)

  # Parasitics ahead of the constraints, since the port budgets count from
  # the registers' clock arrival on the extracted tree
  read_spef $::env(COMPARE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(COMPARE_SDC)
  set_propagated_clock [all_clocks]

  # Mean arrival, and the early and late arrival at the register that the
  # constraints count the budgets from
  set figures [open $out/block.tsv w]
  foreach clock {clk_smp hclk} {
    set reference [lindex [at_mean_arrival $clock] end]
    set times [list [mean_clock_arrival $clock] [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
    puts $figures "arrival\t$clock\t[join [lmap time $times { format %.4f $time }] \t]"
  }
  foreach {name interface} $interfaces {
    lassign $interface direction clock budget patterns
    set ports [get_ports $patterns]
    puts $figures "$name\t[format %.4f [worst $direction $ports max]]\t[format %.4f [worst $direction $ports min]]"
  }
  close $figures
  foreach {name interface} $interfaces {
    lassign $interface direction clock budget patterns
    set ends [expr {$direction eq "inputs" ? "-from" : "-to"}]
    report_checks $ends [get_ports $patterns] -path_delay min_max -format full_clock_expanded > $out/block_$name.rpt
  }
  puts "MODEL-COMPARE block figures written for $corner"
  exit 0
}

# The block's figures and its mean clock arrivals
set block {}
set figures [open $::env(COMPARE_BLOCK)]
while {[gets $figures line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "arrival"} {
    dict set arrival [lindex $fields 1] [lindex $fields 2]
  } else {
    dict set block [lindex $fields 0] [lrange $fields 1 2]
  }
}
close $figures
foreach name [dict keys $interfaces] {
  if {![dict exists $block $name]} {
    error "the block's figures have no line for $name"
  }
}

# Wrapper: one instance of the model, every port brought out by its own name
read_liberty $::env(COMPARE_MODEL_LIB)
set buses {}
set scalars {}
foreach pin [get_lib_pins tieq_top/tieq_top/*] {
  set direction [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} [get_name $pin] -> bus bit]} {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } else {
    lappend scalars [get_name $pin]
    dict set directions [get_name $pin] $direction
  }
}
set wrapper [open $out/wrapper.v w]
set names [concat $scalars [dict keys $buses]]
puts $wrapper "module tieq_model_wrapper ([join $names {, }]);"
foreach name $names {
  set range ""
  if {[dict exists $buses $name]} {
    set bits [dict get $buses $name]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $wrapper "  [dict get $directions $name] $range$name;"
}
puts $wrapper "  tieq_top u_model ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $out/wrapper.v
link_design tieq_model_wrapper

# Clocks at the model's pins, as the chip brings them. The budgets count from
# the block's mean clock arrival and the model's arcs from its clock pin, so
# each port's delay is its budget moved by that arrival.
set constraints [open $out/wrapper.sdc w]
# The sample clock's period is the grade's, as in the block's constraints
if {[info exists ::env(TIEQ_GRADE)] && $::env(TIEQ_GRADE) eq "g14"} {
  set smp_period 5.714
} else {
  set smp_period 6.666
}
foreach {clock period setup_margin} [list clk_smp $smp_period 0.2 hclk 13.333 0.4] {
  puts $constraints "create_clock -name $clock -period $period \[get_ports $clock\]"
  puts $constraints "set_clock_uncertainty -setup $setup_margin \[get_clocks $clock\]"
  puts $constraints "set_clock_uncertainty -hold 0.05 \[get_clocks $clock\]"
}
# Propagated, so that the clocks reach the model's pin at once. As ideal
# clocks they would reach its registers at once, without the insertion delay
# that the model gives.
puts $constraints "set_propagated_clock \[all_clocks\]"
puts $constraints "set_driving_cell -lib_cell sg13g2_buf_4 -pin X \[all_inputs\]"
puts $constraints "set_load 0.020 \[all_outputs\]"
# The chip's on-chip variation, which also derates the model's clock-to-output
# arcs. Its setup and hold arcs are checks and take no derate.
foreach {bound factor} {early 0.95 late 1.05} {
  puts $constraints "set_timing_derate -$bound -cell_delay $factor"
  puts $constraints "set_timing_derate -$bound -net_delay $factor"
}
foreach {name interface} $interfaces {
  lassign $interface direction clock budget patterns
  set mean [dict get $arrival $clock]
  if {$direction eq "inputs"} {
    puts $constraints "set_input_delay -clock $clock -max [expr {$mean + $budget}] \[get_ports {$patterns}\]"
    puts $constraints "set_input_delay -clock $clock -min $mean \[get_ports {$patterns}\]"
  } else {
    puts $constraints "set_output_delay -clock $clock -max [expr {$budget - $mean}] \[get_ports {$patterns}\]"
    puts $constraints "set_output_delay -clock $clock -min [expr {-$mean}] \[get_ports {$patterns}\]"
  }
}
close $constraints
read_sdc $out/wrapper.sdc

# Explained differences: interface, corner, check (or * for both), bound in
# ps, reason
set explained {}
set notes [open $::env(COMPARE_NOTES)]
while {[gets $notes line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(setup|hold|\*)\s+(\d+)\s+\S} $line -> name where check bound]} {
    error "unreadable line in $::env(COMPARE_NOTES): $line"
  }
  if {![dict exists $interfaces $name] || $where ni {slow typ fast}} {
    error "no such interface or corner in $::env(COMPARE_NOTES): $line"
  }
  if {$where ne $corner} continue
  foreach one [expr {$check eq "*" ? {setup hold} : $check}] {
    dict set explained $name/$one $bound
  }
}
close $notes

# Comparison
set failed 0
set table [open $out/compare.tsv w]
puts $table "interface\tcorner\tcheck\tmodel_ns\tblock_ns\tdifference_ps\tverdict"
foreach {name interface} $interfaces {
  lassign $interface direction clock budget patterns
  set ports [get_ports $patterns]
  foreach check {setup hold} side {max min} block_slack [dict get $block $name] {
    set model_slack [worst $direction $ports $side]
    set difference [expr {($model_slack - $block_slack) * 1000.0}]
    set key $name/$check
    if {abs($difference) <= $limit_ps} {
      set verdict within
    } elseif {[dict exists $explained $key] && abs($difference) <= [dict get $explained $key]} {
      set verdict explained
    } else {
      set verdict unexplained
      incr failed
    }
    set row [list $name $corner $check [format %.3f $model_slack] [format %.3f $block_slack] [format %.0f $difference] $verdict]
    puts $table [join $row \t]
    puts "MODEL-COMPARE [join $row { }]"
  }
}
close $table
foreach {name interface} $interfaces {
  lassign $interface direction clock budget patterns
  set ends [expr {$direction eq "inputs" ? "-from" : "-to"}]
  report_checks $ends [get_ports $patterns] -path_delay min_max -format full_clock_expanded > $out/model_$name.rpt
}

if {$failed} {
  puts "MODEL-COMPARE FAIL $corner: unexplained differences over $limit_ps ps: $failed"
  exit 1
}
puts "MODEL-COMPARE PASS $corner"
