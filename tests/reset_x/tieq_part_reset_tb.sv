// Partition outputs after the shortest reset, from an unknown start
`timescale 1ns/1ps

module tieq_part_reset_tb;

  import tieq_pkg::TAPS;

  localparam real PERIOD = 6.666;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 64;

  // The window holds TAPS + 1 samples and the filter adds its own stages, so
  // out_data is judged only from this cycle after the release
  localparam int FILL_CYCLES = 12;

  logic                 clk_smp = 1'b0;
  logic                 rst_smp_n = 1'b0;
  logic [79:0]          lane_data;
  logic                 ret_valid;
  logic [1:0]           ret_kind;
  logic                 ret_phase;
  logic [23:0]          ret_data;
  logic [23:0]          out_data;
  logic [2:0]           scan_out;

  always #(PERIOD / 2.0) clk_smp = ~clk_smp;

  tieq_part dut (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .part_id      (2'd1),
    .lane_data    (lane_data),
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
    .ret_valid    (ret_valid),
    .ret_kind     (ret_kind),
    .ret_phase    (ret_phase),
    .ret_data     (ret_data),
    .out_data     (out_data),
    .scan_en      (1'b0),
    .scan_in      (3'd0),
    .scan_out     (scan_out)
  );

  // Known lanes from the first edge on
  int unsigned lane_state = 32'h1234_5678;

  function automatic logic [79:0] next_lanes();
    logic [79:0] value;
    for (int word = 0; word < 3; word++) begin
      lane_state ^= lane_state << 13;
      lane_state ^= lane_state >> 17;
      lane_state ^= lane_state << 5;
      value = {value[47:0], lane_state};
    end
    return value;
  endfunction

  initial lane_data = next_lanes();
  always @(negedge clk_smp) lane_data <= next_lanes();

  // Shortest reset
  int cycle = -1;
  int errors = 0;
  int first_known = -1;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_smp);
    #1 rst_smp_n = 1'b1;
    cycle = 0;
  end

  // Outputs sampled mid-cycle
  always @(negedge clk_smp) begin
    if (cycle >= 0) begin
      if ($isunknown({ret_valid, ret_kind, ret_phase})) begin
        errors++;
        $error("cycle %0d after release: ret_valid %b ret_kind %b ret_phase %b",
               cycle, ret_valid, ret_kind, ret_phase);
      end
      if (ret_valid === 1'b1 && $isunknown(ret_data)) begin
        errors++;
        $error("cycle %0d after release: ret_data %h while ret_valid", cycle, ret_data);
      end
      if (first_known < 0 && !$isunknown(out_data)) first_known = cycle;
      if (cycle >= FILL_CYCLES && $isunknown(out_data)) begin
        errors++;
        $error("cycle %0d after release: out_data %h", cycle, out_data);
      end
      cycle++;
    end
  end

  initial begin
    wait (cycle == RUN_CYCLES);
    $display("RESULT tieq_part: %0d cycles after a %0d-cycle reset, out_data known from cycle %0d, %0d errors",
             RUN_CYCLES, RESET_CYCLES, first_known, errors);
    if (errors == 0) $display("RESET-X PASS tieq_part");
    else $error("RESET-X FAIL tieq_part");
    $finish;
  end

endmodule
