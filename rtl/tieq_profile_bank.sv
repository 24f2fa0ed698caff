// Profile bank: six 256x32 macros as one 256 x 192 memory, and its sequencer
//
// The sequencer runs one load, store, coefficient read or AHB word access at a
// time. Loads, stores and coefficient reads hold adaptation from cycle T and
// start work at T+8, counted by one step counter. The request register drives
// the macros' address and enables directly, and the data register at the macro
// pins drives the partitions' profile bus. Macros and registers run on a gated
// clock that stops while nothing is in flight.
module tieq_profile_bank
  import tieq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // operation start, one strobe in the cycle before T
  input  logic                 start_load,
  input  logic                 start_store,
  input  logic                 start_coef,
  input  logic                 start_read,
  input  logic                 start_write,
  input  logic [4:0]           start_bin,
  input  logic [7:0]           start_word,
  input  logic [2:0]           start_slice,
  input  logic [2:0]           start_phase,
  input  logic [2:0]           start_tap,
  input  logic [31:0]          start_data,

  // return register at the top
  input  logic                 ret_valid,
  input  logic [1:0]           ret_kind,
  input  logic [23:0]          ret_data,

  // sequencer state
  output logic                 busy,
  output logic                 busy_next,
  output logic                 load_end,
  output logic                 done,
  output logic [31:0]          done_data,

  // profile bus
  output logic [3:0]           prof_valid,
  output logic                 prof_phase,
  output logic [24*TAPS-1:0]   prof_data,

  // coefficient readout
  output logic [3:0]           coef_valid,
  output logic                 coef_phase,
  output logic [2:0]           coef_tap
);

  typedef enum logic [1:0] {
    OP_LOAD  = 2'd0,
    OP_STORE = 2'd1,
    OP_COEF  = 2'd2
  } op_t;

  localparam int WORD_BITS = 24 * TAPS;
  localparam logic [6:0] LOAD_LAST = 7'd19;
  localparam logic [6:0] STORE_LAST = 7'(15 + 8 * TAPS);
  localparam logic [6:0] COEF_LAST = 7'd15;
  localparam logic [6:0] READOUT_FIRST = 7'd8;
  localparam logic [6:0] READOUT_END = 7'(8 + 8 * TAPS);
  localparam logic [6:0] COEF_RETURN = 7'd11;
  localparam logic [1:0] KIND_COEF = 2'd2;

  logic              gclk;
  logic              gate_enable;

  op_t               op;
  logic [6:0]        step;
  logic [6:0]        step_last;
  logic [4:0]        bin;
  logic [2:0]        coef_select_phase;
  logic [2:0]        coef_select_tap;
  logic [5:0]        read_select;
  logic [31:0]       read_slice_data;

  logic [5:0]        req_enable;
  logic              req_write;
  logic [7:0]        req_addr;
  logic              rd_valid;
  logic              rd_load;
  logic [2:0]        rd_phase;
  logic              rd_done;

  logic [191:0]      write_word;
  logic [191:0]      read_word;
  logic [191:0]      read_word_macro;

  logic [2:0]        readout_phase;
  logic [2:0]        readout_tap;
  logic [2:0]        assembly_phase;
  logic [2:0]        assembly_tap;
  logic              readout_fire;
  logic              coef_arrived;
  logic              word_complete;
  logic              op_start;

  // Clock gate
  assign op_start = start_load || start_store || start_coef;
  assign gate_enable = op_start
                       || start_read
                       || start_write
                       || busy
                       || (req_enable != '0)
                       || rd_valid
                       || rd_done
                       || (prof_valid != '0)
                       || (coef_valid != '0);

  tieq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Step counter
  always_comb begin
    case (op)
      OP_LOAD:  step_last = LOAD_LAST;
      OP_STORE: step_last = STORE_LAST;
      default:  step_last = COEF_LAST;
    endcase
  end

  assign busy_next = busy && (step != step_last);
  assign load_end = busy && (op == OP_LOAD) && (step == LOAD_LAST);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      op <= OP_LOAD;
    end else if (op_start) begin
      busy <= 1'b1;
      step <= '0;
      if (start_load) begin
        op <= OP_LOAD;
      end else if (start_store) begin
        op <= OP_STORE;
      end else begin
        op <= OP_COEF;
      end
    end else if (busy) begin
      busy <= busy_next;
      step <= step + 7'd1;
    end
  end

  // Operation arguments
  always_ff @(posedge gclk) begin
    if (op_start) begin
      bin <= start_bin;
    end
    if (start_coef) begin
      coef_select_phase <= start_phase;
      coef_select_tap <= start_tap;
    end
    if (start_read) begin
      for (int macro = 0; macro < 6; macro++) begin
        read_select[macro] <= (start_slice == 3'(macro));
      end
    end
  end

  // Readout requests
  // A store reads phase by phase and tap by tap from T+8, a coefficient read
  // once at T+8. Each request is registered at the edge that starts its cycle.
  assign readout_fire = busy
                        && (op == OP_STORE)
                        && (step >= READOUT_FIRST - 7'd1)
                        && (step < READOUT_END - 7'd1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      readout_phase <= '0;
      readout_tap <= '0;
    end else if (op_start) begin
      readout_phase <= '0;
      readout_tap <= '0;
    end else if (readout_fire) begin
      if (readout_tap == 3'(TAPS - 1)) begin
        readout_tap <= '0;
        readout_phase <= readout_phase + 3'd1;
      end else begin
        readout_tap <= readout_tap + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= '0;
      coef_phase <= 1'b0;
      coef_tap <= '0;
    end else if (readout_fire) begin
      for (int part = 0; part < 4; part++) begin
        coef_valid[part] <= (readout_phase[2:1] == 2'(part));
      end
      coef_phase <= readout_phase[0];
      coef_tap <= readout_tap;
    end else if (busy && op == OP_COEF && step == READOUT_FIRST - 7'd1) begin
      for (int part = 0; part < 4; part++) begin
        coef_valid[part] <= (coef_select_phase[2:1] == 2'(part));
      end
      coef_phase <= coef_select_phase[0];
      coef_tap <= coef_select_tap;
    end else begin
      coef_valid <= '0;
    end
  end

  // Store assembly
  // Each tap is loaded straight into its own 24 bits, so that every bit of
  // the word sits by its macro and only the 24-bit return bus runs past the
  // bank's rows. The bits above 24 x TAPS are written as 0.
  assign coef_arrived = busy && (op == OP_STORE) && ret_valid && (ret_kind == KIND_COEF);
  assign word_complete = coef_arrived && (assembly_tap == 3'(TAPS - 1));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_phase <= '0;
      assembly_tap <= '0;
    end else if (op_start) begin
      assembly_phase <= '0;
      assembly_tap <= '0;
    end else if (coef_arrived) begin
      if (word_complete) begin
        assembly_tap <= '0;
        assembly_phase <= assembly_phase + 3'd1;
      end else begin
        assembly_tap <= assembly_tap + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_write) begin
      write_word <= {6{start_data}};
    end else if (coef_arrived) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (assembly_tap == 3'(tap)) begin
          write_word[24*tap +: 24] <= ret_data;
        end
      end
      for (int bit_index = WORD_BITS; bit_index < 192; bit_index++) begin
        write_word[bit_index] <= 1'b0;
      end
    end
  end

  // Request register
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      req_enable <= '0;
      req_write <= 1'b0;
      req_addr <= '0;
    end else if (start_write) begin
      for (int macro = 0; macro < 6; macro++) begin
        req_enable[macro] <= (start_slice == 3'(macro));
      end
      req_write <= 1'b1;
      req_addr <= start_word;
    end else if (start_read) begin
      for (int macro = 0; macro < 6; macro++) begin
        req_enable[macro] <= (start_slice == 3'(macro));
      end
      req_write <= 1'b0;
      req_addr <= start_word;
    end else if (busy && op == OP_LOAD && step >= 7'd7 && step <= 7'd14) begin
      req_enable <= '1;
      req_write <= 1'b0;
      req_addr <= {bin, step[2:0] + 3'd1};
    end else if (word_complete) begin
      req_enable <= '1;
      req_write <= 1'b1;
      req_addr <= {bin, assembly_phase};
    end else begin
      req_enable <= '0;
    end
  end

  // Macros
  for (genvar macro = 0; macro < 6; macro++) begin : g_macro
    tieq_sram_sp256x32 u_sram (
      .clk     (gclk),
      .en      (req_enable[macro]),
      .wr      (req_write),
      .addr    (req_addr),
      .wr_data (write_word[32*macro +: 32]),
      .rd_data (read_word_macro[32*macro +: 32])
    );
  end

  // Read pipeline
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_load <= 1'b0;
      rd_phase <= '0;
    end else begin
      rd_valid <= (req_enable != '0) && !req_write;
      rd_load <= busy && (op == OP_LOAD);
      rd_phase <= req_addr[2:0];
    end
  end

  // Data register at the macro pins
  // Nothing stands between the macros' outputs and this register, since
  // their data comes late in the cycle. It loads on every edge of the bank's
  // clock, and its value is used only in the cycle after a read.
  always_ff @(posedge gclk) begin
    read_word <= read_word_macro;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prof_valid <= '0;
      prof_phase <= 1'b0;
      rd_done <= 1'b0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        prof_valid[part] <= rd_valid && rd_load && (rd_phase[2:1] == 2'(part));
      end
      prof_phase <= rd_phase[0];
      rd_done <= rd_valid && !rd_load;
    end
  end

  assign prof_data = read_word[WORD_BITS-1:0];

  // Read results
  assign done = rd_done || (busy && op == OP_COEF && step == COEF_RETURN);

  // The slice is picked by a one-hot select, so each macro's share of the
  // choice can sit by its data register
  always_comb begin
    read_slice_data = '0;
    for (int macro = 0; macro < 6; macro++) begin
      if (read_select[macro]) begin
        read_slice_data = read_slice_data | read_word[32*macro +: 32];
      end
    end
  end

  always_comb begin
    if (rd_done) begin
      done_data = read_slice_data;
    end else begin
      done_data = {{8{ret_data[23]}}, ret_data};
    end
  end

endmodule
