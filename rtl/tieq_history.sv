// The history keeps the partition's reference instants in four two-port
// 256x32 macros, used as one 256 x 128 memory. Port A writes an instant in two
// steps, the window with its tag and epoch into macros 0 to 2 at edge n+5 and
// the corrected sample with the same tag and epoch into macro 3 at edge n+9,
// each from its own write register. Port B reads all four macros on a hit,
// and the read data is registered at the macro pins.
module tieq_history
  import tieq_pkg::*;
(
  input  logic                    clk_smp,
  input  logic                    rst_smp_n,

  // instant to store, cycle n
  input  logic                    hist_valid,
  input  logic                    hist_phase,
  input  logic [6:0]              hist_addr,
  input  logic [3:0]              hist_tag,
  input  logic                    hist_epoch,

  // window register (cycle n+3) and output register (cycle n+7)
  input  logic [TAPS:0][9:0]      window,
  input  logic [23:0]             corrected,

  // hit read request, cycle c+2
  input  logic                    read_enable,
  input  logic [7:0]              read_address,

  // stored entry, cycle c+4
  output logic [TAPS-1:0][9:0]    stored_window,
  output logic [3:0]              stored_window_tag,
  output logic                    stored_window_epoch,
  output logic [11:0]             stored_sample,
  output logic [3:0]              stored_sample_tag,
  output logic                    stored_sample_epoch
);

  localparam int WINDOW_BITS = 10 * TAPS;

  // Instant pipeline, stage k holds vector n's instant in cycle n+k
  logic [7:1]       instant_valid;
  logic [7:1][7:0]  instant_address;
  logic [7:1][3:0]  instant_tag;
  logic [7:1]       instant_epoch;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      instant_valid <= '0;
    end else begin
      instant_valid <= {instant_valid[6:1], hist_valid};
    end
  end

  always_ff @(posedge clk_smp) begin
    instant_address <= {instant_address[6:1], {hist_addr, hist_phase}};
    instant_tag     <= {instant_tag[6:1], hist_tag};
    instant_epoch   <= {instant_epoch[6:1], hist_epoch};
  end

  // Window of the instant's phase
  logic [TAPS-1:0][9:0] phase_window;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      phase_window[k] = window[k + int'(instant_address[3][0])];
    end
  end

  // Window write, macros 0 to 2
  logic        window_write_enable;
  logic [7:0]  window_write_address;
  logic [95:0] window_write_data;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      window_write_enable <= 1'b0;
    end else begin
      window_write_enable <= instant_valid[3];
    end
  end

  always_ff @(posedge clk_smp) begin
    window_write_address <= instant_address[3];
    window_write_data    <= 96'({instant_epoch[3], instant_tag[3], phase_window});
  end

  // Corrected sample write, macro 3
  logic        sample_write_enable;
  logic [7:0]  sample_write_address;
  logic [31:0] sample_write_data;
  logic [11:0] phase_sample;

  assign phase_sample = instant_address[7][0] ? corrected[23:12] : corrected[11:0];

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sample_write_enable <= 1'b0;
    end else begin
      sample_write_enable <= instant_valid[7];
    end
  end

  always_ff @(posedge clk_smp) begin
    sample_write_address <= instant_address[7];
    sample_write_data    <= 32'({instant_epoch[7], instant_tag[7], phase_sample});
  end

  // Macros
  logic [127:0] read_word;

  for (genvar m = 0; m < 3; m++) begin : g_window_macro
    tieq_sram_tp256x32 u_sram (
      .clk      (clk_smp),
      .wr_en    (window_write_enable),
      .wr_addr  (window_write_address),
      .wr_data  (window_write_data[32*m +: 32]),
      .rd_en    (read_enable),
      .rd_addr  (read_address),
      .rd_data  (read_word[32*m +: 32])
    );
  end

  tieq_sram_tp256x32 u_sample_sram (
    .clk      (clk_smp),
    .wr_en    (sample_write_enable),
    .wr_addr  (sample_write_address),
    .wr_data  (sample_write_data),
    .rd_en    (read_enable),
    .rd_addr  (read_address),
    .rd_data  (read_word[127:96])
  );

  // Read data register
  // The macros deliver read data late in the cycle, so this register takes
  // the macro outputs with no logic between and no load enable.
  always_ff @(posedge clk_smp) begin
    stored_window       <= read_word[WINDOW_BITS-1:0];
    stored_window_tag   <= read_word[WINDOW_BITS +: 4];
    stored_window_epoch <= read_word[WINDOW_BITS + 4];
    stored_sample       <= read_word[107:96];
    stored_sample_tag   <= read_word[111:108];
    stored_sample_epoch <= read_word[112];
  end

endmodule
