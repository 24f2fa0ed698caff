// No port takes a transfer while the logic behind it is in reset
`timescale 1ns/1ps

module tieq_reset_check (
  input logic        clk_smp,
  input logic        rst_smp_n,
  input logic        test_mode,
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic        hready,
  input logic [1:0]  htrans,
  input logic [13:0] haddr,
  input logic        hreadyout,
  input logic        hresp
);

  // Sample-domain reset as the specification times it: from the second
  // clk_smp edge after rst_smp_n falls to the second after it rises, or
  // with the pin itself in test_mode
  logic pin_first;
  logic pin_second;
  logic smp_in_reset;

  always @(posedge clk_smp) begin
    pin_second <= pin_first;
    pin_first <= rst_smp_n;
  end

  assign smp_in_reset = test_mode === 1'b1 ? rst_smp_n === 1'b0 : pin_second === 1'b0;

  // Data phase of the transfer on the bus
  bit   phase_active = 0;
  bit   phase_in_reset = 0;
  logic [13:0] phase_addr;

  int   violations = 0;
  int   judged = 0;
  int   ahb_edges = 0;
  int   ahb_presented = 0;

  task automatic violation(string text);
    violations++;
    $error("RESET-CHECK %0t ns: %s", $realtime, text);
  endtask

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      ahb_edges++;
      if (hsel === 1'b1 && htrans[1] === 1'b1) ahb_presented++;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        violation($sformatf("hresetn low, but hreadyout %b hresp %b", hreadyout, hresp));
      phase_active = 0;
    end else if (hready === 1'b1) begin
      // A transfer that is not an ID access, and whose address phase is
      // taken while the sample domain is in reset, must end with ERROR. The
      // AHB side sees the reset within two hclk edges, long before the least
      // reset ends, and the sample side ignores the request until it has
      // seen it low.
      if (phase_active && phase_in_reset) begin
        judged++;
        if (hresp !== 1'b1)
          violation($sformatf("0x%h taken with OKAY while the sample domain is in reset", phase_addr));
      end
      phase_active = hsel === 1'b1 && htrans[1] === 1'b1 && haddr[13:2] != 12'd0;
      phase_in_reset = smp_in_reset;
      phase_addr = haddr;
    end
  end

  // A run that judged nothing in either reset has not shown anything
  final begin
    $display("RESET-CHECK %0d transfers inside a sample-domain reset, %0d hclk edges in hresetn with %0d transfers presented, %0d violations",
             judged, ahb_edges, ahb_presented, violations);
    if (violations == 0 && judged > 0 && ahb_presented > 0) $display("RESET-CHECK PASS");
    else $display("RESET-CHECK FAIL");
  end

endmodule

bind tieq_tb tieq_reset_check u_reset_check (.*);
