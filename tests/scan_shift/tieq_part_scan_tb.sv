// Shift through every chain of the partition's stitched netlist
`timescale 1ns/1ps

module tieq_part_scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 6.666;
  localparam int MARGIN = 256;

  logic              clk_smp = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int                errors [CHAINS];

  always #(PERIOD / 2.0) clk_smp = ~clk_smp;

  // Shift mode with the reset held off
  tieq_part dut (
    .clk_smp      (clk_smp),
    .rst_smp_n    (1'b1),
    .part_id      (2'd0),
    .lane_data    ('0),
    .hist_valid   (1'b0),
    .hist_phase   (1'b0),
    .hist_addr    (7'd0),
    .hist_tag     (4'd0),
    .hist_epoch   (1'b0),
    .ref_valid    (1'b0),
    .ref_phase    (1'b0),
    .ref_addr     (7'd0),
    .ref_tag      (4'd0),
    .ref_epoch    (1'b0),
    .ref_data     (12'd0),
    .cfg_mu_shift (4'd0),
    .cfg_adapt_en (1'b0),
    .prof_valid   (1'b0),
    .prof_phase   (1'b0),
    .prof_data    ('0),
    .coef_valid   (1'b0),
    .coef_phase   (1'b0),
    .coef_tap     (3'd0),
    .ret_valid    (),
    .ret_kind     (),
    .ret_phase    (),
    .ret_data     (),
    .out_data     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    tieq_scan_chain #(
      .CHAIN  (chain),
      .LENGTH (CHAIN_LENGTH[chain]),
      .INVERT (CHAIN_INVERT[chain]),
      .CYCLES (CHAIN_LENGTH[chain] + MARGIN)
    ) u_chain (
      .clk      (clk_smp),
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
    if (failed == 0) $display("SCAN-SHIFT PASS tieq_part: %0d chains", CHAINS);
    else $error("SCAN-SHIFT FAIL tieq_part: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
