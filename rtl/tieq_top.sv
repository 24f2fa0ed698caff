// Havel-TIEQ top level: lane capture, scheduler, profile bank, monitors, AHB-Lite and four partitions
module tieq_top
  import tieq_pkg::*;
(
  // sample domain
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic [79:0]  lane_data,
  input  logic [11:0]  ref_data,
  input  logic         ref_valid,
  output logic [95:0]  out_data,
  output logic         out_valid,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [13:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Sample-domain reset
  logic rst_sync_n;

  tieq_reset_sync u_reset_sync (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  // One more stage beside each partition, so a partition leaves reset one
  // edge after the top
  logic [3:0] part_rst_stage_n;
  logic [3:0] part_rst_n;

  for (genvar part = 0; part < 4; part++) begin : g_part_reset
    always_ff @(posedge clk_smp or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        part_rst_stage_n[part] <= 1'b0;
      end else begin
        part_rst_stage_n[part] <= 1'b1;
      end
    end

    // The stage is a scan flop, so scan test takes the pin instead, as the
    // top's synchronizer does: a shifted 0 would clear the partition's chains
    assign part_rst_n[part] = test_mode ? rst_smp_n : part_rst_stage_n[part];
  end

  // Lane and reference capture
  logic [79:0] lane_bus;
  logic [11:0] ref_data_captured;
  logic        ref_valid_captured;

  tieq_lane_capture u_lane_capture (
    .clk          (clk_smp),
    .rst_n        (rst_sync_n),
    .lane_in      (lane_data),
    .ref_data_in  (ref_data),
    .ref_valid_in (ref_valid),
    .lane_data    (lane_bus),
    .ref_data     (ref_data_captured),
    .ref_valid    (ref_valid_captured)
  );

  // Control registers and handshake
  logic        req;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack;
  logic [31:0] rdata;

  logic        adapt_en;
  logic        ctrl_hold;
  logic [3:0]  mu_shift;
  logic [3:0]  mse_wlog2;
  logic        mse_clear;
  logic [10:0] ref_latency;
  logic [2:0]  ref_phase;
  logic        ref_cfg_write;

  logic        locked;
  logic        armed;
  logic        epoch;
  logic        gap_error;
  logic        miss_error;
  logic        cfg_relock;
  logic        lock_lost;
  logic        hold_skip;

  logic [2:0]  mse_select;
  logic [23:0] mse_value;

  logic        seq_busy;
  logic        seq_busy_next;
  logic        seq_done;
  logic [31:0] seq_data;
  logic        load_end;
  logic        start_load;
  logic        start_store;
  logic        start_coef;
  logic        start_read;
  logic        start_write;
  logic [4:0]  start_bin;
  logic [7:0]  start_word;
  logic [2:0]  start_slice;
  logic [2:0]  start_phase;
  logic [2:0]  start_tap;
  logic [31:0] start_data;

  logic        ret_valid;
  logic [1:0]  ret_kind;
  logic [2:0]  ret_phase;
  logic [23:0] ret_data;

  tieq_ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .req        (req),
    .hold_addr  (hold_addr),
    .hold_write (hold_write),
    .hold_wdata (hold_wdata),
    .ack        (ack),
    .rdata      (rdata),
    .smp_rst_n  (rst_sync_n)
  );

  tieq_ctrl u_ctrl (
    .clk           (clk_smp),
    .rst_n         (rst_sync_n),
    .req           (req),
    .hold_addr     (hold_addr),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .ack           (ack),
    .rdata         (rdata),
    .adapt_en      (adapt_en),
    .ctrl_hold     (ctrl_hold),
    .mu_shift      (mu_shift),
    .mse_wlog2     (mse_wlog2),
    .mse_clear     (mse_clear),
    .ref_latency   (ref_latency),
    .ref_phase     (ref_phase),
    .ref_cfg_write (ref_cfg_write),
    .locked        (locked),
    .armed         (armed),
    .epoch         (epoch),
    .gap_error     (gap_error),
    .miss_error    (miss_error),
    .cfg_relock    (cfg_relock),
    .lock_lost     (lock_lost),
    .hold_skip     (hold_skip),
    .mismatch_skip (ret_valid && ret_kind == 2'd1),
    .mse_select    (mse_select),
    .mse_value     (mse_value),
    .seq_busy      (seq_busy),
    .seq_busy_next (seq_busy_next),
    .seq_done      (seq_done),
    .seq_data      (seq_data),
    .start_load    (start_load),
    .start_store   (start_store),
    .start_coef    (start_coef),
    .start_read    (start_read),
    .start_write   (start_write),
    .start_bin     (start_bin),
    .start_word    (start_word),
    .start_slice   (start_slice),
    .start_phase   (start_phase),
    .start_tap     (start_tap),
    .start_data    (start_data)
  );

  // Reference scheduler
  logic [3:0]  hist_valid;
  logic        hist_phase;
  logic [6:0]  hist_addr;
  logic [3:0]  hist_tag;
  logic        hist_epoch;
  logic [3:0]  hit_valid;
  logic        hit_phase;
  logic [6:0]  hit_addr;
  logic [3:0]  hit_tag;
  logic        hit_epoch;
  logic [11:0] hit_data;

  tieq_ref_sched u_ref_sched (
    .clk         (clk_smp),
    .rst_n       (rst_sync_n),
    .ref_valid   (ref_valid_captured),
    .ref_data    (ref_data_captured),
    .ref_latency (ref_latency),
    .ref_phase   (ref_phase),
    .cfg_write   (ref_cfg_write),
    .hold        (ctrl_hold || seq_busy),
    .load_end    (load_end),
    .hist_valid  (hist_valid),
    .hist_phase  (hist_phase),
    .hist_addr   (hist_addr),
    .hist_tag    (hist_tag),
    .hist_epoch  (hist_epoch),
    .hit_valid   (hit_valid),
    .hit_phase   (hit_phase),
    .hit_addr    (hit_addr),
    .hit_tag     (hit_tag),
    .hit_epoch   (hit_epoch),
    .hit_data    (hit_data),
    .locked      (locked),
    .armed       (armed),
    .epoch       (epoch),
    .gap_error   (gap_error),
    .miss_error  (miss_error),
    .cfg_relock  (cfg_relock),
    .lock_lost   (lock_lost),
    .hold_skip   (hold_skip)
  );

  // Profile bank
  logic [3:0]          prof_valid;
  logic                prof_phase;
  logic [24*TAPS-1:0]  prof_data;
  logic [3:0]          coef_valid;
  logic                coef_phase;
  logic [2:0]          coef_tap;

  tieq_profile_bank u_profile_bank (
    .clk         (clk_smp),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .start_load  (start_load),
    .start_store (start_store),
    .start_coef  (start_coef),
    .start_read  (start_read),
    .start_write (start_write),
    .start_bin   (start_bin),
    .start_word  (start_word),
    .start_slice (start_slice),
    .start_phase (start_phase),
    .start_tap   (start_tap),
    .start_data  (start_data),
    .ret_valid   (ret_valid),
    .ret_kind    (ret_kind),
    .ret_data    (ret_data),
    .busy        (seq_busy),
    .busy_next   (seq_busy_next),
    .load_end    (load_end),
    .done        (seq_done),
    .done_data   (seq_data),
    .prof_valid  (prof_valid),
    .prof_phase  (prof_phase),
    .prof_data   (prof_data),
    .coef_valid  (coef_valid),
    .coef_phase  (coef_phase),
    .coef_tap    (coef_tap)
  );

  // Error monitor
  tieq_mse_monitor u_mse_monitor (
    .clk         (clk_smp),
    .rst_n       (rst_sync_n),
    .err_valid   (ret_valid && ret_kind == 2'd0),
    .err_phase   (ret_phase),
    .err_value   (ret_data[12:0]),
    .window_log2 (mse_wlog2),
    .clear       (mse_clear),
    .read_phase  (mse_select),
    .read_value  (mse_value)
  );

  // Partitions
  logic [95:0] part_out_data;
  logic [3:0]  part_ret_valid;
  logic [7:0]  part_ret_kind;
  logic [3:0]  part_ret_phase;
  logic [95:0] part_ret_data;
  logic [11:0] part_scan_out;

  tieq_part u_part0 (
    .clk_smp      (clk_smp),
    .rst_smp_n    (part_rst_n[0]),
    .part_id      (2'd0),
    .lane_data    (lane_bus),
    .hist_valid   (hist_valid[0]),
    .hist_phase   (hist_phase),
    .hist_addr    (hist_addr),
    .hist_tag     (hist_tag),
    .hist_epoch   (hist_epoch),
    .ref_valid    (hit_valid[0]),
    .ref_phase    (hit_phase),
    .ref_addr     (hit_addr),
    .ref_tag      (hit_tag),
    .ref_epoch    (hit_epoch),
    .ref_data     (hit_data),
    .cfg_mu_shift (mu_shift),
    .cfg_adapt_en (adapt_en),
    .prof_valid   (prof_valid[0]),
    .prof_phase   (prof_phase),
    .prof_data    (prof_data),
    .coef_valid   (coef_valid[0]),
    .coef_phase   (coef_phase),
    .coef_tap     (coef_tap),
    .ret_valid    (part_ret_valid[0]),
    .ret_kind     (part_ret_kind[1:0]),
    .ret_phase    (part_ret_phase[0]),
    .ret_data     (part_ret_data[23:0]),
    .out_data     (part_out_data[23:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2:0]),
    .scan_out     (part_scan_out[2:0])
  );

  tieq_part u_part1 (
    .clk_smp      (clk_smp),
    .rst_smp_n    (part_rst_n[1]),
    .part_id      (2'd1),
    .lane_data    (lane_bus),
    .hist_valid   (hist_valid[1]),
    .hist_phase   (hist_phase),
    .hist_addr    (hist_addr),
    .hist_tag     (hist_tag),
    .hist_epoch   (hist_epoch),
    .ref_valid    (hit_valid[1]),
    .ref_phase    (hit_phase),
    .ref_addr     (hit_addr),
    .ref_tag      (hit_tag),
    .ref_epoch    (hit_epoch),
    .ref_data     (hit_data),
    .cfg_mu_shift (mu_shift),
    .cfg_adapt_en (adapt_en),
    .prof_valid   (prof_valid[1]),
    .prof_phase   (prof_phase),
    .prof_data    (prof_data),
    .coef_valid   (coef_valid[1]),
    .coef_phase   (coef_phase),
    .coef_tap     (coef_tap),
    .ret_valid    (part_ret_valid[1]),
    .ret_kind     (part_ret_kind[3:2]),
    .ret_phase    (part_ret_phase[1]),
    .ret_data     (part_ret_data[47:24]),
    .out_data     (part_out_data[47:24]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:3]),
    .scan_out     (part_scan_out[5:3])
  );

  tieq_part u_part2 (
    .clk_smp      (clk_smp),
    .rst_smp_n    (part_rst_n[2]),
    .part_id      (2'd2),
    .lane_data    (lane_bus),
    .hist_valid   (hist_valid[2]),
    .hist_phase   (hist_phase),
    .hist_addr    (hist_addr),
    .hist_tag     (hist_tag),
    .hist_epoch   (hist_epoch),
    .ref_valid    (hit_valid[2]),
    .ref_phase    (hit_phase),
    .ref_addr     (hit_addr),
    .ref_tag      (hit_tag),
    .ref_epoch    (hit_epoch),
    .ref_data     (hit_data),
    .cfg_mu_shift (mu_shift),
    .cfg_adapt_en (adapt_en),
    .prof_valid   (prof_valid[2]),
    .prof_phase   (prof_phase),
    .prof_data    (prof_data),
    .coef_valid   (coef_valid[2]),
    .coef_phase   (coef_phase),
    .coef_tap     (coef_tap),
    .ret_valid    (part_ret_valid[2]),
    .ret_kind     (part_ret_kind[5:4]),
    .ret_phase    (part_ret_phase[2]),
    .ret_data     (part_ret_data[71:48]),
    .out_data     (part_out_data[71:48]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:6]),
    .scan_out     (part_scan_out[8:6])
  );

  tieq_part u_part3 (
    .clk_smp      (clk_smp),
    .rst_smp_n    (part_rst_n[3]),
    .part_id      (2'd3),
    .lane_data    (lane_bus),
    .hist_valid   (hist_valid[3]),
    .hist_phase   (hist_phase),
    .hist_addr    (hist_addr),
    .hist_tag     (hist_tag),
    .hist_epoch   (hist_epoch),
    .ref_valid    (hit_valid[3]),
    .ref_phase    (hit_phase),
    .ref_addr     (hit_addr),
    .ref_tag      (hit_tag),
    .ref_epoch    (hit_epoch),
    .ref_data     (hit_data),
    .cfg_mu_shift (mu_shift),
    .cfg_adapt_en (adapt_en),
    .prof_valid   (prof_valid[3]),
    .prof_phase   (prof_phase),
    .prof_data    (prof_data),
    .coef_valid   (coef_valid[3]),
    .coef_phase   (coef_phase),
    .coef_tap     (coef_tap),
    .ret_valid    (part_ret_valid[3]),
    .ret_kind     (part_ret_kind[7:6]),
    .ret_phase    (part_ret_phase[3]),
    .ret_data     (part_ret_data[95:72]),
    .out_data     (part_out_data[95:72]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:9]),
    .scan_out     (part_scan_out[11:9])
  );

  // Outputs and return buses
  tieq_out_merge u_out_merge (
    .clk            (clk_smp),
    .rst_n          (rst_sync_n),
    .part_out_data  (part_out_data),
    .part_ret_valid (part_ret_valid),
    .part_ret_kind  (part_ret_kind),
    .part_ret_phase (part_ret_phase),
    .part_ret_data  (part_ret_data),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .ret_valid      (ret_valid),
    .ret_kind       (ret_kind),
    .ret_phase      (ret_phase),
    .ret_data       (ret_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = {4'd0, part_scan_out};

endmodule
