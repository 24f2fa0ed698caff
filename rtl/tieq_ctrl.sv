// Sample-domain registers and the sample side of the AHB handshake
//
// A request is decoded from the held AHB registers only while the
// synchronized request is high, and only once the request has been seen low
// since our reset. Register accesses are taken at once, bank accesses,
// coefficient reads and PROF_CMD writes when the sequencer is free. A taken
// request always finishes, but if the request fell meanwhile the acknowledge
// stays low, so that a new request after an AHB reset never gets old data.
module tieq_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // handshake, AHB side held registers
  input  logic        req,
  input  logic [11:0] hold_addr,
  input  logic        hold_write,
  input  logic [31:0] hold_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // settings
  output logic        adapt_en,
  output logic        ctrl_hold,
  output logic [3:0]  mu_shift,
  output logic [3:0]  mse_wlog2,
  output logic        mse_clear,
  output logic [10:0] ref_latency,
  output logic [2:0]  ref_phase,
  output logic        ref_cfg_write,

  // scheduler state and events
  input  logic        locked,
  input  logic        armed,
  input  logic        epoch,
  input  logic        gap_error,
  input  logic        miss_error,
  input  logic        cfg_relock,
  input  logic        lock_lost,
  input  logic        hold_skip,
  input  logic        mismatch_skip,

  // error monitor
  output logic [2:0]  mse_select,
  input  logic [23:0] mse_value,

  // sequencer
  input  logic        seq_busy,
  input  logic        seq_busy_next,
  input  logic        seq_done,
  input  logic [31:0] seq_data,
  output logic        start_load,
  output logic        start_store,
  output logic        start_coef,
  output logic        start_read,
  output logic        start_write,
  output logic [4:0]  start_bin,
  output logic [7:0]  start_word,
  output logic [2:0]  start_slice,
  output logic [2:0]  start_phase,
  output logic [2:0]  start_tap,
  output logic [31:0] start_data
);

  // Word addresses of the registers
  localparam logic [2:0] ADDR_CTRL = 3'd1;
  localparam logic [2:0] ADDR_REF_CFG = 3'd2;
  localparam logic [2:0] ADDR_STATUS = 3'd3;
  localparam logic [2:0] ADDR_LOCK_LOSS = 3'd4;
  localparam logic [2:0] ADDR_HOLD_SKIPS = 3'd5;
  localparam logic [2:0] ADDR_MISMATCH_SKIPS = 3'd6;
  localparam logic [2:0] ADDR_PROF_CMD = 3'd7;

  localparam logic [10:0] LATENCY_MIN = 11'd8;
  localparam logic [10:0] LATENCY_MAX = 11'd1150;

  logic        req_sync;
  logic        seen_low;
  logic        active;
  logic        req_fell;

  logic        is_register;
  logic        is_mse;
  logic        is_coef;
  logic        is_bank;
  logic        is_prof_write;
  logic        is_seq;
  logic        request;
  logic        take_register;
  logic        take_seq;
  logic        finish;
  logic        write_strobe;
  logic [31:0] read_value;

  logic        gap_flag;
  logic        miss_flag;
  logic        relock_flag;
  logic [15:0] lock_loss_count;
  logic [15:0] hold_skip_count;
  logic [15:0] mismatch_count;
  logic [4:0]  prof_bin;
  logic        prof_load;
  logic        prof_store;
  logic        one_operation;
  logic        status_write;

  // Request synchronizer
  // Its reset is tied off so that it follows the real request through our
  // own reset, and seen_low then reflects a true sample.
  tieq_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_low <= 1'b0;
    end else if (!req_sync) begin
      seen_low <= 1'b1;
    end
  end

  // Decode of the held address
  assign is_register = (hold_addr[11:3] == 9'd0);
  assign is_mse = (hold_addr[11:3] == 9'd2);
  assign is_coef = (hold_addr[11:10] == 2'b01);
  assign is_bank = hold_addr[11];
  assign is_prof_write = is_register && hold_write && (hold_addr[2:0] == ADDR_PROF_CMD);
  assign is_seq = is_coef || is_bank || is_prof_write;

  assign request = req_sync && seen_low && !ack && !active;
  assign take_register = request && !is_seq;
  assign take_seq = request && is_seq && !seq_busy_next;
  assign write_strobe = take_register && hold_write && is_register;

  // Sequencer start
  assign one_operation = hold_wdata[8] ^ hold_wdata[9];
  assign start_load = take_seq && is_prof_write && one_operation && hold_wdata[8];
  assign start_store = take_seq && is_prof_write && one_operation && hold_wdata[9];
  assign start_coef = take_seq && is_coef;
  assign start_read = take_seq && is_bank && !hold_write;
  assign start_write = take_seq && is_bank && hold_write;
  assign start_bin = hold_wdata[4:0];
  assign start_word = hold_addr[10:3];
  assign start_slice = hold_addr[2:0];
  assign start_phase = hold_addr[5:3];
  assign start_tap = hold_addr[2:0];
  assign start_data = hold_wdata;

  // Handshake
  assign finish = active && seq_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      active <= 1'b0;
      req_fell <= 1'b0;
    end else if (ack) begin
      if (!req_sync) begin
        ack <= 1'b0;
      end
    end else if (finish) begin
      active <= 1'b0;
      req_fell <= 1'b0;
      ack <= req_sync && !req_fell;
    end else if (active) begin
      if (!req_sync) begin
        req_fell <= 1'b1;
      end
    end else if (take_register) begin
      ack <= 1'b1;
    end else if (take_seq) begin
      if (start_read || start_coef) begin
        active <= 1'b1;
      end else begin
        ack <= 1'b1;
      end
    end
  end

  // Read data, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (take_register && !hold_write) begin
      rdata <= read_value;
    end else if (finish && req_sync && !req_fell) begin
      rdata <= seq_data;
    end
  end

  // Register read
  assign mse_select = hold_addr[2:0];

  always_comb begin
    read_value = '0;
    if (is_mse) begin
      read_value = {8'd0, mse_value};
    end else begin
      case (hold_addr[2:0])
        ADDR_CTRL:           read_value = {20'd0, mse_wlog2, mu_shift, 2'd0, ctrl_hold, adapt_en};
        ADDR_REF_CFG:        read_value = {13'd0, ref_phase, 5'd0, ref_latency};
        ADDR_STATUS:         read_value = {21'd0, relock_flag, miss_flag, gap_flag, 3'd0,
                                           epoch, ctrl_hold || seq_busy, seq_busy, armed, locked};
        ADDR_LOCK_LOSS:      read_value = {16'd0, lock_loss_count};
        ADDR_HOLD_SKIPS:     read_value = {16'd0, hold_skip_count};
        ADDR_MISMATCH_SKIPS: read_value = {16'd0, mismatch_count};
        ADDR_PROF_CMD:       read_value = {22'd0, prof_store, prof_load, 3'd0, prof_bin};
        default:             read_value = '0;
      endcase
    end
  end

  // CTRL
  assign mse_clear = write_strobe && (hold_addr[2:0] == ADDR_CTRL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_en <= 1'b0;
      ctrl_hold <= 1'b0;
      mu_shift <= 4'd8;
      mse_wlog2 <= 4'd10;
    end else if (mse_clear) begin
      adapt_en <= hold_wdata[0];
      ctrl_hold <= hold_wdata[1];
      mu_shift <= hold_wdata[7:4];
      mse_wlog2 <= hold_wdata[11:8];
    end
  end

  // REF_CFG, with REF_LATENCY clamped
  assign ref_cfg_write = write_strobe && (hold_addr[2:0] == ADDR_REF_CFG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_latency <= 11'd64;
      ref_phase <= 3'd0;
    end else if (ref_cfg_write) begin
      if (hold_wdata[10:0] < LATENCY_MIN) begin
        ref_latency <= LATENCY_MIN;
      end else if (hold_wdata[10:0] > LATENCY_MAX) begin
        ref_latency <= LATENCY_MAX;
      end else begin
        ref_latency <= hold_wdata[10:0];
      end
      ref_phase <= hold_wdata[18:16];
    end
  end

  // STATUS sticky flags
  // An event in the cycle of a clearing write is kept, so that none is lost.
  assign status_write = write_strobe && (hold_addr[2:0] == ADDR_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_flag <= 1'b0;
      miss_flag <= 1'b0;
      relock_flag <= 1'b0;
    end else begin
      gap_flag <= gap_error || (gap_flag && !(status_write && hold_wdata[8]));
      miss_flag <= miss_error || (miss_flag && !(status_write && hold_wdata[9]));
      relock_flag <= cfg_relock || (relock_flag && !(status_write && hold_wdata[10]));
    end
  end

  // Event counters
  function automatic logic [15:0] count_next(input logic [15:0] count,
                                             input logic clear,
                                             input logic event_seen);
    if (clear) begin
      count_next = {15'd0, event_seen};
    end else if (event_seen && count != 16'hFFFF) begin
      count_next = count + 16'd1;
    end else begin
      count_next = count;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_loss_count <= '0;
      hold_skip_count <= '0;
      mismatch_count <= '0;
    end else begin
      lock_loss_count <= count_next(lock_loss_count,
                                    write_strobe && (hold_addr[2:0] == ADDR_LOCK_LOSS),
                                    lock_lost);
      hold_skip_count <= count_next(hold_skip_count,
                                    write_strobe && (hold_addr[2:0] == ADDR_HOLD_SKIPS),
                                    hold_skip);
      mismatch_count <= count_next(mismatch_count,
                                   write_strobe && (hold_addr[2:0] == ADDR_MISMATCH_SKIPS),
                                   mismatch_skip);
    end
  end

  // PROF_CMD
  // Every write stores the value. Only one with exactly one of LOAD and
  // STORE starts an operation, and every write waits for a free sequencer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_bin <= '0;
      prof_load <= 1'b0;
      prof_store <= 1'b0;
    end else if (take_seq && is_prof_write) begin
      prof_bin <= hold_wdata[4:0];
      prof_load <= hold_wdata[8];
      prof_store <= hold_wdata[9];
    end
  end

endmodule
