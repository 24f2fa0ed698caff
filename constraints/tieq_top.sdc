# Havel-TIEQ top-level constraints, for the mode in TIEQ_MODE (func, shift or flow)

if {[info exists ::env(TIEQ_MODE)]} {
  set mode $::env(TIEQ_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "TIEQ_MODE must be func, shift or flow, not '$mode'"
}

# Speed grade: g12 for 1.2 GS/s (releases 1.0 to 1.2), g14 for 1.4 GS/s
if {[info exists ::env(TIEQ_GRADE)]} {
  set grade $::env(TIEQ_GRADE)
} else {
  set grade g12
}
if {$grade ni {g12 g14}} {
  error "TIEQ_GRADE must be g12 or g14, not '$grade'"
}

# Sample clock
if {$mode eq "shift"} {
  set smp_period 40.0
} elseif {$grade eq "g14"} {
  set smp_period 5.714
} else {
  set smp_period 6.666
}
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
if {$grade eq "g14"} {
  set smp_bound 5.714
} else {
  set smp_bound 6.666
}
set_clock_uncertainty -setup 0.2 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# AHB clock
if {$mode eq "shift"} {
  set ahb_period 40.0
} else {
  set ahb_period 13.333
}
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test controls
# The flow leaves scan_en and test_mode free, so that placement and repair
# see the shift paths as well as the functional ones.
if {$mode eq "func"} {
  # Scan is off in functional use, so the scan muxes and the clock gates'
  # test enables pass only functional values
  set_case_analysis 0 [get_ports scan_en]
  # The sample-domain reset goes through its synchronizer in functional use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift holds scan on, which also holds every clock gate open
  set_case_analysis 1 [get_ports scan_en]
  # The sample-domain reset comes straight from its pin in shift, past the
  # synchronizer
  set_case_analysis 1 [get_ports test_mode]
  # The tester holds rst_smp_n high through shift, as the chains would
  # otherwise be cleared
  set_case_analysis 1 [get_ports rst_smp_n]
} else {
  # test_mode only changes between modes, and shift holds the reset high, so
  # the synchronizer's bypass carries a timed path in neither mode
  set_case_analysis 0 [get_ports test_mode]
}

# Boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, counted from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival clk_smp]
set ahb_outside [at_mean_arrival hclk]

set lane_inputs [get_ports lane_data*]
set ref_inputs [get_ports {ref_data* ref_valid}]
set sample_outputs [get_ports {out_data* out_valid}]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set test_inputs [get_ports {scan_en test_mode}]

# Scan chains: bit 15 is the hclk chain, the others shift on clk_smp
set smp_scan_inputs {}
set smp_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend smp_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend smp_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ahb_scan_input [get_ports {scan_in[15]}]
set ahb_scan_output [get_ports {scan_out[15]}]

if {$mode eq "shift"} {
  # Shift
  set smp_inputs [concat $lane_inputs $ref_inputs $test_inputs $smp_scan_inputs [get_ports rst_smp_n]]
  set_input_delay {*}$smp_outside -max 10.0 $smp_inputs
  set_input_delay {*}$smp_outside -min 0.0 $smp_inputs
  set_output_delay {*}$smp_outside -max 10.0 [concat $sample_outputs $smp_scan_outputs]
  set_output_delay {*}$smp_outside -min 0.0 [concat $sample_outputs $smp_scan_outputs]
  set_input_delay {*}$ahb_outside -max 10.0 [concat $ahb_inputs $ahb_scan_input]
  set_input_delay {*}$ahb_outside -min 0.0 [concat $ahb_inputs $ahb_scan_input]
  set_output_delay {*}$ahb_outside -max 10.0 [concat $ahb_outputs $ahb_scan_output]
  set_output_delay {*}$ahb_outside -min 0.0 [concat $ahb_outputs $ahb_scan_output]
} else {
  # Lanes and reference
  set_input_delay {*}$smp_outside -max 2.4 $lane_inputs
  set_input_delay {*}$smp_outside -min 0.0 $lane_inputs
  set_input_delay {*}$smp_outside -max 3.0 $ref_inputs
  set_input_delay {*}$smp_outside -min 0.0 $ref_inputs

  # Transport output
  set_output_delay {*}$smp_outside -max 2.7 $sample_outputs
  set_output_delay {*}$smp_outside -min 0.0 $sample_outputs

  # AHB-Lite, hresetn included since the system releases it in step with hclk
  set_input_delay {*}$ahb_outside -max 7.0 $ahb_inputs
  set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
  set_output_delay {*}$ahb_outside -max 7.0 $ahb_outputs
  set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

  # Scan chains
  set_input_delay {*}$smp_outside -max 1.0 $smp_scan_inputs
  set_input_delay {*}$smp_outside -min 0.0 $smp_scan_inputs
  set_output_delay {*}$smp_outside -max 1.0 $smp_scan_outputs
  set_output_delay {*}$smp_outside -min 0.0 $smp_scan_outputs
  set_input_delay {*}$ahb_outside -max 1.0 $ahb_scan_input
  set_input_delay {*}$ahb_outside -min 0.0 $ahb_scan_input
  set_output_delay {*}$ahb_outside -max 1.0 $ahb_scan_output
  set_output_delay {*}$ahb_outside -min 0.0 $ahb_scan_output

  # Test controls, which reach registers of both clocks once the flow frees them
  set_input_delay {*}$smp_outside -max 1.0 $test_inputs
  set_input_delay {*}$smp_outside -min 0.0 $test_inputs
  set_input_delay {*}$ahb_outside -max 1.0 -add_delay $test_inputs
  set_input_delay {*}$ahb_outside -min 0.0 -add_delay $test_inputs
  if {$mode eq "flow"} {
    # scan_en changes only around shift, at the 40 ns test clock with 10 ns
    # of outside delay, so the layout bounds its tree by that budget rather
    # than by the functional period
    set_max_delay 30.0 -from [get_ports scan_en]
  }

  # Sample-domain reset
  # rst_smp_n is asynchronous and enters through tieq_reset_sync, so it has
  # no input delay. Its delay is bounded by one clk_smp period, and it keeps no
  # hold check since the synchronizer samples it at any time.
  set_max_delay $smp_bound -ignore_clock_latency -from [get_ports rst_smp_n]
  # Held together with the bound above
  set_false_path -hold -from [get_ports rst_smp_n]
}

# Clock crossings
# clk_smp and hclk are asynchronous. Data crosses only while held, behind a
# synchronized request or acknowledge in tieq_sync, so each crossing is bounded
# by one clk_smp period, and no hold check applies.
set_max_delay $smp_bound -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
set_max_delay $smp_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
# Held together with the two bounds above
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]

# Profile bank read, grade g14
# The bank's macros sample a read at one edge and its read register loads two
# edges later, with no macro edge enabled in between and the address held, so
# the read data has two periods (the specification, Release 2.0, Profile
# bank). The testbench asserts those conditions on every bank read. The
# macros' read data pins feed the read register alone, and naming them keeps
# the exception when the layout swaps the register for a scan flop. Shift
# opens the bank's gates at every edge, so the exception stays out of it.
if {$grade eq "g14" && $mode ne "shift"} {
  set bank_clocks [get_pins u_profile_bank.g_macro*.u_sram.u_mem/A_CLK]
  set bank_read_data [get_pins u_profile_bank.g_macro*.u_sram.u_mem/A_DOUT*]
  # Read data captured at the second edge after the sampling edge
  set_multicycle_path 2 -setup -from $bank_clocks -through $bank_read_data
  # Its hold stays checked against the sampling edge
  set_multicycle_path 1 -hold -from $bank_clocks -through $bank_read_data
}
