// The LMS engine holds the 24-bit tap accumulators of the partition's two
// phases. A hit reads its entry from the history, forms e = r - y at edge c+5,
// the products e*x[k] at c+6 and the rounded steps at c+7, and adds them into
// the hit phase's accumulators at c+8. Profile loads overwrite a phase's
// accumulators, and readouts and hit errors leave through the return register.
module tieq_lms
  import tieq_pkg::*;
(
  input  logic                        clk_smp,
  input  logic                        rst_smp_n,
  input  logic                        scan_en,

  // reference hit and settings, cycle c+1
  input  logic                        ref_valid,
  input  logic                        ref_phase,
  input  logic [6:0]                  ref_addr,
  input  logic [3:0]                  ref_tag,
  input  logic                        ref_epoch,
  input  logic [11:0]                 ref_data,
  input  logic [3:0]                  cfg_mu_shift,
  input  logic                        cfg_adapt_en,

  // profile load, cycle R+2
  input  logic                        prof_valid,
  input  logic                        prof_phase,
  input  logic [24*TAPS-1:0]          prof_data,

  // coefficient readout, cycle k
  input  logic                        coef_valid,
  input  logic                        coef_phase,
  input  logic [2:0]                  coef_tap,

  // history read, request in cycle c+2 and entry in cycle c+4
  output logic                        read_enable,
  output logic [7:0]                  read_address,
  input  logic [TAPS-1:0][9:0]        stored_window,
  input  logic [3:0]                  stored_window_tag,
  input  logic                        stored_window_epoch,
  input  logic [11:0]                 stored_sample,
  input  logic [3:0]                  stored_sample_tag,
  input  logic                        stored_sample_epoch,

  // taps to the filter
  output logic [1:0][TAPS-1:0][11:0]  taps,

  // return bus
  output logic                        ret_valid,
  output logic [1:0]                  ret_kind,
  output logic                        ret_phase,
  output logic [23:0]                 ret_data
);

  localparam logic [1:0] KIND_ERROR       = 2'd0;
  localparam logic [1:0] KIND_SKIP        = 2'd1;
  localparam logic [1:0] KIND_COEFFICIENT = 2'd2;

  // Input registers
  logic                 hit_valid;
  logic                 hit_phase;
  logic [6:0]           hit_address;
  logic [3:0]           hit_tag;
  logic                 hit_epoch;
  logic [11:0]          hit_reference;
  logic [3:0]           hit_mu_shift;
  logic                 hit_adapt;
  logic                 load_valid;
  logic                 load_phase;
  logic [24*TAPS-1:0]   load_data;
  logic                 readout_valid;
  logic                 readout_phase;
  logic [2:0]           readout_tap;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      hit_valid     <= 1'b0;
      load_valid    <= 1'b0;
      readout_valid <= 1'b0;
    end else begin
      hit_valid     <= ref_valid;
      load_valid    <= prof_valid;
      readout_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk_smp) begin
    hit_phase     <= ref_phase;
    hit_address   <= ref_addr;
    hit_tag       <= ref_tag;
    hit_epoch     <= ref_epoch;
    hit_reference <= ref_data;
    hit_mu_shift  <= cfg_mu_shift;
    hit_adapt     <= cfg_adapt_en;
    load_phase    <= prof_phase;
    load_data     <= prof_data;
    readout_phase <= coef_phase;
    readout_tap   <= coef_tap;
  end

  // The input register drives port B directly, to reach it before edge c+3
  assign read_enable  = hit_valid;
  assign read_address = {hit_address, hit_phase};

  // Engine clock gate
  // The enable covers every stage that still holds a hit or a load, so the
  // stage flags below clear themselves before the clock stops.
  logic engine_clock;
  logic engine_enable;
  logic wait_valid;
  logic entry_valid;
  logic error_valid;
  logic product_update;
  logic step_update;

  assign engine_enable = hit_valid
                       | wait_valid
                       | entry_valid
                       | error_valid
                       | product_update
                       | step_update
                       | load_valid;

  tieq_clock_gate u_engine_gate (
    .clk         (clk_smp),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gclk        (engine_clock)
  );

  // Hit stages c+3 and c+4, waiting for the read data
  logic        wait_phase;
  logic [3:0]  wait_tag;
  logic        wait_epoch;
  logic [11:0] wait_reference;
  logic [3:0]  wait_mu_shift;
  logic        wait_adapt;
  logic        entry_phase;
  logic [3:0]  entry_tag;
  logic        entry_epoch;
  logic [11:0] entry_reference;
  logic [3:0]  entry_mu_shift;
  logic        entry_adapt;

  always_ff @(posedge engine_clock or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      wait_valid  <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      wait_valid  <= hit_valid;
      entry_valid <= wait_valid;
    end
  end

  always_ff @(posedge engine_clock) begin
    wait_phase      <= hit_phase;
    wait_tag        <= hit_tag;
    wait_epoch      <= hit_epoch;
    wait_reference  <= hit_reference;
    wait_mu_shift   <= hit_mu_shift;
    wait_adapt      <= hit_adapt;
    entry_phase     <= wait_phase;
    entry_tag       <= wait_tag;
    entry_epoch     <= wait_epoch;
    entry_reference <= wait_reference;
    entry_mu_shift  <= wait_mu_shift;
    entry_adapt     <= wait_adapt;
  end

  // Error and entry check, edge c+5
  logic                 entry_match;
  logic signed [12:0]   error;
  logic                 error_match;
  logic                 error_phase;
  logic [3:0]           error_mu_shift;
  logic                 error_adapt;
  logic [TAPS-1:0][9:0] error_window;

  assign entry_match = (stored_window_tag == entry_tag)
                     && (stored_sample_tag == entry_tag)
                     && (stored_window_epoch == entry_epoch)
                     && (stored_sample_epoch == entry_epoch);

  always_ff @(posedge engine_clock or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= entry_valid;
    end
  end

  always_ff @(posedge engine_clock) begin
    error          <= {entry_reference[11], entry_reference} - {stored_sample[11], stored_sample};
    error_match    <= entry_match;
    error_phase    <= entry_phase;
    error_mu_shift <= entry_mu_shift;
    error_adapt    <= entry_adapt;
    error_window   <= stored_window;
  end

  // Products, edge c+6
  logic signed [22:0] product [TAPS];
  logic               product_phase;
  logic [3:0]         product_mu_shift;

  always_ff @(posedge engine_clock or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      product_update <= 1'b0;
    end else begin
      product_update <= error_valid && error_match && error_adapt;
    end
  end

  always_ff @(posedge engine_clock) begin
    for (int k = 0; k < TAPS; k++) begin
      product[k] <= error * signed'(error_window[k]);
    end
    product_phase    <= error_phase;
    product_mu_shift <= error_mu_shift;
  end

  // Rounded shift, edge c+7
  // Negative products take a bias one less than half, so that the arithmetic
  // shift rounds the magnitude to nearest with ties away from zero.
  logic signed [22:0] half;
  logic signed [22:0] half_less_one;
  logic signed [22:0] biased [TAPS];
  logic signed [22:0] step [TAPS];
  logic               step_phase;

  assign half          = 23'((24'd1 << product_mu_shift) >> 1);
  assign half_less_one = 23'(((24'd1 << product_mu_shift) - 24'd1) >> 1);

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      biased[k] = product[k] + (product[k][22] ? half_less_one : half);
    end
  end

  always_ff @(posedge engine_clock or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      step_update <= 1'b0;
    end else begin
      step_update <= product_update;
    end
  end

  always_ff @(posedge engine_clock) begin
    for (int k = 0; k < TAPS; k++) begin
      step[k] <= biased[k] >>> product_mu_shift;
    end
    step_phase <= product_phase;
  end

  // Saturating update of the hit phase
  logic signed [23:0] accumulator [2][TAPS];
  logic signed [24:0] updated [TAPS];
  logic signed [23:0] saturated [TAPS];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      updated[k] = 25'(accumulator[step_phase][k]) + 25'(step[k]);
      if (updated[k][24] != updated[k][23]) begin
        saturated[k] = updated[k][24] ? 24'sh800000 : 24'sh7fffff;
      end else begin
        saturated[k] = updated[k][23:0];
      end
    end
  end

  // Accumulators, edge c+8 or R+4
  // Reset gives the identity filter, 1.0 in the centre tap.
  always_ff @(posedge engine_clock or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < TAPS; k++) begin
          accumulator[p][k] <= (k == TAP_LO) ? 24'sh400000 : 24'sh000000;
        end
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < TAPS; k++) begin
          if (load_valid && load_phase == p[0]) begin
            accumulator[p][k] <= load_data[24*k +: 24];
          end else if (step_update && step_phase == p[0]) begin
            accumulator[p][k] <= saturated[k];
          end
        end
      end
    end
  end

  // Tap k is bits 23 to 12 of its accumulator
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < TAPS; k++) begin
        taps[p][k] = accumulator[p][k][23:12];
      end
    end
  end

  // Coefficient readout
  logic [23:0] readout_value;

  always_comb begin
    readout_value = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (readout_tap == 3'(k)) begin
        readout_value = accumulator[readout_phase][k];
      end
    end
  end

  // Return register
  // A hit has the bus, since readouts only run while hits are held off. The
  // fields are cleared while idle, because the top ORs the buses of two
  // partitions.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      ret_valid <= 1'b0;
      ret_kind  <= KIND_ERROR;
      ret_phase <= 1'b0;
      ret_data  <= '0;
    end else begin
      ret_valid <= error_valid || readout_valid;
      if (error_valid) begin
        ret_kind  <= error_match ? KIND_ERROR : KIND_SKIP;
        ret_phase <= error_phase;
        ret_data  <= {{11{error[12]}}, error};
      end else if (readout_valid) begin
        ret_kind  <= KIND_COEFFICIENT;
        ret_phase <= readout_phase;
        ret_data  <= readout_value;
      end else begin
        ret_kind  <= KIND_ERROR;
        ret_phase <= 1'b0;
        ret_data  <= '0;
      end
    end
  end

endmodule
