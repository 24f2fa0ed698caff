// Reset synchronizer: both assertion and release follow clock edges
module tieq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // No asynchronous clear here: assertion is synchronized too, so that
  // macro inputs and clock-gate enables only change after clock edges
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Scan test drives the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
