// Havel-TIEQ top-level testbench, checked cycle by cycle against the reference model
`timescale 1ns/1ps

module tieq_tb;

  import tieq_pkg::TAPS;
  import tieq_model_pkg::*;

  // Bench-side view of one AHB transfer
  class tb_xfer;
    tieq_txn     txn;
    kind_t       kind;
    bit          sel;
    logic [1:0]  trans;
    int          foreign_waits;
    bit          pipelined;
    bit          no_gap;
    bit          force_untimed;
    bit          accepted;
    bit          complete;
    bit          aborted;
    bit          timed;
    bit          reset_seen;
    bit          resp;
    logic [31:0] rdata;
    int          waits;
    longint      a_edge;
    real         a_time;
    longint      a_smp;
    longint      end_smp;

    function new(logic [13:0] addr, bit write, logic [31:0] wdata, logic [2:0] size);
      txn = new();
      txn.addr = addr;
      txn.write = write;
      txn.wdata = wdata;
      txn.size = size;
      txn.rdata_known = 0;
      kind = tieq_model::decode(addr, write, size);
      sel = 1;
      trans = 2'b10;
      foreign_waits = 0;
      pipelined = 0;
      no_gap = 0;
      force_untimed = 0;
      accepted = 0;
      complete = 0;
      aborted = 0;
      timed = 0;
      reset_seen = 0;
      resp = 0;
      rdata = '0;
      waits = 0;
    endfunction
  endclass

  // Ports
  logic         clk_smp;
  logic         rst_smp_n;
  logic [79:0]  lane_data;
  logic [11:0]  ref_data;
  logic         ref_valid;
  wire  [95:0]  out_data;
  wire          out_valid;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [13:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         foreign_wait;

  assign hready = hreadyout & ~foreign_wait;

  tieq_top dut (
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .lane_data (lane_data),
    .ref_data  (ref_data),
    .ref_valid (ref_valid),
    .out_data  (out_data),
    .out_valid (out_valid),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  real    period;
  string  test_name;
  string  power_on;
  bit     bus_in_reset;
  int     seed;
  int     errors;
  int     group_errors;
  int     group_checks;
  string  group_name;
  tieq_model m;

  // Clocks: hclk is twice the sample period, its edges 1.7 ns after clk_smp's
  localparam real HCLK_OFFSET = 1.7;

  initial begin
    period = 6.666;
    if (!$value$plusargs("period_ns=%f", period)) period = 6.666;
    clk_smp = 0;
    hclk = 0;
    fork
      forever #(period / 2.0) clk_smp = ~clk_smp;
      begin
        #(HCLK_OFFSET);
        forever #(period) hclk = ~hclk;
      end
    join_none
  end

  // Pseudo-random numbers of our own, so a seed gives the same run on every simulator
  int unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // Reporting

  task automatic fail(string text);
    errors++;
    group_errors++;
    if (errors <= 40) $display("MISMATCH %0t ns cycle %0d: %s", $realtime, m.cycle, text);
  endtask

  task automatic check(bit ok, string text);
    group_checks++;
    if (!ok) fail(text);
  endtask

  task automatic group(string name);
    if (group_name != "")
      $display("CHECK %-28s %0d checks, %0d errors", group_name, group_checks, group_errors);
    group_name = name;
    group_checks = 0;
    group_errors = 0;
  endtask

  // Stimulus of the sample domain

  localparam int LM_TONES  = 0;
  localparam int LM_DC     = 1;
  localparam int LM_RANDOM = 2;
  localparam int LM_QUIET  = 3;
  localparam int LM_FULL   = 4;

  localparam int RM_OFF    = 0;
  localparam int RM_IDEAL  = 1;
  localparam int RM_ZERO   = 2;
  localparam int RM_OFFSET = 3;
  localparam int RM_PM1    = 4;
  localparam int RM_RANDOM = 5;

  localparam int SCHED = 4096;

  int     lane_mode;
  int     dc_value;
  int     ref_mode;
  int     ref_offset;
  int     true_latency;
  int     true_phase;
  int     frame_offset;
  longint special_vector;
  int     special_lane;
  int     special_delta;
  longint special_cycle;
  longint drop_cycle;
  longint gain_cycle;
  real    tone_freq[3];
  real    tone_amp[3];
  real    tone_phase[3];
  int     lpf_alpha[8];
  longint lpf_state[8];
  bit     sched_valid[SCHED];
  longint sched_vector[SCHED];
  int     sched_lane[SCHED];
  int     sched_ideal[SCHED];

  function automatic int clip(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // Vector c, to be sampled at edge c
  function automatic logic [79:0] make_vector(longint c);
    logic [79:0] v;
    int u[8];
    int slot;
    for (int j = 0; j < 8; j++) begin
      real t;
      t = real'(8 * c + j);
      u[j] = $rtoi(tone_amp[0] * $sin(tone_freq[0] * t + tone_phase[0]) +
                   tone_amp[1] * $sin(tone_freq[1] * t + tone_phase[1]) +
                   tone_amp[2] * $sin(tone_freq[2] * t + tone_phase[2]));
    end
    for (int l = 0; l < 8; l++) begin
      int x;
      case (lane_mode)
        LM_DC:     x = dc_value;
        LM_RANDOM: x = rand_range(-512, 511);
        LM_QUIET:  x = (rand32() & 1) ? 1 : -1;
        LM_FULL:   x = (rand32() & 1) ? 511 : -512;
        default: begin
          // every lane follows the input through its own low-pass at the full rate
          for (int j = 0; j < 8; j++)
            lpf_state[l] += ((longint'(u[j]) <<< 16) - lpf_state[l]) * lpf_alpha[l] >>> 16;
          x = clip(int'(lpf_state[l] >>> 16), -512, 511);
        end
      endcase
      v[10*l +: 10] = 10'(x);
    end
    // schedule the reference of this vector's instant
    slot = int'((c + frame_offset) % 9);
    if (slot < 8) begin
      longint when;
      int ideal;
      when = c + true_latency + ((true_phase != 0 && slot >= true_phase) ? 1 : 0);
      case (lane_mode)
        LM_TONES: ideal = 4 * u[slot];
        default:  ideal = 4 * $signed(v[10*slot +: 10]);
      endcase
      sched_valid[when % SCHED] = 1;
      sched_vector[when % SCHED] = c;
      sched_lane[when % SCHED] = slot;
      sched_ideal[when % SCHED] = clip(ideal, -2048, 2047);
    end
    return v;
  endfunction

  // Reference of cycle c
  task automatic make_reference(longint c, output logic valid, output logic [11:0] data);
    int idx, value;
    longint n;
    int l;
    idx = int'(c % SCHED);
    valid = sched_valid[idx] && ref_mode != RM_OFF;
    n = sched_vector[idx];
    l = sched_lane[idx];
    sched_valid[idx] = 0;
    value = 0;
    if (valid) begin
      case (ref_mode)
        RM_IDEAL:  value = sched_ideal[idx];
        RM_ZERO:   value = m.y_of(n, l);
        RM_OFFSET: value = m.y_of(n, l) + ref_offset;
        RM_PM1:    value = m.y_of(n, l) + ((rand32() & 1) ? 1 : -1);
        default:   value = rand_range(-2048, 2047);
      endcase
      if (n == special_vector && l == special_lane) begin
        value = m.y_of(n, l) + special_delta;
        special_cycle = c;
      end
    end
    if (c == drop_cycle) valid = 0;
    if (c == gain_cycle) valid = 1;
    data = 12'(clip(value, -2048, 2047));
  endtask

  // Sample-domain process: model step, request timing, drive, compare

  typedef struct {
    tb_xfer x;
    real    t_req;
  } request_t;

  request_t requests[$];
  real      hrst_fall_time;
  bit       hrst_fall_seen;
  longint   hrst_fall_call;
  tb_xfer   cut_xfer;
  bit       cut_known;
  bit       ack_clear;
  real      rst_rise_time;
  int       vector_count;
  int       valid_count;
  longint   count_from;
  longint   count_to;

  always @(posedge clk_smp) begin
    logic [79:0] v;
    logic rv;
    logic [11:0] rd;

    m.step(rst_smp_n, lane_data, ref_valid, ref_data, test_mode);
    if (trace) $display("TRACE cycle %0d rv %b locked %b armed %b cand %b highs %0d rslot %0d reset %b", m.cycle, ref_valid,
                        m.locked, m.armed, m.cand_valid, m.highs, m.rslot, m.top_rst);

    // the first clk_smp edge after a request rose is S1, and T = S1 + 2
    while (requests.size() > 0) begin
      request_t r;
      r = requests.pop_front();
      if (hrst_fall_time > r.t_req || r.x.aborted && !hresetn) continue;
      m.access(r.x.txn, m.cycle + 2);
    end

    // a request that falls under hresetn is seen low from edge S1'+1
    if (hrst_fall_call == m.cycle) begin
      m.request_fall();
      ack_clear = cut_known && m.ack_stays_low(cut_xfer == null ? null : cut_xfer.txn);
    end
    if (hrst_fall_seen) begin
      hrst_fall_seen = 0;
      hrst_fall_call = m.cycle + 1;
    end

    if (m.cycle >= count_from && m.cycle < count_to) begin
      vector_count++;
      if (out_valid === 1'b1) valid_count++;
    end

    #1.0;
    v = make_vector(m.cycle + 1);
    make_reference(m.cycle + 1, rv, rd);
    lane_data <= v;
    ref_valid <= rv;
    ref_data <= rd;
  end

  always @(negedge hresetn) begin
    hrst_fall_time = $realtime;
    hrst_fall_seen = 1;
  end

  always @(posedge rst_smp_n) rst_rise_time = $realtime;

  // outputs, in the middle of each cycle
  int out_checks;

  always @(negedge clk_smp) begin
    if (m != null && m.out_known) begin
      out_checks++;
      if (out_valid !== m.out_valid) fail($sformatf("out_valid %b, model %b", out_valid, m.out_valid));
      else if (m.out_valid && out_data !== m.out_data) begin
        string diff;
        diff = "";
        for (int p = 0; p < 8; p++)
          if (out_data[12*p +: 12] !== m.out_data[12*p +: 12])
            diff = {diff, $sformatf(" phase %0d %0d/%0d", p, $signed(out_data[12*p +: 12]),
                                    $signed(m.out_data[12*p +: 12]))};
        fail($sformatf("out_data seen/model:%s", diff));
      end
    end
  end

  // AHB master and response checks

  localparam int GAP = 8;
  localparam logic [31:0] IN_RESET_CTRL = 32'h0000_0F53;

  tb_xfer xfer_queue[$];
  tb_xfer address_phase;
  tb_xfer data_phase;
  tb_xfer request_next;
  bit     s_hreadyout, s_hresp, s_hready;
  logic [31:0] s_hrdata;
  bit     error_first;
  longint hedge;
  longint last_smp_end;
  longint last_hrst_release;
  int     foreign_count;
  int     xfer_count;
  bit     trace;
  bit     bus_started;

  function automatic bit reset_near(real since);
    return !rst_smp_n || rst_rise_time > since - 8.0 * period;
  endfunction

  task automatic finish_xfer(tb_xfer x);
    x.complete = 1;
    x.resp = s_hresp;
    x.rdata = s_hrdata;
    x.end_smp = m.cycle;
    if (x.kind == KIND_SMP) last_smp_end = hedge;
    if (reset_near(x.a_time)) x.reset_seen = 1;
    xfer_count++;
    if (trace)
      $display("TRACE xfer 0x%h %s 0x%h resp %b rdata 0x%h timed %b T %0d taken %b model 0x%h a_smp %0d end %0d%s0x%h",
               x.txn.addr, x.txn.write ? "W" : "R", x.txn.wdata, s_hresp, s_hrdata, x.timed, x.txn.t_cycle,
               x.txn.taken, x.txn.rdata, x.a_smp, m.cycle, " alt ", x.txn.alt.size() > 0 ? x.txn.alt[0] : 0);
    if (s_hresp && !error_first) fail($sformatf("0x%h: ERROR without its first cycle", x.txn.addr));
    case (x.kind)
      KIND_ERROR: check(s_hresp === 1'b1, $sformatf("0x%h %s: OKAY where ERROR is due", x.txn.addr,
                                                      x.txn.write ? "write" : "read"));
      KIND_ID: begin
        check(s_hresp === 1'b0 && x.waits == 0, $sformatf("ID read: resp %b after %0d waits", s_hresp, x.waits));
        check(s_hrdata === tieq_model::id_value(), $sformatf("ID read 0x%h", s_hrdata));
      end
      default: begin
        if (s_hresp) begin
          if (x.timed) m.cancel(x.txn);
          check(x.reset_seen, $sformatf("0x%h %s: ERROR with no reset", x.txn.addr, x.txn.write ? "write" : "read"));
        end else begin
          check(x.waits > 0, $sformatf("0x%h: sample-domain access without a wait state", x.txn.addr));
          if (!x.timed) begin
            if (x.txn.addr == 14'h1C && x.txn.write && x.txn.wdata[8] != x.txn.wdata[9])
              fail("profile command in a transfer whose cycle T is not known");
            m.apply_now(x.txn);
          end
          if (!x.txn.taken || !x.txn.done || x.txn.dropped)
            fail($sformatf("0x%h %s: OKAY, model taken %b done %b dropped %b", x.txn.addr,
                           x.txn.write ? "write" : "read", x.txn.taken, x.txn.done, x.txn.dropped));
          else if (!x.txn.write)
            check(!(x.txn.rdata_known && $isunknown(s_hrdata)) && x.txn.accepts(s_hrdata),
                  $sformatf("0x%h read 0x%h, model 0x%h (T %0d)", x.txn.addr, s_hrdata, x.txn.rdata, x.txn.t_cycle));
        end
      end
    endcase
  endtask

  // The first transfer after hresetn is timed only when no acknowledge from
  // before the reset can still be high, so that its request rises at A+1
  always @(negedge hresetn) begin
    cut_xfer = data_phase;
    cut_known = data_phase == null ? hedge - last_smp_end >= GAP : data_phase.timed;
    ack_clear = 0;
  end

  function automatic bit may_start(tb_xfer x);
    if (x.pipelined) return 1;
    if (data_phase != null) return 0;
    if (x.no_gap || x.kind != KIND_SMP) return 1;
    return hedge - last_smp_end >= GAP;
  endfunction

  initial begin : ahb_master
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = '0;
    foreign_wait = 0;
    address_phase = null;
    data_phase = null;
    request_next = null;
    error_first = 0;
    hedge = 0;
    last_smp_end = -100;
    last_hrst_release = -100;
    foreign_count = 0;
    bus_started = 0;
    s_hreadyout = 1;
    s_hresp = 0;
    s_hready = 1;
    s_hrdata = '0;
    forever begin
      @(posedge hclk);
      hedge++;
      if (!hresetn) begin
        if (address_phase != null) address_phase.aborted = 1;
        if (data_phase != null) data_phase.aborted = 1;
        address_phase = null;
        data_phase = null;
        request_next = null;
        error_first = 0;
        foreign_count = 0;
        last_hrst_release = hedge;
      end else begin
        // the request of a transfer taken at edge A rises at edge A+1
        if (request_next != null) begin
          if (request_next == data_phase) begin
            request_t r;
            r.x = request_next;
            r.t_req = $realtime;
            requests.push_back(r);
          end
          request_next = null;
        end
        if (data_phase != null) begin
          if (s_hreadyout) begin
            finish_xfer(data_phase);
            data_phase = null;
            error_first = 0;
          end else begin
            data_phase.waits++;
            if (reset_near(data_phase.a_time)) data_phase.reset_seen = 1;
            if (s_hresp) begin
              if (error_first) fail("ERROR first cycle repeated");
              error_first = 1;
            end else if (error_first) begin
              fail("ERROR first cycle not followed by its second");
              error_first = 0;
            end
            if (data_phase.waits > 600) begin
              fail($sformatf("0x%h: no response after 600 cycles", data_phase.txn.addr));
              data_phase.aborted = 1;
              data_phase = null;
            end
          end
        end
        if (foreign_count > 0) foreign_count--;
        if (address_phase != null && s_hready) begin
          tb_xfer x;
          x = address_phase;
          address_phase = null;
          x.accepted = 1;
          x.a_edge = hedge;
          x.a_time = $realtime;
          x.a_smp = m.cycle;
          if (x.sel && x.trans[1]) begin
            data_phase = x;
            x.timed = x.kind == KIND_SMP && !x.force_untimed && hedge - last_smp_end >= GAP &&
                      (hedge - last_hrst_release >= 12 || ack_clear) && !reset_near($realtime - 16.0 * period);
            if (x.timed) request_next = x;
          end else begin
            x.complete = 1;
            foreign_count = x.sel ? 0 : x.foreign_waits;
          end
        end
      end

      #1.0;
      if (address_phase == null && xfer_queue.size() > 0 && hresetn && may_start(xfer_queue[0]))
        address_phase = xfer_queue.pop_front();
      if (address_phase != null) begin
        hsel <= address_phase.sel;
        haddr <= address_phase.txn.addr;
        htrans <= address_phase.trans;
        hwrite <= address_phase.txn.write;
        hsize <= address_phase.txn.size;
      end else if (!hresetn && bus_in_reset) begin
        // a write that the slave must ignore, since it is in reset
        hsel <= 1;
        haddr <= (rand32() & 1) ? 14'h04 : 14'h2000;
        htrans <= 2'b10;
        hwrite <= 1;
        hsize <= 3'b010;
      end else begin
        hsel <= 0;
        haddr <= 14'(rand32());
        htrans <= 2'b00;
        hwrite <= rand32() & 1;
        hsize <= 3'b010;
      end
      if (data_phase != null && data_phase.txn.write) hwdata <= data_phase.txn.wdata;
      else if (data_phase == null) hwdata <= rand32();
      foreign_wait <= foreign_count > 0;

      #(2.0 * period - 2.0);
      s_hreadyout = hreadyout;
      s_hresp = hresp;
      s_hrdata = hrdata;
      s_hready = hready;
      if (!bus_started) begin
        bus_started = !hresetn;
      end else if (!hresetn || data_phase == null) begin
        if (s_hreadyout !== 1'b1 || s_hresp !== 1'b0)
          fail($sformatf("idle bus shows hreadyout %b hresp %b", s_hreadyout, s_hresp));
      end else if ($isunknown({s_hreadyout, s_hresp})) begin
        fail("hreadyout or hresp unknown");
      end
    end
  end

  // Test helpers

  function automatic tb_xfer post(logic [13:0] addr, bit write, logic [31:0] wdata, logic [2:0] size = 3'b010);
    tb_xfer x;
    x = new(addr, write, wdata, size);
    xfer_queue.push_back(x);
    return x;
  endfunction

  task automatic wait_xfer(tb_xfer x);
    while (!x.complete && !x.aborted) @(posedge hclk);
  endtask

  task automatic wr(logic [13:0] addr, logic [31:0] data);
    tb_xfer x;
    x = post(addr, 1, data);
    wait_xfer(x);
  endtask

  task automatic rd(logic [13:0] addr, output logic [31:0] data);
    tb_xfer x;
    x = post(addr, 0, 0);
    wait_xfer(x);
    data = x.rdata;
  endtask

  task automatic rd_check(logic [13:0] addr);
    logic [31:0] data;
    rd(addr, data);
  endtask

  task automatic rd_expect(logic [13:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    rd(addr, data);
    check(data === expected, $sformatf("%s: read 0x%h, expected 0x%h", what, data, expected));
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk_smp);
  endtask

  task automatic hcycles(int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic wait_idle();
    while (xfer_queue.size() > 0 || address_phase != null || data_phase != null) @(posedge hclk);
  endtask

  // rst_smp_n low for 'length' cycles, changing in the middle of a cycle.
  // With +bus_in_reset, once the AHB side has been reset, a CTRL write is
  // posted three cycles in, and it must end with ERROR and change nothing.
  task automatic smp_reset(int length);
    @(posedge clk_smp);
    #(period / 2.0);
    rst_smp_n = 0;
    if (bus_in_reset && bus_started) begin
      fork
        begin
          tb_xfer x;
          cycles(3);
          x = post(14'h04, 1, IN_RESET_CTRL);
          x.no_gap = 1;
        end
      join_none
    end
    repeat (length) @(posedge clk_smp);
    #(period / 2.0);
    rst_smp_n = 1;
  endtask

  // hresetn asserted at once, released after 'length' hclk edges, in step with hclk
  task automatic ahb_reset(int length);
    hresetn = 0;
    repeat (length) @(posedge hclk);
    #0.5;
    hresetn = 1;
  endtask

  // hresetn low for exactly 'length' hclk periods, from just after an edge
  task automatic ahb_reset_periods(int length);
    @(posedge hclk);
    #0.5;
    hresetn = 0;
    repeat (length) @(posedge hclk);
    #0.5;
    hresetn = 1;
  endtask

  // Power-on from an unknown state, each reset at its least length. With
  // 'smp' the sample domain is still unknown while hresetn acts, and with
  // 'ahb' the AHB side while rst_smp_n acts.
  task automatic power_on_reset(string order);
    #(real'(rand_range(0, 1000)) / 1000.0 * period);
    case (order)
      "smp": begin
        ahb_reset_periods(2);
        hcycles(4);
        smp_reset(8);
      end
      "ahb": begin
        smp_reset(8);
        cycles(12);
        ahb_reset_periods(2);
      end
      "both": begin
        fork
          smp_reset(8);
          ahb_reset_periods(2);
        join
      end
      default: fail({"unknown power-on order ", order});
    endcase
    cycles(12);
    wait_idle();
  endtask

  task automatic reset_all(int length);
    fork
      smp_reset(length);
      begin
        #0.3;
        ahb_reset(length / 2 + 1);
      end
    join
    cycles(12);
  endtask

  task automatic set_reference(int mode, int latency, int phase);
    ref_mode = mode;
    true_latency = latency;
    true_phase = phase;
  endtask

  task automatic configure(int latency, int phase, logic [31:0] ctrl);
    wr(14'h08, {13'd0, 3'(phase), 5'd0, 11'(latency)});
    wr(14'h04, ctrl);
  endtask

  function automatic logic [31:0] ctrl_word(bit adapt, bit hold, int mu, int wlog2);
    return {20'd0, 4'(wlog2), 4'(mu), 2'b00, hold, adapt};
  endfunction

  task automatic wait_armed();
    int n;
    n = 0;
    while (!m.armed && n < 2 * m.ref_latency + 150) begin
      @(posedge clk_smp);
      n++;
    end
    check(m.armed, "model never armed");
  endtask

  // A bank word with taps near the identity filter
  task automatic write_profile(int bin, int spread);
    for (int p = 0; p < 8; p++) begin
      logic [191:0] word;
      for (int k = 0; k < TAPS; k++) begin
        int value;
        value = (k == LO ? IDENT : 0) + rand_range(-spread, spread);
        word[24*k +: 24] = 24'(value);
      end
      for (int s = 0; s < 6; s++) wr(14'h2000 + 14'((bin * 8 + p) * 32 + s * 4), word[32*s +: 32]);
    end
  endtask

  // A bank word of random taps, either over the full range or within 'margin' of
  // a limit, the sign of tap k taken from bit k of 'negative'
  task automatic write_profile_limits(int bin, bit full_range, int margin, logic [7:0] negative[8]);
    for (int p = 0; p < 8; p++) begin
      logic [191:0] word;
      word = '0;
      for (int k = 0; k < TAPS; k++) begin
        int value;
        if (full_range) value = int'(rand32()) >>> 8;
        else if (negative[p][k]) value = -8388608 + rand_range(0, margin);
        else value = 8388607 - rand_range(0, margin);
        word[24*k +: 24] = 24'(value);
      end
      for (int s = 0; s < 6; s++) wr(14'h2000 + 14'((bin * 8 + p) * 32 + s * 4), word[32*s +: 32]);
    end
  endtask

  task automatic check_bin(int bin);
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 6; s++) rd_check(14'h2000 + 14'((bin * 8 + p) * 32 + s * 4));
  endtask

  task automatic check_coefficients();
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < TAPS; k++) rd_check(14'h1000 + 14'(p * 32 + k * 4));
  endtask

  task automatic check_status();
    rd_check(14'h0C);
    rd_check(14'h10);
    rd_check(14'h14);
    rd_check(14'h18);
  endtask

  `include "tieq_tb_tests.svh"

  // Run

  initial begin : main
    real limit_ns;
    errors = 0;
    group_name = "";
    group_checks = 0;
    group_errors = 0;
    out_checks = 0;
    xfer_count = 0;
    vector_count = 0;
    valid_count = 0;
    count_from = -1;
    count_to = -1;
    hrst_fall_time = -1.0;
    hrst_fall_seen = 0;
    hrst_fall_call = -1;
    cut_xfer = null;
    cut_known = 0;
    ack_clear = 0;
    rst_rise_time = -1000.0;
    rst_smp_n = 1;
    hresetn = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    lane_data = '0;
    ref_valid = 0;
    ref_data = '0;
    lane_mode = LM_TONES;
    dc_value = 0;
    ref_mode = RM_OFF;
    ref_offset = 0;
    true_latency = 64;
    true_phase = 0;
    special_vector = -1;
    special_lane = -1;
    special_delta = 0;
    special_cycle = -1;
    drop_cycle = -1;
    gain_cycle = -1;
    foreach (sched_valid[i]) sched_valid[i] = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    bus_in_reset = $test$plusargs("bus_in_reset");
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (rng_state == 0) rng_state = 1;
    for (int i = 0; i < 3; i++) begin
      tone_freq[i] = 0.05 + 0.35 * real'(rand_range(0, 1000)) / 1000.0 * real'(i + 1) / 3.0;
      tone_amp[i] = 200.0 / real'(i + 1);
      tone_phase[i] = real'(rand_range(0, 6283)) / 1000.0;
    end
    for (int l = 0; l < 8; l++) begin
      lpf_alpha[l] = 40000 + rand_range(-6000, 6000);
      lpf_state[l] = 0;
    end
    frame_offset = rand_range(0, 8);
    m = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    limit_ns = test_name == "monitor" ? 4.0e6 : 2.0e6;
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL watchdog at %0t ns in %s", $realtime, test_name);
        $finish;
      end
    join_none

    // the first reset starts from whatever state the design powered up in
    if ($value$plusargs("power_on=%s", power_on)) begin
      power_on_reset(power_on);
    end else begin
      #(period * 3.0 + real'(rand_range(0, 1000)) / 1000.0 * period);
      reset_all(8 + rand_range(0, 4));
    end

    case (test_name)
      "workload":  test_workload();
      "registers": test_registers();
      "reset_smp": test_reset_smp();
      "reset_ahb": test_reset_ahb();
      "relock":    test_relock();
      "latency":   test_latency();
      "loads":     test_loads();
      "phases":    test_phases();
      "rounding":  test_rounding();
      "monitor":   test_monitor();
      "reset_both": test_reset_both();
      "test_mode": smp_reset_test_mode();
      "first_transfer": first_after_ahb_reset();
      default: fail({"unknown test ", test_name});
    endcase
    wait_idle();
    cycles(20);
    group("");
    $display("SUMMARY %s seed %0d: %0d output checks, %0d transfers, %0d hits, %0d updates, %0d errors",
             test_name, seed, out_checks, xfer_count, m.hits_issued, m.updates, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
