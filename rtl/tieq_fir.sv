// The filter of the partition's two phases, four register stages from the
// window register to the output register. Products are registered at edge n+4,
// the two halves of each sum at n+5 and the whole sum at n+6, and the rounded,
// saturated samples reach the output register at n+7.
module tieq_fir
  import tieq_pkg::*;
(
  input  logic                        clk_smp,
  input  logic [TAPS:0][9:0]          window,
  input  logic [1:0][TAPS-1:0][11:0]  taps,
  output logic [23:0]                 out_data
);

  localparam int LOWER_TAPS = (TAPS + 1) / 2;

  // Products, edge n+4
  logic signed [9:0]  sample;
  logic signed [11:0] coefficient;
  logic signed [21:0] product_next [2][TAPS];
  logic signed [21:0] product [2][TAPS];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        sample             = window[p + k];
        coefficient        = taps[p][k];
        product_next[p][k] = sample * coefficient;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    product <= product_next;
  end

  // Adder tree, first stage
  logic signed [24:0] lower_total [2];
  logic signed [24:0] upper_total [2];
  logic signed [24:0] lower_sum [2];
  logic signed [24:0] upper_sum [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lower_total[p] = '0;
      upper_total[p] = '0;
      for (int k = 0; k < TAPS; k++) begin
        if (k < LOWER_TAPS) begin
          lower_total[p] = lower_total[p] + 25'(product[p][k]);
        end else begin
          upper_total[p] = upper_total[p] + 25'(product[p][k]);
        end
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    lower_sum <= lower_total;
    upper_sum <= upper_total;
  end

  // Adder tree, second stage
  logic signed [24:0] sum [2];

  always_ff @(posedge clk_smp) begin
    for (int p = 0; p < 2; p++) begin
      sum[p] <= lower_sum[p] + upper_sum[p];
    end
  end

  // Rounding and saturation
  logic signed [16:0] rounded [2];
  logic        [11:0] corrected [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rounded[p] = 17'((sum[p] + 25'sd128) >>> 8);
      if (rounded[p] > 17'sd2047) begin
        corrected[p] = 12'h7ff;
      end else if (rounded[p] < -17'sd2048) begin
        corrected[p] = 12'h800;
      end else begin
        corrected[p] = rounded[p][11:0];
      end
    end
  end

  // Output register, edge n+7
  always_ff @(posedge clk_smp) begin
    out_data <= {corrected[1], corrected[0]};
  end

endmodule
