// Release 1.1 top after the shortest resets: release 1.0's bench, and ADAPT_MASK read back
`timescale 1ns/1ps

module tieq_top_eco_reset_tb;

  localparam logic [13:0] ADAPT_MASK_ADDRESS = 14'h0020;
  localparam int MASK_READ_CYCLE = 70;

  tieq_top_reset_tb bench ();

  // The read stands as an error until it ends with the mask at 0, so the
  // bench cannot print its pass line if the read never finishes. It starts
  // after the bench's own two reads, which end by cycle 40.
  initial begin
    bench.errors++;
    wait (bench.cycle == MASK_READ_CYCLE);
    bench.ahb_read(ADAPT_MASK_ADDRESS);
    if (bench.hresp === 1'b0 && bench.hrdata === 32'd0) begin
      bench.errors--;
    end else begin
      $error("ADAPT_MASK after reset: hresp %b hrdata %h, OKAY and 0 expected", bench.hresp, bench.hrdata);
    end
  end

endmodule
