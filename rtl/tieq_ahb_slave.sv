// AHB-Lite slave and the AHB side of the handshake
//
// Transfers are decoded in their address phase. ID is answered at once and bad
// transfers get a two-cycle ERROR. Every other transfer waits in its data phase
// while the held address, write flag and write data cross to the sample
// domain over a four-phase request and acknowledge. The held registers change
// only while request and synchronized acknowledge are both low, and the
// request rises at that same edge.
module tieq_ahb_slave
  import tieq_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // handshake
  output logic        req,
  output logic [11:0] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic [31:0] rdata,

  // synchronized sample-domain reset, from the hub
  input  logic        smp_rst_n
);

  localparam logic [31:0] ID_VALUE = {16'h5445, 8'h01, 8'(TAPS)};

  logic        ack_sync;
  logic        smp_ready;
  logic        transfer;
  logic        is_id;
  logic        is_register;
  logic        is_mse;
  logic        is_coef;
  logic        is_bank;
  logic        read_only;
  logic        bad;
  logic        waiting;
  logic        error_first;
  logic [11:0] transfer_addr;
  logic        transfer_write;

  // Synchronizers
  // Both follow their source through an AHB reset: a stale acknowledge must
  // still be seen to fall, and the sample domain's state is not ours to clear.
  tieq_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  tieq_sync u_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (smp_rst_n),
    .q     (smp_ready)
  );

  // Address phase decode
  assign transfer = hsel && hready && htrans[1];
  assign is_id = (haddr[13:2] == 12'd0);
  assign is_register = (haddr[13:5] == 9'd0) && !is_id;
  assign is_mse = (haddr[13:5] == 9'd2);
  assign is_coef = (haddr[13:8] == 6'b010000) && ({1'b0, haddr[4:2]} < 4'(TAPS));
  assign is_bank = haddr[13] && (haddr[4:2] < 3'd6);
  assign read_only = is_id || is_mse || is_coef;

  assign bad = (hsize != 3'b010)
               || (haddr[1:0] != 2'b00)
               || !(is_id || is_register || is_mse || is_coef || is_bank)
               || (hwrite && read_only)
               || (!is_id && !smp_ready);

  // Transfer state
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;
      error_first <= 1'b0;
      req <= 1'b0;
    end else if (error_first) begin
      hreadyout <= 1'b1;
      error_first <= 1'b0;
    end else if (waiting) begin
      if (!smp_ready) begin
        hresp <= 1'b1;
        error_first <= 1'b1;
        waiting <= 1'b0;
        req <= 1'b0;
      end else if (!req && !ack_sync) begin
        req <= 1'b1;
      end else if (req && ack_sync) begin
        req <= 1'b0;
        waiting <= 1'b0;
        hreadyout <= 1'b1;
      end
    end else begin
      hresp <= 1'b0;
      if (transfer && bad) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
        error_first <= 1'b1;
      end else if (transfer && !is_id) begin
        hreadyout <= 1'b0;
        waiting <= 1'b1;
      end
    end
  end

  // Address of the transfer in its data phase
  always_ff @(posedge hclk) begin
    if (transfer && !waiting && !error_first) begin
      transfer_addr <= haddr[13:2];
      transfer_write <= hwrite;
    end
  end

  // Held registers, loaded as the request rises
  always_ff @(posedge hclk) begin
    if (waiting && smp_ready && !req && !ack_sync) begin
      hold_addr <= transfer_addr;
      hold_write <= transfer_write;
      hold_wdata <= hwdata;
    end
  end

  // Read data
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (!waiting && !error_first && transfer && is_id && !bad) begin
      hrdata <= ID_VALUE;
    end else if (waiting && smp_ready && req && ack_sync && !transfer_write) begin
      hrdata <= rdata;
    end
  end

endmodule
