# Havel-TIEQ partition constraints, for the mode in TIEQ_MODE (func, shift or flow)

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
set_clock_uncertainty -setup 0.2 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# Test controls
# The flow leaves scan_en free, so that placement and repair see the shift
# paths as well as the functional ones.
if {$mode eq "func"} {
  # Scan is off in functional use, so the scan muxes and the LMS clock
  # gate's test enable pass only functional values
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift holds scan on, which also holds the LMS clock gate open
  set_case_analysis 1 [get_ports scan_en]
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

set data_inputs [get_ports {rst_smp_n part_id* lane_data* hist_* ref_* cfg_* prof_* coef_*}]
set data_outputs [get_ports {ret_* out_data*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
  # Shift
  set_input_delay {*}$smp_outside -max 10.0 [concat $data_inputs $scan_inputs]
  set_input_delay {*}$smp_outside -min 0.0 [concat $data_inputs $scan_inputs]
  set_output_delay {*}$smp_outside -max 10.0 [concat $data_outputs $scan_outputs]
  set_output_delay {*}$smp_outside -min 0.0 [concat $data_outputs $scan_outputs]
} else {
  # Data ports and the synchronized reset
  # rst_smp_n comes from a top register beside the partition, so its
  # recovery and removal are timed like any data input.
  set_input_delay {*}$smp_outside -max 3.5 $data_inputs
  set_input_delay {*}$smp_outside -min 0.0 $data_inputs
  if {$grade eq "g14"} {
    # At 5.714 ns the strip's wires take more of the period than the
    # partition's input registers need, so the top gets 3.8 ns, and 4.4 ns
    # on the profile word from the bank's read register. The reset keeps
    # 3.5, and prof_valid 3.8, since it opens the load gate, whose clock
    # comes 0.9 ns before the registers'.
    set_input_delay {*}$smp_outside -max 3.8 [get_ports {part_id* lane_data* hist_* ref_* cfg_* coef_* prof_valid}]
    set_input_delay {*}$smp_outside -max 4.4 [get_ports {prof_phase prof_data*}]
  }
  set_output_delay {*}$smp_outside -max 4.0 $data_outputs
  set_output_delay {*}$smp_outside -min 0.0 $data_outputs

  # Scan chains and enable
  set_input_delay {*}$smp_outside -max 1.0 $scan_inputs
  set_input_delay {*}$smp_outside -min 0.0 $scan_inputs
  set_output_delay {*}$smp_outside -max 1.0 $scan_outputs
  set_output_delay {*}$smp_outside -min 0.0 $scan_outputs
}
