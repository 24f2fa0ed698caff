// The window unit keeps the previous, present and next vector and picks the
// TAPS+1 samples that the partition's two phases need. Sample i of the window
// register is sample 8n + 2q - TAP_LO + i of vector n, so phase 2q filters
// samples 0 to TAPS-1 and phase 2q+1 samples 1 to TAPS.
module tieq_window
  import tieq_pkg::*;
(
  input  logic               clk_smp,
  input  logic [1:0]         part_id,
  input  logic [79:0]        lane_data,
  output logic [TAPS:0][9:0] window
);

  // Lanes of the neighbouring vectors that any partition reaches
  localparam int NEXT_LANES     = TAPS - 1 - TAP_LO;
  localparam int PREVIOUS_LANES = TAP_LO;
  localparam int SPAN           = PREVIOUS_LANES + 8 + NEXT_LANES;

  // Input register and vector delay
  logic [1:0]                      partition;
  logic [7:0][9:0]                 next_vector;
  logic [7:0][9:0]                 present_vector;
  logic [PREVIOUS_LANES-1:0][9:0]  previous_tail;

  always_ff @(posedge clk_smp) begin
    partition      <= part_id;
    next_vector    <= lane_data;
    present_vector <= next_vector;
    previous_tail  <= present_vector[7:8-PREVIOUS_LANES];
  end

  // Window register, edge n+3
  logic [SPAN-1:0][9:0] span;

  assign span = {next_vector[NEXT_LANES-1:0], present_vector, previous_tail};

  always_ff @(posedge clk_smp) begin
    for (int i = 0; i <= TAPS; i++) begin
      window[i] <= span[2 * int'(partition) + i];
    end
  end

endmodule
