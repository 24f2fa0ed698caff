// The top limited to what releases 1.0 and 1.1 answer alike, for equivalence
module tieq_top_common (
  // sample domain
  input  wire         clk_smp,
  input  wire         rst_smp_n,
  input  wire [79:0]  lane_data,
  input  wire [11:0]  ref_data,
  input  wire         ref_valid,
  output wire [95:0]  out_data,
  output wire         out_valid,

  // AHB-Lite slave
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         hsel,
  input  wire [13:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire         hresp,
  output wire [31:0]  hrdata,

  // test
  input  wire         test_mode,
  input  wire [15:0]  scan_in
);

  // Words that only release 1.1 answers
  // ID (word 0) reads version 2 in release 1.1 and 1 before, and ADAPT_MASK
  // (word 8) gets ERROR before. Their address phases become IDLE, so that
  // neither release decodes a transfer from them. They are the two words
  // with haddr[13:6] and haddr[4:2] all zero. The decode is written in the
  // kit's cells because the equivalence checker reads this module as a
  // netlist.
  wire upper_zero;
  wire middle_zero;
  wire lower_zero;
  wire changed_word;
  wire [1:0] common_htrans;

  sg13g2_nor4_1 u_upper_zero (.A(haddr[13]), .B(haddr[12]), .C(haddr[11]), .D(haddr[10]), .Y(upper_zero));
  sg13g2_nor4_1 u_middle_zero (.A(haddr[9]), .B(haddr[8]), .C(haddr[7]), .D(haddr[6]), .Y(middle_zero));
  sg13g2_nor3_1 u_lower_zero (.A(haddr[4]), .B(haddr[3]), .C(haddr[2]), .Y(lower_zero));
  sg13g2_and3_1 u_changed_word (.A(upper_zero), .B(middle_zero), .C(lower_zero), .X(changed_word));
  sg13g2_nor2b_1 u_htrans_0 (.A(changed_word), .B_N(htrans[0]), .Y(common_htrans[0]));
  sg13g2_nor2b_1 u_htrans_1 (.A(changed_word), .B_N(htrans[1]), .Y(common_htrans[1]));

  // Scan held off
  // The ECO stitched its new registers into the top's chains, so scan_out
  // differs by design and is left open. The scan shift simulation covers it.
  tieq_top u_top (
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .lane_data (lane_data),
    .ref_data  (ref_data),
    .ref_valid (ref_valid),
    .out_data  (out_data),
    .out_valid (out_valid),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (common_htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  ()
  );

endmodule
