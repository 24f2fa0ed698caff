// Reference scheduler: gap lock, instant write side and hit read side
//
// We lock a slot counter (mod 9) on the reference side to the one cycle in
// nine without ref_valid, with the gap in slot (REF_PHASE+8) mod 9. The write
// side then runs REF_LATENCY+b slots ahead of it and tags every vector with
// its slot and frame, and the read side pairs each hit with its instant from
// the same slot counter. The read frame counter is started when the arming
// delay of the lock expires, because from then on it reaches instants that the
// write side numbered from frame 0.
module tieq_ref_sched (
  input  logic        clk,
  input  logic        rst_n,

  // captured reference
  input  logic        ref_valid,
  input  logic [11:0] ref_data,

  // settings
  input  logic [10:0] ref_latency,
  input  logic [2:0]  ref_phase,
  input  logic        cfg_write,
  input  logic        hold,
  input  logic        load_end,

  // instant of the vector in the lane capture register
  output logic [3:0]  hist_valid,
  output logic        hist_phase,
  output logic [6:0]  hist_addr,
  output logic [3:0]  hist_tag,
  output logic        hist_epoch,

  // issued hit
  output logic [3:0]  hit_valid,
  output logic        hit_phase,
  output logic [6:0]  hit_addr,
  output logic [3:0]  hit_tag,
  output logic        hit_epoch,
  output logic [11:0] hit_data,

  // status and events
  output logic        locked,
  output logic        armed,
  output logic        epoch,
  output logic        gap_error,
  output logic        miss_error,
  output logic        cfg_relock,
  output logic        lock_lost,
  output logic        hold_skip
);

  // Count value meaning "no gap candidate yet"
  localparam logic [3:0] CANDIDATE_NONE = 4'd9;

  // Count value that keeps the current cycle from being a candidate. Reset
  // loads it too, because the capture register still holds its reset value
  // in the first cycle after release.
  localparam logic [3:0] CANDIDATE_SKIP = 4'd10;

  logic [3:0]  gap_count;
  logic [3:0]  read_slot;
  logic [3:0]  write_slot;
  logic [10:0] write_frame;
  logic [10:0] read_frame;
  logic [10:0] lock_count;
  logic [10:0] load_count;
  logic        lock_armed;
  logic        load_armed;

  logic        nonzero_phase;
  logic [3:0]  gap_slot;
  logic        at_gap;
  logic        lock_now;
  logic        locked_next;
  logic [3:0]  start_slot;
  logic [3:0]  read_slot_next;
  logic [3:0]  write_slot_next;
  logic [2:0]  hit_lane;
  logic        frame_step;
  logic        hit;
  logic        issue;
  logic        lock_arm_expired;

  // Slot arithmetic mod 9
  function automatic logic [3:0] slot_increment(input logic [3:0] slot);
    slot_increment = (slot == 4'd8) ? 4'd0 : slot + 4'd1;
  endfunction

  function automatic logic [3:0] mod9(input logic [5:0] value);
    logic [5:0] rest;
    rest = value;
    if (rest >= 6'd36) begin
      rest = rest - 6'd36;
    end
    if (rest >= 6'd18) begin
      rest = rest - 6'd18;
    end
    if (rest >= 6'd9) begin
      rest = rest - 6'd9;
    end
    mod9 = rest[3:0];
  endfunction

  assign nonzero_phase = (ref_phase != 3'd0);
  assign gap_slot = nonzero_phase ? {1'b0, ref_phase} - 4'd1 : 4'd8;
  assign at_gap = (read_slot == gap_slot);

  // Start slot of the write side
  // REF_LATENCY mod 9 is the alternating sum of its octal digits, since
  // 8 = -1 mod 9. The offset of 18 keeps the sum positive.
  assign start_slot = mod9(6'd18
                           + {3'd0, ref_phase}
                           + {5'd0, nonzero_phase}
                           + {3'd0, ref_latency[2:0]}
                           + {3'd0, ref_latency[8:6]}
                           - {3'd0, ref_latency[5:3]}
                           - {4'd0, ref_latency[10:9]});

  // Lock detection
  assign lock_now = !locked && (gap_count == 4'd8) && !ref_valid;
  assign gap_error = locked && at_gap && ref_valid;
  assign miss_error = locked && !at_gap && !ref_valid;
  assign cfg_relock = cfg_write && locked;
  assign lock_lost = gap_error || miss_error || cfg_relock;

  always_comb begin
    if (cfg_write) begin
      locked_next = 1'b0;
    end else if (locked) begin
      locked_next = !(gap_error || miss_error);
    end else begin
      locked_next = lock_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= CANDIDATE_SKIP;
    end else if (cfg_write) begin
      gap_count <= CANDIDATE_SKIP;
    end else if (locked || gap_count == CANDIDATE_SKIP) begin
      gap_count <= CANDIDATE_NONE;
    end else if (!ref_valid) begin
      gap_count <= 4'd0;
    end else if (gap_count < 4'd8) begin
      gap_count <= gap_count + 4'd1;
    end else begin
      gap_count <= CANDIDATE_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else begin
      locked <= locked_next;
    end
  end

  // Slot counters
  assign read_slot_next = lock_now ? {1'b0, ref_phase} : slot_increment(read_slot);
  assign write_slot_next = lock_now ? start_slot : slot_increment(write_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 4'd0;
      write_slot <= 4'd0;
    end else begin
      read_slot <= read_slot_next;
      write_slot <= write_slot_next;
    end
  end

  // Write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_frame <= '0;
    end else if (lock_now) begin
      write_frame <= '0;
    end else if (write_slot == 4'd8) begin
      write_frame <= write_frame + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid <= '0;
      hist_phase <= 1'b0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        hist_valid[part] <= locked_next
                            && (write_slot_next != 4'd8)
                            && (write_slot_next[2:1] == 2'(part));
      end
      hist_phase <= write_slot_next[0];
    end
  end

  assign hist_addr = write_frame[6:0];
  assign hist_tag = write_frame[10:7];
  assign hist_epoch = epoch;

  // Read side pairing
  // Lanes at or above a nonzero REF_PHASE arrive one cycle late, so those
  // slots name the instant of the vector before the one of the lower lanes.
  always_comb begin
    if (read_slot >= {1'b0, ref_phase} && read_slot != 4'd8) begin
      hit_lane = read_slot[2:0];
    end else if (read_slot == 4'd8) begin
      hit_lane = 3'd0;
    end else begin
      hit_lane = read_slot[2:0] + 3'd1;
    end
  end

  // The read frame steps when the next hit is lane 0
  assign frame_step = nonzero_phase ? (read_slot == 4'd7) : (read_slot == 4'd8);
  assign lock_arm_expired = locked && !lock_armed && (lock_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_frame <= '0;
    end else if (lock_arm_expired) begin
      read_frame <= {10'd0, frame_step};
    end else if (frame_step) begin
      read_frame <= read_frame + 11'd1;
    end
  end

  // Arming after lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count <= '0;
      lock_armed <= 1'b0;
    end else if (lock_now) begin
      lock_count <= ref_latency;
      lock_armed <= 1'b0;
    end else if (!locked_next) begin
      lock_armed <= 1'b0;
    end else if (lock_arm_expired) begin
      lock_armed <= 1'b1;
    end else if (!lock_armed) begin
      lock_count <= lock_count - 11'd1;
    end
  end

  // Arming after a profile load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
      load_armed <= 1'b1;
    end else if (load_end) begin
      load_count <= ref_latency;
      load_armed <= 1'b0;
    end else if (!load_armed && load_count == '0) begin
      load_armed <= 1'b1;
    end else if (!load_armed) begin
      load_count <= load_count - 11'd1;
    end
  end

  assign armed = lock_armed && load_armed;

  // Epoch flips at the end of every load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (load_end) begin
      epoch <= !epoch;
    end
  end

  // Hit issue
  assign hit = locked && ref_valid && !at_gap;
  assign issue = hit && armed && !hold;
  assign hold_skip = hit && armed && hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        hit_valid[part] <= issue && (hit_lane[2:1] == 2'(part));
      end
    end
  end

  always_ff @(posedge clk) begin
    hit_phase <= hit_lane[0];
    hit_addr <= read_frame[6:0];
    hit_tag <= read_frame[10:7];
    hit_epoch <= epoch;
    hit_data <= ref_data;
  end

endmodule
