// One chain's shift: drives a pseudo-random pattern into scan_in and finds it at scan_out
`timescale 1ns/1ps

module tieq_scan_chain #(
  parameter int CHAIN = 0,
  parameter int LENGTH = 1,
  parameter bit INVERT = 1'b0,
  parameter int CYCLES = 1024
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  bit   pattern [CYCLES];
  logic seen [CYCLES];
  int   cycle = -1;
  int   measured;

  initial begin
    automatic int unsigned state = 32'h9e37_79b9 ^ (CHAIN * 32'h0101_0101 + 1);
    for (int index = 0; index < CYCLES; index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[index] = state[16];
    end
    scan_in = 1'b0;
    done = 1'b0;
    errors = 0;
  end

  // A delay matches when every sample from the chain's fill on is the pattern bit
  // that went in that many edges before
  function automatic int mismatches(int delay);
    int count = 0;
    for (int index = delay - 1; index < CYCLES; index++) begin
      if (seen[index] !== (pattern[index - delay + 1] ^ INVERT)) count++;
    end
    return count;
  endfunction

  // Sample after each rising edge, then set up the next bit
  always @(negedge clk) begin
    if (!done) begin
      if (cycle >= 0) seen[cycle] = scan_out;
      cycle++;
      scan_in <= cycle < CYCLES ? pattern[cycle] : 1'b0;
      if (cycle == CYCLES) begin
        errors = mismatches(LENGTH);
        measured = -1;
        for (int delay = 1; delay < CYCLES - 64 && measured < 0; delay++) begin
          if (mismatches(delay) == 0) measured = delay;
        end
        if (errors == 0) begin
          $display("chain %0d: %0d flops, pattern out after %0d edges", CHAIN, LENGTH, measured);
        end else begin
          $error("chain %0d: %0d flops, %0d of %0d bits wrong, pattern found after %0s edges",
                 CHAIN, LENGTH, errors, CYCLES - LENGTH + 1,
                 measured < 0 ? "no number of" : $sformatf("%0d", measured));
        end
        done = 1'b1;
      end
    end
  end

endmodule
