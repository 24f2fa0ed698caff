// Shift through every chain of the top's stitched netlist, partitions included
`timescale 1ns/1ps

module tieq_top_scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 6.666;
  localparam real HCLK_OFFSET = 1.7;
  localparam int HCLK_CHAIN = 15;
  localparam int MARGIN = 256;

  logic              clk_smp = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int                errors [CHAINS];

  always #(PERIOD / 2.0) clk_smp = ~clk_smp;
  initial begin
    #(HCLK_OFFSET);
    forever #(PERIOD) hclk = ~hclk;
  end

  // Shift mode, with both resets held off and the synchronizer bypassed
  tieq_top dut (
    .clk_smp   (clk_smp),
    .rst_smp_n (1'b1),
    .lane_data ('0),
    .ref_data  (12'd0),
    .ref_valid (1'b0),
    .out_data  (),
    .out_valid (),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (14'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

`ifdef SCAN_HOLD_PART_RESET
  // Diagnosis only: holds each partition's reset pin high while its chains
  // shift. The force also holds the net that drives the pin at the top, so a
  // top chain that passes through a part_rst_n register fails in this run.
  initial begin
    force dut.u_part0.rst_smp_n = 1'b1;
    force dut.u_part1.rst_smp_n = 1'b1;
    force dut.u_part2.rst_smp_n = 1'b1;
    force dut.u_part3.rst_smp_n = 1'b1;
  end
`endif

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    tieq_scan_chain #(
      .CHAIN  (chain),
      .LENGTH (CHAIN_LENGTH[chain]),
      .INVERT (CHAIN_INVERT[chain]),
      .CYCLES (CHAIN_LENGTH[chain] + MARGIN)
    ) u_chain (
      .clk      (chain == HCLK_CHAIN ? hclk : clk_smp),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (done[chain]),
      .errors   (errors[chain])
    );
  end

  initial begin
    automatic int failed = 0;
    wait (&done);
    foreach (errors[chain]) failed += errors[chain] != 0;
    if (failed == 0) $display("SCAN-SHIFT PASS tieq_top: %0d chains", CHAINS);
    else $error("SCAN-SHIFT FAIL tieq_top: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
