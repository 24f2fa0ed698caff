// Partition: FIR, sample history and LMS engine for phases 2*part_id and 2*part_id+1
module tieq_part
  import tieq_pkg::*;
(
  input  logic                 clk_smp,
  input  logic                 rst_smp_n,
  input  logic [1:0]           part_id,

  // lane bus
  input  logic [79:0]          lane_data,

  // instant to store
  input  logic                 hist_valid,
  input  logic                 hist_phase,
  input  logic [6:0]           hist_addr,
  input  logic [3:0]           hist_tag,
  input  logic                 hist_epoch,

  // reference hit
  input  logic                 ref_valid,
  input  logic                 ref_phase,
  input  logic [6:0]           ref_addr,
  input  logic [3:0]           ref_tag,
  input  logic                 ref_epoch,
  input  logic [11:0]          ref_data,

  // settings
  input  logic [3:0]           cfg_mu_shift,
  input  logic                 cfg_adapt_en,

  // profile load
  input  logic                 prof_valid,
  input  logic                 prof_phase,
  input  logic [24*TAPS-1:0]   prof_data,

  // coefficient readout
  input  logic                 coef_valid,
  input  logic                 coef_phase,
  input  logic [2:0]           coef_tap,

  // return bus: errors, skipped hits and coefficients
  output logic                 ret_valid,
  output logic [1:0]           ret_kind,
  output logic                 ret_phase,
  output logic [23:0]          ret_data,

  // corrected samples of phases 2*part_id+1 (upper) and 2*part_id (lower)
  output logic [23:0]          out_data,

  // scan
  input  logic                 scan_en,
  input  logic [2:0]           scan_in,
  output logic [2:0]           scan_out
);

  logic [TAPS:0][9:0]         window;
  logic [1:0][TAPS-1:0][11:0] taps;
  logic                       read_enable;
  logic [7:0]                 read_address;
  logic [TAPS-1:0][9:0]       stored_window;
  logic [3:0]                 stored_window_tag;
  logic                       stored_window_epoch;
  logic [11:0]                stored_sample;
  logic [3:0]                 stored_sample_tag;
  logic                       stored_sample_epoch;

  tieq_window u_window (
    .clk_smp   (clk_smp),
    .part_id   (part_id),
    .lane_data (lane_data),
    .window    (window)
  );

  tieq_fir u_fir (
    .clk_smp  (clk_smp),
    .window   (window),
    .taps     (taps),
    .out_data (out_data)
  );

  tieq_history u_history (
    .clk_smp             (clk_smp),
    .rst_smp_n           (rst_smp_n),
    .hist_valid          (hist_valid),
    .hist_phase          (hist_phase),
    .hist_addr           (hist_addr),
    .hist_tag            (hist_tag),
    .hist_epoch          (hist_epoch),
    .window              (window),
    .corrected           (out_data),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .stored_window       (stored_window),
    .stored_window_tag   (stored_window_tag),
    .stored_window_epoch (stored_window_epoch),
    .stored_sample       (stored_sample),
    .stored_sample_tag   (stored_sample_tag),
    .stored_sample_epoch (stored_sample_epoch)
  );

  tieq_lms u_lms (
    .clk_smp             (clk_smp),
    .rst_smp_n           (rst_smp_n),
    .scan_en             (scan_en),
    .ref_valid           (ref_valid),
    .ref_phase           (ref_phase),
    .ref_addr            (ref_addr),
    .ref_tag             (ref_tag),
    .ref_epoch           (ref_epoch),
    .ref_data            (ref_data),
    .cfg_mu_shift        (cfg_mu_shift),
    .cfg_adapt_en        (cfg_adapt_en),
    .prof_valid          (prof_valid),
    .prof_phase          (prof_phase),
    .prof_data           (prof_data),
    .coef_valid          (coef_valid),
    .coef_phase          (coef_phase),
    .coef_tap            (coef_tap),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .stored_window       (stored_window),
    .stored_window_tag   (stored_window_tag),
    .stored_window_epoch (stored_window_epoch),
    .stored_sample       (stored_sample),
    .stored_sample_tag   (stored_sample_tag),
    .stored_sample_epoch (stored_sample_epoch),
    .taps                (taps),
    .ret_valid           (ret_valid),
    .ret_kind            (ret_kind),
    .ret_phase           (ret_phase),
    .ret_data            (ret_data)
  );

  // Chains are stitched in the layout, and scan_in has no reader before then
  assign scan_out = '0;

endmodule
