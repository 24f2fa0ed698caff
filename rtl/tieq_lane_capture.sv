// Lane and reference capture registers at the north pins
module tieq_lane_capture (
  input  logic        clk,
  input  logic        rst_n,

  // pins
  input  logic [79:0] lane_in,
  input  logic [11:0] ref_data_in,
  input  logic        ref_valid_in,

  // lane bus and captured reference
  output logic [79:0] lane_data,
  output logic [11:0] ref_data,
  output logic        ref_valid
);

  always_ff @(posedge clk) begin
    lane_data <= lane_in;
    ref_data <= ref_data_in;
  end

  // The reference is ignored in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
    end else begin
      ref_valid <= ref_valid_in;
    end
  end

endmodule
