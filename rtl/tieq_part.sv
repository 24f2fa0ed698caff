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

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
