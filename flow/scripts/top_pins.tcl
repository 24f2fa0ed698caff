# Top pins

# North edge, middle: lanes, then the clock and reset, then the reference
place_pin_group north 0.455 0.495 {lane_data*}
place_pin_group north 0.497 0.503 {rst_smp_n clk_smp}
place_pin_group north 0.505 0.515 {ref_data* ref_valid}

# South edge, middle: the corrected vector
place_pin_group south 0.46 0.54 {out_data* out_valid}

# West edge: the AHB-Lite slave, its clock and reset, then test
place_pin_group west 0.10 0.60 {hwdata* haddr* htrans* hwrite hsize* hsel hready hrdata* hreadyout hresp}
place_pin_group west 0.62 0.66 {hresetn hclk}
place_pin_group west 0.70 0.95 {scan_en test_mode scan_in* scan_out*}
