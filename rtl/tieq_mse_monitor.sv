// Error monitor: mean of e x e per phase over windows of 2^W errors
//
// At most one error arrives a cycle, so one squarer and one accumulator adder
// serve all eight phases. The squarer takes two stages, and the sum of a phase
// is written back one cycle after it is formed. That needs no bypass, because
// a phase gets at most one error a frame. When a phase's window fills, its sum
// shifted right by W is latched into MSE and the window starts again.
module tieq_mse_monitor (
  input  logic        clk,
  input  logic        rst_n,

  // errors from the return register
  input  logic        err_valid,
  input  logic [2:0]  err_phase,
  input  logic [12:0] err_value,

  // settings
  input  logic [3:0]  window_log2,
  input  logic        clear,

  // register read
  input  logic [2:0]  read_phase,
  output logic [23:0] read_value
);

  logic               part_valid;
  logic [2:0]         part_phase;
  logic signed [13:0] high_high;
  logic signed [13:0] high_low;
  logic [11:0]        low_low;

  logic               square_valid;
  logic [2:0]         square_phase;
  logic [23:0]        square;
  logic [23:0]        square_sum;

  logic               total_valid;
  logic [2:0]         total_phase;
  logic               total_full;
  logic [38:0]        total;

  logic [38:0]        sums [8];
  logic [14:0]        counts [8];
  logic [23:0]        means [8];

  logic [14:0]        window_last;
  logic signed [6:0]  err_high;
  logic signed [6:0]  err_low;

  // Squarer, first stage
  // e = 64 h + l with h signed and l unsigned, so e x e = 4096 h h + 128 h l + l l.
  // e = r - y lies within +-4095, so the square fits in 24 bits.
  assign err_high = $signed(err_value[12:6]);
  assign err_low = $signed({1'b0, err_value[5:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      square_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      part_valid <= err_valid && !clear;
      square_valid <= part_valid && !clear;
      total_valid <= square_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (err_valid) begin
      part_phase <= err_phase;
      high_high <= 14'(err_high * err_high);
      high_low <= 14'(err_high * err_low);
      low_low <= 12'(err_value[5:0] * err_value[5:0]);
    end
  end

  // Squarer, second stage
  assign square_sum = 24'((26'(high_high) <<< 12) + (26'(high_low) <<< 7) + 26'($signed({1'b0, low_low})));

  always_ff @(posedge clk) begin
    if (part_valid) begin
      square_phase <= part_phase;
      square <= square_sum;
    end
  end

  // Accumulate
  assign window_last = 15'((32'd1 << window_log2) - 32'd1);

  always_ff @(posedge clk) begin
    if (square_valid) begin
      total_phase <= square_phase;
      total_full <= (counts[square_phase] == window_last);
      total <= sums[square_phase] + {15'd0, square};
    end
  end

  // Write back, and latch the mean of a full window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int phase = 0; phase < 8; phase++) begin
        sums[phase] <= '0;
        counts[phase] <= '0;
        means[phase] <= '0;
      end
    end else if (clear) begin
      for (int phase = 0; phase < 8; phase++) begin
        sums[phase] <= '0;
        counts[phase] <= '0;
      end
    end else if (total_valid) begin
      if (total_full) begin
        sums[total_phase] <= '0;
        counts[total_phase] <= '0;
        means[total_phase] <= 24'(total >> window_log2);
      end else begin
        sums[total_phase] <= total;
        counts[total_phase] <= counts[total_phase] + 15'd1;
      end
    end
  end

  assign read_value = means[read_phase];

endmodule
