// Havel-TIEQ top level: lane capture, scheduler, profile bank, monitors, AHB-Lite and four partitions
module tieq_top
  import tieq_pkg::*;
(
  // sample domain
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic [79:0]  lane_data,
  input  logic [11:0]  ref_data,
  input  logic         ref_valid,
  output logic [95:0]  out_data,
  output logic         out_valid,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [13:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
