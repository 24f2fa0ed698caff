// Havel-TIEQ reference model: predicts the ports cycle by cycle from the port stimulus
package tieq_model_pkg;

  import tieq_pkg::TAPS;

  localparam int LO          = (TAPS - 1) / 2;
  localparam int RING        = 32;
  localparam int YRING       = 2048;
  localparam int IDENT       = 32'h0040_0000;
  localparam int ACC_MAX     = (1 << 23) - 1;
  localparam int ACC_MIN     = -(1 << 23);
  localparam int CTRL_RESET  = 32'h0000_0A80;
  localparam int RL_RESET    = 64;

  // Address decode
  typedef enum int {KIND_ERROR, KIND_ID, KIND_SMP} kind_t;

  // One AHB transfer as the model sees it
  class tieq_txn;
    logic [13:0] addr;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    longint      t_cycle;
    longint      finish_cycle;
    bit          taken;
    bit          dropped;
    bit          done;
    longint      done_cycle;
    logic [31:0] rdata;
    bit          rdata_known;
    logic [31:0] alt[$];
    int          id;

    function bit accepts(logic [31:0] value);
      if (!rdata_known) return 1;
      if (value === rdata) return 1;
      foreach (alt[i]) if (value === alt[i]) return 1;
      return 0;
    endfunction
  endclass

  // Sequencer operations
  typedef enum int {OP_NONE, OP_LOAD, OP_STORE, OP_COEF} op_t;

  class tieq_model;

    // cycle counter: step() moves the model from cycle 'cycle' to cycle+1
    longint cycle;

    // reset synchronizer and reset state of each level
    bit     rst_stage1, rst_int, rst_int_prev;
    bit     top_rst, top_rst_prev, top_rst_prev2, part_rst;
    bit     seen_reset;
    longint last_top_rst;

    // lanes, corrected samples and outputs
    int     xv[RING][8];
    int     yv[YRING][8];
    logic [95:0] out_data;
    bit     out_valid;
    bit     out_known;

    // accumulators
    int     acc[8][TAPS];

    // scheduled accumulator writes, by edge
    bit     upd_valid[RING];
    int     upd_phase[RING];
    int     upd_step[RING][TAPS];
    bit     load_valid[RING];
    int     load_phase[RING];
    int     load_word[RING][TAPS];

    // history, per partition and entry
    int     hist_win[4][256][TAPS];
    int     hist_wtag[4][256];
    bit     hist_wepoch[4][256];
    bit     hist_wvalid[4][256];
    int     hist_y[4][256];
    int     hist_ytag[4][256];
    bit     hist_yepoch[4][256];
    bit     hist_yvalid[4][256];

    // scheduled history writes, by edge
    bit     hw_win_valid[RING];
    int     hw_win_entry[RING];
    int     hw_win_q[RING];
    int     hw_win_tag[RING];
    bit     hw_win_epoch[RING];
    longint hw_win_vector[RING];
    bit     hw_y_valid[RING];
    int     hw_y_entry[RING];
    int     hw_y_q[RING];
    int     hw_y_tag[RING];
    bit     hw_y_epoch[RING];
    longint hw_y_vector[RING];

    // hits in flight, by capture cycle
    bit     hit_valid[RING];
    int     hit_lane[RING];
    longint hit_vector[RING];
    int     hit_ref[RING];
    int     hit_tag[RING];
    bit     hit_epoch[RING];
    int     hit_entry[RING];
    bit     hit_adapt[RING];
    int     hit_mu[RING];

    // errors on their way to the monitor, by arrival cycle
    bit     mon_valid[RING];
    int     mon_phase[RING];
    int     mon_error[RING];

    // mismatch skips on their way to the counter
    bit     mis_valid[RING];

    // control registers
    bit     adapt_en, hold_bit;
    int     mu_shift, mse_wlog2;
    int     ref_latency, ref_phase;
    int     prof_cmd;

    // status
    bit     locked, armed, epoch;
    bit     gap_err, miss_err, cfg_relock;
    int     lock_loss, hold_skips, mismatch_skips;

    // lock detector and frame counters
    bit     cand_valid;
    int     highs;
    bit     lock_next, drop_next, drop_gap, hold_skip_next, restart_detector;
    longint lock_start;
    longint load_x;
    int     rslot, wslot, frame;
    int     wslot0;

    // sequencer
    op_t    seq_op;
    longint seq_t, seq_end;
    int     seq_bin, seq_phase, seq_tap;
    tieq_txn seq_txn;
    longint store_when[8];
    int     store_word[8][TAPS];
    bit     store_pending[8];
    bit     store_written[8];
    logic [31:0] store_old[8][6];

    // accesses waiting for their cycle T, and one waiting for the sequencer
    tieq_txn pending[$];
    tieq_txn queued;

    // first cycle in which the control can take another access
    longint  ctrl_free;

    // profile bank, slice by slice, with what is known of it
    logic [31:0] bank[256][6];
    bit          bank_known[256][6];
    logic [31:0] bank_alt[256][6];
    bit          bank_alt_valid[256][6];

    // error monitor
    longint mse_sum[8];
    int     mse_count[8];
    int     mse[8];
    int     mse_prev[8];
    longint mse_latch[8];
    bit     sum_known[8];
    bit     mse_known[8];
    longint last_error[8];
    longint last_ctrl_write;

    // state of the last cycles, for reads of counters and flags
    int     snap_status[4];
    int     snap_lock_loss[4];
    int     snap_hold_skips[4];
    int     snap_mismatch[4];

    // what the model saw, for the testbench's summary
    int     hits_issued, updates, loads_done, stores_done;

    function new();
      cycle = 0;
      rst_stage1 = 1;
      rst_int = 1;
      rst_int_prev = 1;
      top_rst = 0;
      top_rst_prev = 0;
      top_rst_prev2 = 0;
      part_rst = 0;
      seen_reset = 0;
      last_top_rst = 0;
      out_data = '0;
      out_valid = 0;
      out_known = 0;
      foreach (xv[i, j]) xv[i][j] = 0;
      foreach (yv[i, j]) yv[i][j] = 0;
      foreach (bank[a, m]) begin
        bank[a][m] = '0;
        bank_known[a][m] = 0;
        bank_alt_valid[a][m] = 0;
      end
      foreach (hist_wvalid[q, e]) begin
        hist_wvalid[q][e] = 0;
        hist_yvalid[q][e] = 0;
      end
      queued = null;
      seq_txn = null;
      hits_issued = 0;
      updates = 0;
      loads_done = 0;
      stores_done = 0;
      reset_top();
      reset_part();
    endfunction

    // Helpers

    static function int sext(longint value, int bits);
      longint m;
      m = longint'(1) << bits;
      value = value & (m - 1);
      if (value >= (m >> 1)) value = value - m;
      return int'(value);
    endfunction

    static function longint clip(longint value, longint low, longint high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    static function kind_t decode(logic [13:0] addr, bit write, logic [2:0] size);
      int a;
      a = int'(addr);
      if (size != 3'b010 || addr[1:0] != 2'b00) return KIND_ERROR;
      if (a == 0) return write ? KIND_ERROR : KIND_ID;
      if (a >= 'h04 && a <= 'h1C) return KIND_SMP;
      if (a >= 'h40 && a <= 'h5C) return write ? KIND_ERROR : KIND_SMP;
      if (a >= 'h1000 && a <= 'h10FF) begin
        if (write || int'(addr[4:2]) >= TAPS) return KIND_ERROR;
        return KIND_SMP;
      end
      if (a >= 'h2000 && a <= 'h3FFF) begin
        if (int'(addr[4:2]) >= 6) return KIND_ERROR;
        return KIND_SMP;
      end
      return KIND_ERROR;
    endfunction

    static function logic [31:0] id_value();
      return 32'h5445_0100 | TAPS;
    endfunction

    function int tap(int phase, int k);
      return acc[phase][k] >>> 12;
    endfunction

    function bit hold_now();
      return hold_bit || seq_op != OP_NONE;
    endfunction

    function int status_value();
      return (cfg_relock << 10) | (miss_err << 9) | (gap_err << 8) | (epoch << 4) |
             (hold_now() << 3) | ((seq_op != OP_NONE) << 2) | (armed << 1) | locked;
    endfunction

    function logic [31:0] ctrl_value();
      return {20'd0, mse_wlog2[3:0], mu_shift[3:0], 2'b00, hold_bit, adapt_en};
    endfunction

    // Resets

    function void reset_top();
      // a word whose readout had begun may or may not have been written
      for (int p = 0; p < 8; p++) begin
        if (seq_op == OP_STORE && cycle >= seq_t + 8 + TAPS * p && cycle <= store_when[p] + 24) mark_store_alt(p);
        store_pending[p] = 0;
        store_written[p] = 0;
      end
      adapt_en = CTRL_RESET[0];
      hold_bit = CTRL_RESET[1];
      mu_shift = (CTRL_RESET >> 4) & 15;
      mse_wlog2 = (CTRL_RESET >> 8) & 15;
      ref_latency = RL_RESET;
      ref_phase = 0;
      prof_cmd = 0;
      locked = 0;
      armed = 0;
      epoch = 0;
      gap_err = 0;
      miss_err = 0;
      cfg_relock = 0;
      lock_loss = 0;
      hold_skips = 0;
      mismatch_skips = 0;
      cand_valid = 0;
      highs = 0;
      lock_next = 0;
      drop_next = 0;
      drop_gap = 0;
      hold_skip_next = 0;
      lock_start = 0;
      load_x = -1000000;
      rslot = 0;
      wslot = 0;
      frame = 0;
      seq_op = OP_NONE;
      seq_end = -1;
      ctrl_free = 0;
      if (seq_txn != null) begin
        seq_txn.dropped = 1;
        seq_txn.done = 1;
        seq_txn = null;
      end
      if (queued != null) begin
        queued.dropped = 1;
        queued.done = 1;
        queued = null;
      end
      for (int p = 0; p < 8; p++) begin
        mse_sum[p] = 0;
        mse_count[p] = 0;
        mse[p] = 0;
        mse_prev[p] = 0;
        mse_latch[p] = -100;
        sum_known[p] = 1;
        mse_known[p] = 1;
        last_error[p] = -100;
      end
      last_ctrl_write = -100;
      for (int i = 0; i < RING; i++) begin
        hit_valid[i] = 0;
        mon_valid[i] = 0;
        mis_valid[i] = 0;
      end
    endfunction

    function void reset_part();
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < TAPS; k++)
          acc[p][k] = (k == LO) ? IDENT : 0;
      for (int i = 0; i < RING; i++) begin
        upd_valid[i] = 0;
        load_valid[i] = 0;
        hw_win_valid[i] = 0;
        hw_y_valid[i] = 0;
        hit_valid[i] = 0;
        mon_valid[i] = 0;
        mis_valid[i] = 0;
      end
    endfunction

    function void mark_store_alt(int p);
      int a;
      a = seq_bin * 8 + p;
      for (int m = 0; m < 6; m++) begin
        bank_alt[a][m] = store_written[p] ? store_old[p][m] : slice_of(store_word[p], m);
        bank_alt_valid[a][m] = 1;
      end
    endfunction

    static function logic [31:0] slice_of(int word[TAPS], int m);
      logic [191:0] bits;
      bits = '0;
      for (int k = 0; k < TAPS; k++) bits[24*k +: 24] = word[k][23:0];
      return bits[32*m +: 32];
    endfunction

    // Register reads in cycle T-1

    function void read_register(tieq_txn t);
      int a, s1, s2, s3;
      a = int'(t.addr);
      t.rdata_known = 1;
      t.alt.delete();
      s1 = (cycle + 3) % 4;
      s2 = (cycle + 2) % 4;
      s3 = (cycle + 1) % 4;
      case (a)
        'h04: t.rdata = ctrl_value();
        'h08: t.rdata = {13'd0, ref_phase[2:0], 5'd0, ref_latency[10:0]};
        'h0C: begin
          t.rdata = status_value();
          t.alt.push_back((status_value() & 'h1F) | (snap_status[s1] & 'h700));
          t.alt.push_back((status_value() & 'h1F) | (snap_status[s2] & 'h700));
        end
        'h10: begin
          t.rdata = lock_loss;
          t.alt.push_back(snap_lock_loss[s1]);
          t.alt.push_back(snap_lock_loss[s2]);
        end
        'h14: begin
          t.rdata = hold_skips;
          t.alt.push_back(snap_hold_skips[s1]);
          t.alt.push_back(snap_hold_skips[s2]);
        end
        'h18: begin
          t.rdata = mismatch_skips;
          t.alt.push_back(snap_mismatch[s1]);
          t.alt.push_back(snap_mismatch[s2]);
        end
        'h1C: t.rdata = prof_cmd;
        default: begin
          int p;
          p = (a - 'h40) >> 2;
          t.rdata = mse[p] & 'hFF_FFFF;
          t.rdata_known = mse_known[p];
          // a window that closed in the last few cycles may not show yet
          if (cycle - mse_latch[p] <= 6) t.alt.push_back(mse_prev[p] & 'hFF_FFFF);
        end
      endcase
      t.done = 1;
      t.done_cycle = cycle + 1;
    endfunction

    // Testbench calls

    // An access whose request rose in time for cycle T = S1 + 2
    function void access(tieq_txn t, longint t_cycle);
      t.t_cycle = t_cycle;
      t.taken = 0;
      t.dropped = 0;
      t.done = 0;
      pending.push_back(t);
    endfunction

    // The request fell before an access that waits for the sequencer was taken
    function void request_fall();
      if (queued != null && !queued.taken) begin
        queued.dropped = 1;
        queued.done = 1;
        queued = null;
      end
    endfunction

    // The slave ended a transfer with ERROR before the model took it
    function void cancel(tieq_txn t);
      if (t.taken) return;
      t.dropped = 1;
      t.done = 1;
      if (queued == t) queued = null;
    endfunction

    // An access applied now, for transfers whose cycle T the testbench can't place
    function void apply_now(tieq_txn t);
      t.taken = 1;
      t.t_cycle = cycle;
      if (!t.write) begin
        int a;
        a = int'(t.addr);
        if (a >= 'h2000) begin
          read_bank(t);
        end else if (a >= 'h1000) begin
          t.rdata = acc[a[7:5]][a[4:2]];
          t.rdata_known = (seq_op == OP_NONE) && !hold_bit;
          t.done = 1;
        end else begin
          read_register(t);
          // registers that move on their own can't be checked at an unknown cycle
          if (a >= 'h0C && a != 'h1C) begin
            t.rdata_known = 0;
            t.alt.delete();
          end
        end
      end else begin
        write_register(t);
      end
      t.done = 1;
    endfunction

    // Filter

    function int sample(longint s);
      longint n;
      int l;
      n = s >>> 3;
      l = int'(s & 7);
      return xv[int'(n % RING)][l];
    endfunction

    function int filter(longint n, int p);
      longint sum;
      longint s;
      sum = 0;
      s = 8 * n + p;
      for (int k = 0; k < TAPS; k++) sum += longint'(sample(s - LO + k)) * longint'(tap(p, k));
      return int'(clip((sum + 128) >>> 8, -2048, 2047));
    endfunction

    function int y_of(longint n, int p);
      return yv[int'(n % YRING)][p];
    endfunction

    // LMS step

    static function int lms_step(int e, int x, int mu);
      longint product, magnitude, half;
      product = longint'(e) * longint'(x);
      magnitude = product < 0 ? -product : product;
      half = (mu == 0) ? 0 : (longint'(1) << (mu - 1));
      magnitude = (magnitude + half) >> mu;
      return int'(product < 0 ? -magnitude : magnitude);
    endfunction

    // Bank access

    function void read_bank(tieq_txn t);
      int a, m;
      a = int'(t.addr[12:5]);
      m = int'(t.addr[4:2]);
      t.rdata = bank[a][m];
      t.rdata_known = bank_known[a][m];
      t.alt.delete();
      if (bank_alt_valid[a][m]) t.alt.push_back(bank_alt[a][m]);
      t.done = 1;
      t.done_cycle = cycle;
    endfunction

    function void write_bank(int a, int m, logic [31:0] value);
      bank[a][m] = value;
      bank_known[a][m] = 1;
      bank_alt_valid[a][m] = 0;
    endfunction

    // Register writes in cycle T

    function void write_register(tieq_txn t);
      int a;
      logic [31:0] d;
      a = int'(t.addr);
      d = t.wdata;
      case (a)
        'h04: begin
          adapt_en = d[0];
          hold_bit = d[1];
          mu_shift = d[7:4];
          mse_wlog2 = d[11:8];
          last_ctrl_write = cycle;
          for (int p = 0; p < 8; p++) begin
            sum_known[p] = (cycle - last_error[p]) > 5;
            mse_sum[p] = 0;
            mse_count[p] = 0;
          end
        end
        'h08: begin
          ref_latency = int'(clip(d[10:0], 8, 1150));
          ref_phase = d[18:16];
          if (locked) begin
            locked = 0;
            armed = 0;
            cfg_relock = 1;
            if (lock_loss < 'hFFFF) lock_loss++;
            cand_valid = 0;
            highs = 0;
            lock_next = 0;
            drop_next = 0;
            restart_detector = 1;
          end
        end
        'h0C: begin
          if (d[8]) gap_err = 0;
          if (d[9]) miss_err = 0;
          if (d[10]) cfg_relock = 0;
        end
        'h10: lock_loss = 0;
        'h14: hold_skips = 0;
        'h18: mismatch_skips = 0;
        'h1C: begin
          prof_cmd = d & 'h31F;
          if (d[8] != d[9]) start_op(d[8] ? OP_LOAD : OP_STORE, d[4:0], 0, 0, null);
        end
        default: begin
          if (a >= 'h2000) write_bank(int'(t.addr[12:5]), int'(t.addr[4:2]), d);
        end
      endcase
      t.done = 1;
      t.done_cycle = cycle;
    endfunction

    // Control

    // An access taken in cycle T has its result in cycle F = T + delay: T-1
    // for a register access or a write, T+2 for a bank read and T+11 for a
    // coefficient read. Its acknowledge rises at edge F+1, and the control
    // takes its next access in cycle F+2 at the earliest.
    function void mark_taken(tieq_txn t, int delay);
      t.taken = 1;
      t.t_cycle = cycle;
      t.finish_cycle = cycle + delay;
      ctrl_free = cycle + delay + 2;
    endfunction

    // Whether the acknowledge of an access cut short by hresetn stays low,
    // asked in the first cycle in which the sample side sees the request low
    function bit ack_stays_low(tieq_txn t);
      if (t == null) return 1;
      if (!t.taken) return t.dropped;
      return t.finish_cycle >= cycle;
    endfunction

    // Sequencer

    function bit uses_sequencer(tieq_txn t);
      int a;
      a = int'(t.addr);
      return a >= 'h1000 || (t.write && a == 'h1C);
    endfunction

    function void start_op(op_t op, int bin, int phase, int k, tieq_txn t);
      seq_op = op;
      seq_t = cycle;
      seq_bin = bin;
      seq_phase = phase;
      seq_tap = k;
      seq_txn = t;
      case (op)
        OP_LOAD: begin
          seq_end = cycle + 19;
          for (int p = 0; p < 8; p++) begin
            int slot;
            logic [191:0] bits;
            slot = int'((cycle + 12 + p) % RING);
            for (int m = 0; m < 6; m++) begin
              if (!bank_known[bin * 8 + p][m] || bank_alt_valid[bin * 8 + p][m])
                $error("MODEL: load of bin %0d reads a bank word the testbench never wrote", bin);
              bits[32*m +: 32] = bank[bin * 8 + p][m];
            end
            load_valid[slot] = 1;
            load_phase[slot] = p;
            for (int j = 0; j < TAPS; j++) load_word[slot][j] = sext(bits[24*j +: 24], 24);
          end
        end
        OP_STORE: begin
          seq_end = cycle + 15 + 8 * TAPS;
          for (int p = 0; p < 8; p++) begin
            store_pending[p] = 1;
            store_written[p] = 0;
            store_when[p] = cycle + 8 + TAPS * (p + 1) + 2;
            for (int m = 0; m < 6; m++) store_old[p][m] = bank[bin * 8 + p][m];
            for (int k = 0; k < TAPS; k++) store_word[p][k] = acc[p][k];
          end
        end
        OP_COEF: seq_end = cycle + 15;
        default: ;
      endcase
    endfunction

    function void take_sequencer_access(tieq_txn t);
      int a;
      a = int'(t.addr);
      if (a >= 'h2000 && !t.write) mark_taken(t, 2);
      else if (a >= 'h1000 && a < 'h2000) mark_taken(t, 11);
      else mark_taken(t, -1);
      if (a >= 'h2000) begin
        if (t.write) begin
          write_bank(int'(t.addr[12:5]), int'(t.addr[4:2]), t.wdata);
          t.done = 1;
          t.done_cycle = cycle;
        end else begin
          read_bank(t);
        end
      end else if (a >= 'h1000) begin
        start_op(OP_COEF, 0, int'(t.addr[7:5]), int'(t.addr[4:2]), t);
      end else begin
        write_register(t);
      end
    endfunction

    function void sequencer_cycle();
      if (seq_op == OP_COEF && cycle == seq_t + 8 && seq_txn != null) begin
        seq_txn.rdata = acc[seq_phase][seq_tap];
        seq_txn.rdata_known = 1;
        seq_txn.alt.delete();
        seq_txn.done = 1;
        seq_txn.done_cycle = cycle;
        seq_txn = null;
      end
      if (seq_op == OP_STORE) begin
        for (int p = 0; p < 8; p++) begin
          if (cycle == seq_t + 8 + TAPS * p)
            for (int k = 0; k < TAPS; k++) store_word[p][k] = acc[p][k];
          if (store_pending[p] && cycle == store_when[p]) begin
            for (int m = 0; m < 6; m++) write_bank(seq_bin * 8 + p, m, slice_of(store_word[p], m));
            store_pending[p] = 0;
            store_written[p] = 1;
          end
        end
      end
      if (seq_op == OP_LOAD && cycle == seq_t + 20) begin
        epoch = !epoch;
        load_x = cycle;
        armed = 0;
        loads_done++;
      end
      if (seq_op != OP_NONE && cycle > seq_end) begin
        if (seq_op == OP_STORE) stores_done++;
        seq_op = OP_NONE;
      end
    endfunction

    // One clk_smp edge, with the inputs sampled at that edge

    function void step(bit rst_pin, logic [79:0] lanes, bit rv, logic [11:0] rd, bit test_mode);
      int slot;
      bit taken_ok;
      tieq_txn due[$];

      cycle++;
      slot = int'(cycle % RING);

      // reset synchronizer, top and partition reset
      rst_int_prev = rst_int;
      rst_int = rst_stage1;
      rst_stage1 = rst_pin;
      top_rst_prev2 = top_rst_prev;
      top_rst_prev = top_rst;
      if (test_mode) begin
        // the pin clears the top and the partitions directly
        top_rst = !rst_pin;
        part_rst = top_rst;
      end else begin
        top_rst = !rst_int || !rst_int_prev;
        part_rst = top_rst_prev;
      end
      if (top_rst) begin
        seen_reset = 1;
        last_top_rst = cycle;
      end

      // accesses of cycle T: reads see cycle T-1, before anything moves
      taken_ok = !top_rst && !top_rst_prev && !top_rst_prev2;
      for (int i = 0; i < pending.size(); ) begin
        if (pending[i].t_cycle < ctrl_free) pending[i].t_cycle = ctrl_free;
        if (pending[i].dropped) begin
          pending.delete(i);
        end else if (pending[i].t_cycle <= cycle) begin
          due.push_back(pending[i]);
          pending.delete(i);
        end else begin
          i++;
        end
      end
      foreach (due[i]) begin
        if (!taken_ok) begin
          due[i].dropped = 1;
          due[i].done = 1;
        end else if (!due[i].write && !uses_sequencer(due[i])) begin
          mark_taken(due[i], -1);
          read_register(due[i]);
        end
      end

      // top reset
      if (top_rst) reset_top();

      // partition reset, or the accumulator writes of this edge
      if (part_rst) begin
        reset_part();
      end else begin
        if (upd_valid[slot]) begin
          for (int k = 0; k < TAPS; k++)
            acc[upd_phase[slot]][k] = int'(clip(longint'(acc[upd_phase[slot]][k]) + upd_step[slot][k],
                                                ACC_MIN, ACC_MAX));
          upd_valid[slot] = 0;
          updates++;
        end
        if (load_valid[slot]) begin
          for (int k = 0; k < TAPS; k++) acc[load_phase[slot]][k] = load_word[slot][k];
          load_valid[slot] = 0;
        end
        history_writes(slot);
      end

      if (!top_rst) begin
        // lock events of the previous cycle
        restart_detector = 0;
        if (drop_next) begin
          locked = 0;
          armed = 0;
          if (drop_gap) gap_err = 1;
          else miss_err = 1;
          if (lock_loss < 'hFFFF) lock_loss++;
          drop_next = 0;
        end
        if (lock_next) begin
          locked = 1;
          lock_start = cycle;
          rslot = 0;
          wslot0 = (ref_phase + ref_latency + (ref_phase != 0)) % 9;
          wslot = wslot0;
          frame = 0;
          lock_next = 0;
        end
        if (hold_skip_next) begin
          if (hold_skips < 'hFFFF) hold_skips++;
          hold_skip_next = 0;
        end
        if (mis_valid[slot]) begin
          if (mismatch_skips < 'hFFFF) mismatch_skips++;
          mis_valid[slot] = 0;
        end

        // sequencer, then an access that waited for it, then the accesses of cycle T
        sequencer_cycle();
        if (seq_op == OP_NONE && queued != null) begin
          tieq_txn waiting;
          waiting = queued;
          queued = null;
          take_sequencer_access(waiting);
        end
        foreach (due[i]) begin
          if (due[i].dropped || due[i].taken) continue;
          if (!due[i].write && !uses_sequencer(due[i])) continue;
          if (uses_sequencer(due[i])) begin
            if (seq_op != OP_NONE || queued != null) begin
              if (queued != null) $error("MODEL: two accesses wait for the sequencer");
              queued = due[i];
            end else begin
              take_sequencer_access(due[i]);
            end
          end else begin
            mark_taken(due[i], -1);
            write_register(due[i]);
          end
        end

        // arming
        armed = locked && (cycle >= ((lock_start > load_x ? lock_start : load_x) + ref_latency + 1));

        // reference events of this cycle
        reference_cycle(rv, rd);
      end

      // lanes
      for (int l = 0; l < 8; l++) xv[slot][l] = top_rst ? 0 : sext(lanes[10*l +: 10], 10);

      // filter of vector cycle-3, with the taps of this cycle
      for (int p = 0; p < 8; p++) yv[int'((cycle - 3) % YRING)][p] = filter(cycle - 3, p);

      // hits in flight
      if (!top_rst && !part_rst) hits_in_flight();

      // output register
      for (int p = 0; p < 8; p++) out_data[12*p +: 12] = yv[int'((cycle - 8) % YRING)][p][11:0];
      out_known = seen_reset;
      out_valid = seen_reset && (cycle - last_top_rst >= 9);

      // snapshots
      snap_status[cycle % 4] = status_value();
      snap_lock_loss[cycle % 4] = lock_loss;
      snap_hold_skips[cycle % 4] = hold_skips;
      snap_mismatch[cycle % 4] = mismatch_skips;
    endfunction

    function void history_writes(int slot);
      if (hw_win_valid[slot]) begin
        int q, e;
        longint s;
        q = hw_win_q[slot];
        e = hw_win_entry[slot];
        s = 8 * hw_win_vector[slot] + 2 * q + (e & 1);
        for (int k = 0; k < TAPS; k++) hist_win[q][e][k] = sample(s - LO + k);
        hist_wtag[q][e] = hw_win_tag[slot];
        hist_wepoch[q][e] = hw_win_epoch[slot];
        hist_wvalid[q][e] = 1;
        hw_win_valid[slot] = 0;
      end
      if (hw_y_valid[slot]) begin
        int q, e;
        q = hw_y_q[slot];
        e = hw_y_entry[slot];
        hist_y[q][e] = y_of(hw_y_vector[slot], 2 * q + (e & 1));
        hist_ytag[q][e] = hw_y_tag[slot];
        hist_yepoch[q][e] = hw_y_epoch[slot];
        hist_yvalid[q][e] = 1;
        hw_y_valid[slot] = 0;
      end
    endfunction

    function void reference_cycle(bit rv, logic [11:0] rd);
      // write side: the vector of this cycle
      if (locked && wslot < 8) begin
        int s5, s9, entry;
        s5 = int'((cycle + 5) % RING);
        s9 = int'((cycle + 9) % RING);
        entry = ((frame & 127) << 1) | (wslot & 1);
        hw_win_valid[s5] = 1;
        hw_win_entry[s5] = entry;
        hw_win_q[s5] = wslot >> 1;
        hw_win_tag[s5] = frame >> 7;
        hw_win_epoch[s5] = epoch;
        hw_win_vector[s5] = cycle;
        hw_y_valid[s9] = 1;
        hw_y_entry[s9] = entry;
        hw_y_q[s9] = wslot >> 1;
        hw_y_tag[s9] = frame >> 7;
        hw_y_epoch[s9] = epoch;
        hw_y_vector[s9] = cycle;
      end

      if (locked) begin
        if (rslot == 8) begin
          if (rv) begin
            drop_next = 1;
            drop_gap = 1;
          end
        end else if (!rv) begin
          drop_next = 1;
          drop_gap = 0;
        end else if (armed) begin
          if (hold_now()) hold_skip_next = 1;
          else issue_hit(rd);
        end
        rslot = (rslot + 1) % 9;
        if (wslot == 8) frame = (frame + 1) % 2048;
        wslot = (wslot + 1) % 9;
        if (drop_next) begin
          cand_valid = 0;
          highs = 0;
        end
      end else if (restart_detector) begin
        cand_valid = 0;
        highs = 0;
      end else if (!rv) begin
        if (cand_valid && highs == 8) lock_next = 1;
        cand_valid = 1;
        highs = 0;
      end else begin
        if (highs < 9) highs++;
      end
    endfunction

    function void issue_hit(logic [11:0] rd);
      int lane, slot, f;
      longint n, offset;
      lane = (ref_phase + rslot) % 8;
      n = cycle - ref_latency - ((ref_phase != 0 && lane >= ref_phase) ? 1 : 0);
      offset = wslot0 + (n - lock_start);
      if (n < lock_start) $error("MODEL: hit at cycle %0d pairs with vector %0d from before lock", cycle, n);
      if (offset % 9 != lane) $error("MODEL: hit at cycle %0d on lane %0d pairs with slot %0d", cycle, lane, offset % 9);
      f = int'((offset / 9) % 2048);
      slot = int'(cycle % RING);
      hit_valid[slot] = 1;
      hit_lane[slot] = lane;
      hit_vector[slot] = n;
      hit_ref[slot] = sext(rd, 12);
      hit_tag[slot] = f >> 7;
      hit_epoch[slot] = epoch;
      hit_entry[slot] = ((f & 127) << 1) | (lane & 1);
      hits_issued++;
    endfunction

    function void hits_in_flight();
      int s1, s3, s7;
      s1 = int'((cycle - 1) % RING);
      s3 = int'((cycle - 3) % RING);
      s7 = int'(cycle % RING);

      // settings of the cycle after capture
      if (hit_valid[s1]) begin
        hit_adapt[s1] = adapt_en;
        hit_mu[s1] = mu_shift;
      end

      // history read, error and step
      if (hit_valid[s3]) begin
        int q, e, l, err;
        bit match;
        l = hit_lane[s3];
        q = l >> 1;
        e = hit_entry[s3];
        if (!hist_wvalid[q][e] || !hist_yvalid[q][e])
          $error("MODEL: hit at cycle %0d reads an entry that was never written", cycle - 3);
        match = hist_wtag[q][e] == hit_tag[s3] && hist_ytag[q][e] == hit_tag[s3] &&
                hist_wepoch[q][e] == hit_epoch[s3] && hist_yepoch[q][e] == hit_epoch[s3];
        if (!match) begin
          mis_valid[int'((cycle + 4) % RING)] = 1;
        end else begin
          int us;
          err = hit_ref[s3] - hist_y[q][e];
          mon_valid[int'((cycle + 4) % RING)] = 1;
          mon_phase[int'((cycle + 4) % RING)] = l;
          mon_error[int'((cycle + 4) % RING)] = err;
          if (hit_adapt[s3]) begin
            us = int'((cycle + 5) % RING);
            upd_valid[us] = 1;
            upd_phase[us] = l;
            for (int k = 0; k < TAPS; k++) upd_step[us][k] = lms_step(err, hist_win[q][e][k], hit_mu[s3]);
          end
        end
        hit_valid[s3] = 0;
      end

      // error monitor
      if (mon_valid[s7]) begin
        int p;
        p = mon_phase[s7];
        if (cycle - last_ctrl_write <= 5) sum_known[p] = 0;
        if (!sum_known[p]) mse_known[p] = 0;
        last_error[p] = cycle;
        mse_sum[p] += longint'(mon_error[s7]) * longint'(mon_error[s7]);
        mse_count[p]++;
        if (mse_count[p] >= (1 << mse_wlog2)) begin
          mse_prev[p] = mse[p];
          mse[p] = int'((mse_sum[p] >> mse_wlog2) & 'hFF_FFFF);
          mse_latch[p] = cycle;
          mse_known[p] = sum_known[p];
          mse_sum[p] = 0;
          mse_count[p] = 0;
        end
        mon_valid[s7] = 0;
      end
    endfunction

  endclass

endpackage
