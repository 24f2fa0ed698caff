// Top-level outputs after the shortest resets of both domains, from an unknown start
`timescale 1ns/1ps

module tieq_top_reset_tb;

  localparam real PERIOD = 6.666;
  localparam real HCLK_OFFSET = 1.7;
  localparam int RESET_CYCLES = 8;
  localparam int HRESET_CYCLES = 2;
  localparam int RUN_CYCLES = 120;
  localparam int VALID_LIMIT = 40;
  localparam int WAIT_LIMIT = 64;

  logic         clk_smp = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_smp_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [79:0]  lane_data;
  logic [11:0]  ref_data = 12'h5a5;
  logic         ref_valid = 1'b0;
  logic [95:0]  out_data;
  logic         out_valid;
  logic         hsel = 1'b0;
  logic [13:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [15:0]  scan_out;

  // hclk runs at half the sample rate
  always #(PERIOD / 2.0) clk_smp = ~clk_smp;
  initial begin
    #(HCLK_OFFSET);
    forever #(PERIOD) hclk = ~hclk;
  end

  tieq_top dut (
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .lane_data (lane_data),
    .ref_data  (ref_data),
    .ref_valid (ref_valid),
    .out_data  (out_data),
    .out_valid (out_valid),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout === 1'b0 ? 1'b0 : 1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // Known lanes from the first edge on
  int unsigned lane_state = 32'h8765_4321;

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

  // Shortest resets, both asserted from the start
  int cycle = -1;
  int hcycle = -1;
  int errors = 0;
  int valid_cycle = -1;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_smp);
    #1 rst_smp_n = 1'b1;
    cycle = 0;
  end

  initial begin
    repeat (HRESET_CYCLES) @(posedge hclk);
    #1 hresetn = 1'b1;
    hcycle = 0;
  end

  // Sample side, mid-cycle
  always @(negedge clk_smp) begin
    if (cycle >= 0) begin
      if ($isunknown(out_valid)) begin
        errors++;
        $error("cycle %0d after rst_smp_n release: out_valid %b", cycle, out_valid);
      end
      if (out_valid === 1'b1) begin
        if (valid_cycle < 0) valid_cycle = cycle;
        if ($isunknown(out_data)) begin
          errors++;
          $error("cycle %0d after rst_smp_n release: out_data %h while out_valid", cycle, out_data);
        end
      end
      cycle++;
    end
  end

  // AHB side, mid-cycle
  always @(negedge hclk) begin
    if (hcycle >= 0) begin
      if ($isunknown({hreadyout, hresp})) begin
        errors++;
        $error("hclk cycle %0d after hresetn release: hreadyout %b hresp %b", hcycle, hreadyout, hresp);
      end
      hcycle++;
    end
  end

  // One read of an hclk register and one of a sample-domain register
  task automatic ahb_read(logic [13:0] address);
    int waits = 0;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(posedge hclk);
      waits++;
    end
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(posedge hclk);
      waits++;
    end
    if (waits >= WAIT_LIMIT) begin
      errors++;
      $error("read of 0x%h did not end in %0d hclk cycles", address, WAIT_LIMIT);
    end else if ($isunknown({hresp, hrdata})) begin
      errors++;
      $error("read of 0x%h: hresp %b hrdata %h", address, hresp, hrdata);
    end else begin
      $display("read 0x%h: hresp %b hrdata %h", address, hresp, hrdata);
    end
  endtask

  initial begin
    wait (cycle == VALID_LIMIT / 2);
    ahb_read(14'h0000);
    ahb_read(14'h0004);
  end

  initial begin
    wait (cycle == RUN_CYCLES);
    if (valid_cycle < 0 || valid_cycle > VALID_LIMIT) begin
      errors++;
      $error("out_valid did not rise within %0d cycles, so out_data went unchecked", VALID_LIMIT);
    end
    $display("RESULT tieq_top: %0d cycles after an %0d-cycle reset and a %0d-cycle hresetn, out_valid from cycle %0d, %0d errors",
             RUN_CYCLES, RESET_CYCLES, HRESET_CYCLES, valid_cycle, errors);
    if (errors == 0) $display("RESET-X PASS tieq_top");
    else $error("RESET-X FAIL tieq_top");
    $finish;
  end

endmodule
