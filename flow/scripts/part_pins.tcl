# Partition pins

# North edge: test and reset over the history column, the reference and
# history strobes over its channels, the clock at the middle, and the lane
# bus over the window and filter in the east column
place_pin_group north 0.02 0.08 {scan_en scan_in* scan_out* part_id*}
place_pin_group north 0.08 0.12 {rst_smp_n}
place_pin_group north 0.12 0.36 {hist_* ref_*}
place_pin_group north 0.36 0.44 {cfg_*}
place_pin_group north 0.49 0.51 {clk_smp}
place_pin_group north 0.62 0.98 {lane_data*}

# South edge, east of the history column: profile load and readout requests
# toward the LMS, then the return bus and the corrected samples
place_pin_group south 0.69 0.91 {prof_* coef_*}
place_pin_group south 0.91 0.945 {ret_*}
place_pin_group south 0.945 0.99 {out_data*}
