// Test sequences of the top-level testbench

  // a cycle ahead whose reference slot is a gap (want_gap) or a sample
  function automatic longint find_reference_slot(bit want_gap);
    for (longint c = m.cycle + 4; c < m.cycle + true_latency; c++)
      if (sched_valid[c % SCHED] != want_gap && (want_gap || sched_vector[c % SCHED] > 0)) return c;
    return -1;
  endfunction

  function automatic int frame_slot(longint c);
    return int'((c + frame_offset) % 9);
  endfunction

  // Sustained traffic, adaptation, store and load, and the latency figures
  task automatic test_workload();
    int rl, rp, lane, previous, first;
    longint n, c, t;
    tb_xfer x;

    group("workload adaptation");
    rl = rand_range(24, 60);
    rp = rand_range(0, 7);
    configure(rl, rp, ctrl_word(1, 0, 9, 5));
    lane_mode = LM_TONES;
    set_reference(RM_IDEAL, rl, rp);
    wait_armed();
    count_from = m.cycle + 10;
    count_to = count_from + 2400;
    write_profile(3, 4000);
    write_profile(4, 60000);
    while (m.cycle < count_to) begin
      check_status();
      cycles(200);
    end
    $display("FIGURE vectors_per_cycle %0.4f", real'(valid_count) / real'(vector_count));
    check(valid_count == vector_count && vector_count >= 2000,
          $sformatf("%0d valid of %0d cycles", valid_count, vector_count));

    group("workload store and load");
    wr(14'h1C, 32'h0000_0209);
    rd_check(14'h0C);
    cycles(120);
    check_bin(9);
    wr(14'h1C, 32'h0000_0103);
    cycles(rl + 60);
    check_coefficients();
    for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));
    check_status();

    group("workload adaptation loop");
    lane_mode = LM_DC;
    dc_value = 150;
    ref_mode = RM_ZERO;
    wr(14'h04, ctrl_word(1, 0, 2, 5));
    cycles(rl + 40);
    n = m.cycle + 4;
    if (frame_slot(n) == 8) n++;
    lane = frame_slot(n);
    special_vector = n;
    special_lane = lane;
    special_delta = 900;
    special_cycle = -1;
    while (special_cycle < 0 || m.cycle < special_cycle) @(posedge clk_smp);
    c = special_cycle;
    @(negedge clk_smp);
    previous = $signed(out_data[12*lane +: 12]);
    first = -1;
    for (int k = 0; k < 40 && first < 0; k++) begin
      @(negedge clk_smp);
      if ($signed(out_data[12*lane +: 12]) != previous) first = int'(m.cycle);
    end
    special_vector = -1;
    check(first > 0, "adaptation loop: out_data never changed");
    $display("FIGURE adapt_loop_cycles %0d", first - 5 - c);
    check(first - 5 - c == 8, $sformatf("adaptation loop takes %0d cycles", first - 5 - c));

    group("workload profile load");
    cycles(40);
    @(negedge clk_smp);
    previous = $signed(out_data[11:0]);
    x = post(14'h1C, 1, 32'h0000_0104);
    while (!x.txn.taken && !x.complete) @(posedge clk_smp);
    t = x.txn.t_cycle;
    check(x.timed, "profile load transfer was not timed");
    first = -1;
    while (first < 0 && m.cycle < t + 60) begin
      @(negedge clk_smp);
      if (m.cycle >= t && $signed(out_data[11:0]) != previous) first = int'(m.cycle);
    end
    check(first > 0, "profile load: out_data of phase 0 never changed");
    $display("FIGURE profile_load_cycles %0d", first - 6 - (t + 8));
    check(first - 6 - (t + 8) == 3, $sformatf("profile load takes %0d cycles", first - 6 - (t + 8)));
    wait_xfer(x);

    group("workload tail");
    lane_mode = LM_TONES;
    ref_mode = RM_IDEAL;
    wr(14'h04, ctrl_word(1, 0, 8, 4));
    cycles(rl + 600);
    check_coefficients();
    check_status();
  endtask

  // Every register, every error response, bank words, readout and the sequencer
  task automatic test_registers();
    logic [31:0] data;
    tb_xfer x, y;

    group("register reset values");
    rd_check(14'h00);
    rd_check(14'h04);
    rd_check(14'h08);
    check_status();
    rd_check(14'h1C);
    for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));
    check_coefficients();

    group("register bits");
    wr(14'h04, 32'hFFFF_FFFF);
    rd_check(14'h04);
    wr(14'h04, 32'h0000_0000);
    rd_check(14'h04);
    wr(14'h04, 32'h0000_0A5C);
    rd_check(14'h04);
    wr(14'h04, 32'h0000_05A3);
    rd_check(14'h04);
    wr(14'h08, 32'hFFFF_FFFF);
    rd_check(14'h08);
    for (int i = 0; i < 8; i++) begin
      int values[8] = '{0, 7, 8, 9, 1149, 1150, 1151, 2047};
      wr(14'h08, {13'd0, 3'(i), 5'd0, 11'(values[i])});
      rd_check(14'h08);
    end
    wr(14'h08, 32'h0005_0555);
    rd_check(14'h08);
    wr(14'h08, 32'h0002_02AA);
    rd_check(14'h08);
    wr(14'h1C, 32'hFFFF_FCFF);
    rd_check(14'h1C);
    wr(14'h1C, 32'h0000_0315);
    rd_check(14'h1C);
    wr(14'h1C, 32'h0000_000A);
    rd_check(14'h1C);
    wr(14'h0C, 32'hFFFF_FFFF);
    wr(14'h10, 32'h0);
    wr(14'h14, 32'hFFFF_FFFF);
    wr(14'h18, 32'h1);
    check_status();

    group("error responses");
    begin
      logic [13:0] unmapped[12] = '{14'h020, 14'h024, 14'h03C, 14'h060, 14'h0FFC, 14'h1100,
                                    14'h1FFC, 14'h2018, 14'h201C, 14'h3FF8, 14'h3FFC, 14'h0800};
      foreach (unmapped[i]) begin
        x = post(unmapped[i], i & 1, rand32());
        wait_xfer(x);
        x = post(unmapped[i], !(i & 1), rand32());
        wait_xfer(x);
      end
    end
    wr(14'h00, 32'h1234_5678);
    wr(14'h40, 32'h1);
    wr(14'h5C, 32'h1);
    wr(14'h1000, 32'h1);
    wr(14'h10FC, 32'h1);
    for (int s = 0; s < 8; s++) begin
      if (s == 2) continue;
      x = post(14'h04, 1, 32'h1, 3'(s));
      wait_xfer(x);
      x = post(14'h2000, 0, 0, 3'(s));
      wait_xfer(x);
      x = post(14'h00, 0, 0, 3'(s));
      wait_xfer(x);
    end
    for (int a = 1; a < 4; a++) begin
      x = post(14'h04 + 14'(a), 0, 0);
      wait_xfer(x);
      x = post(14'h2000 + 14'(a), 1, 32'h5);
      wait_xfer(x);
      x = post(14'h00 + 14'(a), 0, 0);
      wait_xfer(x);
    end
    rd_check(14'h04);

    group("bus handshake");
    x = new(14'h04, 1, 32'h0000_0F00, 3'b010);
    x.sel = 0;
    x.foreign_waits = 3;
    xfer_queue.push_back(x);
    y = post(14'h04, 0, 0);
    y.pipelined = 1;
    wait_xfer(y);
    for (int t = 0; t < 4; t++) begin
      x = new(14'h08, 0, 0, 3'b010);
      x.trans = 2'(t == 3 ? 1 : t);
      xfer_queue.push_back(x);
    end
    x = post(14'h08, 0, 0);
    x.trans = 2'b11;
    wait_xfer(x);
    x = post(14'h04, 1, 32'h0000_0C31);
    y = post(14'h04, 0, 0);
    y.pipelined = 1;
    wait_xfer(y);
    x = post(14'h00, 0, 0);
    y = post(14'h00, 0, 0);
    y.pipelined = 1;
    wait_xfer(y);
    x = post(14'h2004, 1, 32'hA5A5_0001);
    y = post(14'h2004, 0, 0);
    y.pipelined = 1;
    wait_xfer(y);
    x = post(14'h0FF0, 0, 0);
    y = post(14'h00, 0, 0);
    y.pipelined = 1;
    wait_xfer(y);

    group("profile bank words");
    for (int a = 0; a < 256; a += 17)
      for (int s = 0; s < 6; s++) begin
        logic [31:0] pattern;
        pattern = (a & 1) ? ~(32'h0101_0101 << s) : (32'h8000_0001 | (32'(a) << 8) | 32'(s));
        wr(14'h2000 + 14'(a * 32 + s * 4), pattern);
      end
    for (int s = 0; s < 6; s++) begin
      wr(14'h3FE0 + 14'(s * 4), 32'hFFFF_FFFF);
      wr(14'h2000 + 14'(s * 4), 32'h0000_0000);
    end
    for (int a = 0; a < 256; a += 17)
      for (int s = 0; s < 6; s++) rd_check(14'h2000 + 14'(a * 32 + s * 4));
    for (int s = 0; s < 6; s++) begin
      rd_check(14'h3FE0 + 14'(s * 4));
      rd_check(14'h2000 + 14'(s * 4));
    end

    group("profile load and store");
    write_profile(2, 300000);
    write_profile(31, 8000000);
    wr(14'h1C, 32'h0000_0102);
    rd_check(14'h0C);
    rd_check(14'h1C);
    cycles(40);
    check_coefficients();
    wr(14'h1C, 32'h0000_0205);
    rd_check(14'h0C);
    rd_check(14'h0C);
    cycles(100);
    check_bin(5);
    wr(14'h1C, 32'h0000_011F);
    cycles(40);
    check_coefficients();
    wr(14'h1C, 32'h0000_0300);
    wr(14'h1C, 32'h0000_0000);
    check_status();

    group("requests meet");
    x = post(14'h1C, 1, 32'h0000_0102);
    y = post(14'h2040, 0, 0);
    y.pipelined = 1;
    wait_xfer(y);
    x = post(14'h1C, 1, 32'h0000_0206);
    y = post(14'h1C, 1, 32'h0000_0105);
    wait_xfer(y);
    check(y.txn.t_cycle == x.txn.t_cycle + 16 + 8 * TAPS, "load did not wait for the store");
    rd_check(14'h0C);
    cycles(120);
    check_bin(6);
    check_coefficients();
    x = post(14'h1C, 1, 32'h0000_0207);
    y = post(14'h1010, 0, 0);
    wait_xfer(y);
    x = post(14'h1C, 1, 32'h0000_0208);
    y = post(14'h2104, 1, 32'h1357_9BDF);
    wait_xfer(y);
    rd_check(14'h2104);
    cycles(100);
    x = post(14'h1C, 1, 32'h0000_0209);
    cycles(10);
    rd_check(14'h0C);
    rd_check(14'h1C);
    wr(14'h04, ctrl_word(0, 1, 3, 3));
    rd_check(14'h0C);
    cycles(100);
    wr(14'h04, ctrl_word(0, 0, 3, 3));
    check_bin(9);
    check_bin(7);

    group("sample domain in reset");
    fork
      smp_reset(60);
      begin
        cycles(6);
        for (int i = 0; i < 6; i++) begin
          x = post(i == 0 ? 14'h00 : (i == 1 ? 14'h04 : (i == 2 ? 14'h2000 : (i == 3 ? 14'h1000 :
                   (i == 4 ? 14'h1C : 14'h20)))), i == 4, 32'h101);
          x.no_gap = 1;
          wait_xfer(x);
          check(x.kind != KIND_SMP || x.resp, $sformatf("0x%h in reset: OKAY", x.txn.addr));
        end
      end
    join
    cycles(20);
    rd_check(14'h04);
    check_bin(9);

    // Every address one bit away from ID, a register, an MSE, a coefficient
    // or a bank word, so that each address bit of the decode is seen
    group("address decode");
    begin
      logic [13:0] bases[5] = '{14'h0000, 14'h0004, 14'h0044, 14'h1024, 14'h2044};
      foreach (bases[i])
        for (int b = 2; b < 14; b++) begin
          x = post(bases[i] ^ 14'(1 << b), 0, 0);
          wait_xfer(x);
        end
    end
  endtask

  // rst_smp_n alone, in mid-traffic and in every cycle of a transfer
  task automatic sweep_smp_reset(logic [13:0] addr, bit write, string what);
    tb_xfer x;
    group({"smp reset sweep ", what});
    for (int d = -2; d < 26; d++) begin
      logic [31:0] value;
      value = 32'h0000_0A00 | 32'(d & 255) << 4 | (32'(d) & 1);
      if (addr >= 14'h2000) value = rand32();
      x = post(addr, write, value);
      while (!x.accepted) @(posedge clk_smp);
      while (m.cycle < x.a_smp + d) @(posedge clk_smp);
      fork
        smp_reset(8);
      join_none
      wait_xfer(x);
      cycles(12);
      wait_idle();
      hcycles(14);
      rd_check(addr >= 14'h2000 ? addr : 14'h04);
      if (addr == 14'h08) rd_check(14'h08);
    end
  endtask

  task automatic test_reset_smp();
    tb_xfer x;
    longint t;

    group("smp reset mid-traffic");
    configure(40, 2, ctrl_word(1, 0, 8, 4));
    lane_mode = LM_TONES;
    set_reference(RM_IDEAL, 40, 2);
    write_profile(1, 20000);
    wait_armed();
    cycles(80);
    for (int i = 0; i < 3; i++) begin
      cycles(rand_range(1, 30));
      smp_reset(8 + (i == 2 ? rand_range(0, 20) : 0));
      x = post(14'h04, 0, 0);
      x.no_gap = 1;
      wait_xfer(x);
      x = post(i == 0 ? 14'h2000 : 14'h0C, 0, 0);
      x.no_gap = 1;
      wait_xfer(x);
      hcycles(14);
      configure(40, 2, ctrl_word(1, 0, 8, 4));
      wait_armed();
      cycles(60);
      check_status();
    end

    sweep_smp_reset(14'h04, 1, "register write");
    sweep_smp_reset(14'h08, 0, "register read");
    sweep_smp_reset(14'h2468, 1, "bank write");
    sweep_smp_reset(14'h2468, 0, "bank read");
    sweep_smp_reset(14'h1024, 0, "coefficient read");

    group("smp reset during a load");
    configure(40, 2, ctrl_word(1, 0, 8, 4));
    wait_armed();
    for (int d = 0; d < 24; d += 3) begin
      x = post(14'h1C, 1, 32'h0000_0101);
      while (!x.txn.taken && !x.complete) @(posedge clk_smp);
      t = x.txn.t_cycle;
      while (m.cycle < t + d) @(posedge clk_smp);
      smp_reset(8);
      wait_idle();
      cycles(12);
      hcycles(14);
      check_coefficients();
      check_bin(1);
    end

    group("smp reset during a store");
    configure(40, 2, ctrl_word(1, 0, 8, 4));
    wait_armed();
    cycles(100);
    for (int d = 10; d < 100; d += 4) begin
      x = post(14'h1C, 1, 32'h0000_020B);
      while (!x.txn.taken && !x.complete) @(posedge clk_smp);
      t = x.txn.t_cycle;
      while (m.cycle < t + d) @(posedge clk_smp);
      smp_reset(8);
      wait_idle();
      cycles(12);
      hcycles(14);
      if (trace) $display("TRACE store reset at T+%0d", d);
      check_bin(11);
      write_profile(11, 1000);
      configure(40, 2, ctrl_word(1, 0, 8, 4));
      wait_armed();
      cycles(30);
    end

    smp_reset_test_mode();
  endtask

  // rst_smp_n with test_mode high clears the top and the partitions while it
  // is low, and in functional use through the synchronizer from edge e2. The
  // pin changes late in the cycle, so that the output check of that cycle
  // comes first.
  task automatic pin_reset(bit bypass, int length);
    tb_xfer x;
    @(posedge clk_smp);
    #(period / 2.0);
    test_mode = bypass;
    cycles(3);
    @(posedge clk_smp);
    #(0.75 * period);
    rst_smp_n = 0;
    #(0.2 * period);
    if (bypass) check(out_valid === 1'b0, "test_mode: out_valid still high after rst_smp_n fell");
    else check(out_valid === 1'b1, "functional reset: out_valid fell before the synchronizer");
    @(negedge clk_smp);
    check(out_valid === !bypass, $sformatf("out_valid %b one edge after rst_smp_n fell", out_valid));
    @(negedge clk_smp);
    check(out_valid === 1'b0, "out_valid still high two edges after rst_smp_n fell");
    x = post(14'h04, 1, ctrl_word(1, 1, 3, 3));
    x.no_gap = 1;
    repeat (length - 2) @(posedge clk_smp);
    #(0.75 * period);
    rst_smp_n = 1;
    wait_xfer(x);
    check(x.resp, "CTRL write while the sample domain is in reset: OKAY");
    cycles(4);
    #(period / 2.0);
    test_mode = 0;
  endtask

  task automatic smp_reset_test_mode();
    tb_xfer x;
    group("smp reset in test_mode and in functional use");
    lane_mode = LM_TONES;
    set_reference(RM_IDEAL, 40, 2);
    configure(40, 2, ctrl_word(1, 0, 7, 4));
    wait_armed();
    for (int i = 0; i < 6; i++) begin
      cycles(rand_range(20, 40));
      pin_reset(i % 2 == 0, 8 + (i / 2) * 3);
      x = post(14'h04, 0, 0);
      x.no_gap = 1;
      wait_xfer(x);
      hcycles(14);
      rd_check(14'h04);
      rd_check(14'h08);
      configure(40, 2, ctrl_word(1, 0, 7, 4));
      wait_armed();
      cycles(60);
      for (int p = 0; p < 8; p += 3) rd_check(14'h1000 + 14'(32 * p + 4 * LO));
      check_status();
    end
  endtask

  // hresetn alone, in mid-traffic, in every cycle of a transfer, and with rst_smp_n
  task automatic sweep_ahb_reset(logic [13:0] addr, bit write, string what);
    tb_xfer x, y;
    group({"ahb reset sweep ", what});
    for (int d = 0; d < 14; d++) begin
      logic [31:0] value;
      value = addr >= 14'h2000 ? rand32() : ctrl_word(d & 1, 0, d, 15 - d);
      x = post(addr, write, value);
      while (!x.accepted) @(posedge hclk);
      hcycles(d);
      #(3.0 + 0.4 * real'(d % 3));
      ahb_reset(2);
      y = post(addr >= 14'h2000 ? addr : 14'h04, 0, 0);
      y.no_gap = 1;
      wait_xfer(y);
      hcycles(16);
      rd_check(addr >= 14'h2000 ? addr : 14'h04);
    end
  endtask

  task automatic test_reset_ahb();
    tb_xfer x, y;

    group("ahb reset mid-traffic");
    configure(33, 5, ctrl_word(1, 0, 8, 4));
    lane_mode = LM_TONES;
    set_reference(RM_IDEAL, 33, 5);
    wait_armed();
    for (int i = 0; i < 3; i++) begin
      cycles(rand_range(20, 60));
      #(real'(rand_range(0, 1000)) / 100.0);
      ahb_reset(2 + i);
      x = post(14'h1C, 1, 32'h0000_0010 | 32'(i));
      x.no_gap = 1;
      y = post(14'h1C, 0, 0);
      y.pipelined = 1;
      wait_xfer(y);
      hcycles(16);
      check_status();
    end

    sweep_ahb_reset(14'h04, 1, "register write");
    sweep_ahb_reset(14'h0C, 0, "register read");
    sweep_ahb_reset(14'h2A0C, 1, "bank write");
    sweep_ahb_reset(14'h1044, 0, "coefficient read");

    group("ahb reset while queued");
    for (int d = 0; d < 3; d++) begin
      x = post(14'h1C, 1, 32'h0000_0200 | 32'(d));
      wait_xfer(x);
      x = post(14'h2000 + 14'(d * 32), 1, rand32());
      while (!x.accepted) @(posedge hclk);
      hcycles(2 + d * 15);
      #2.9;
      ahb_reset(2);
      hcycles(60);
      rd_check(14'h2000 + 14'(d * 32));
    end

    group("both resets");
    for (int i = 0; i < 4; i++) begin
      x = post(i[0] ? 14'h04 : 14'h2100, 1, ctrl_word(1, 1, i, i));
      cycles(rand_range(0, 12));
      fork
        smp_reset(8 + i);
        begin
          #(real'(rand_range(0, 30)));
          ahb_reset(2 + (i & 1) * 4);
        end
      join
      x = post(14'h04, 1, ctrl_word(1, 0, 6, 3));
      x.no_gap = 1;
      y = post(14'h04, 0, 0);
      y.pipelined = 1;
      wait_xfer(y);
      hcycles(16);
      rd_check(14'h04);
      rd_check(14'h2100);
      configure(33, 5, ctrl_word(1, 0, 8, 4));
      wait_armed();
      cycles(40);
    end

    first_after_ahb_reset();
  endtask

  // hresetn cuts short a coefficient or bank read that the sample side has
  // taken, and the first transfer after the release is timed. A register
  // access waits until the read is done (cycle T0+13 after a coefficient
  // read). The read's hold keeps every hit from adapting meanwhile, so a
  // REF_CFG write taken early would show only in HOLD_SKIPS: hits in the
  // hold count there only while locked.
  task automatic first_after_ahb_reset();
    tb_xfer x, y;
    longint t0;
    int latest;
    group("first transfer after hresetn");
    lane_mode = LM_TONES;
    set_reference(RM_RANDOM, 33, 5);
    configure(33, 5, ctrl_word(1, 0, 6, 4));
    wait_armed();
    latest = 0;
    for (int i = 0; i < 24; i++) begin
      int k;
      bit bank, relock;
      k = i % 12;
      bank = k >= 10;
      relock = i >= 12 && k < 4;
      cycles(rand_range(4, 12));
      if (bank) x = post(14'h2000 + 14'(32 * rand_range(0, 255) + 4 * (i % 6)), 0, 0);
      else x = post(14'h1000 + 14'(32 * (i % 8) + 4 * (k % TAPS)), 0, 0);
      while (!x.txn.taken && !x.complete) @(negedge clk_smp);
      check(x.timed && x.txn.taken, "read before hresetn not timed");
      t0 = x.txn.t_cycle;
      while (m.cycle < t0 + (bank ? 0 : k)) @(negedge clk_smp);
      #(2.5 * real'(i / 12));
      ahb_reset(2);
      if (relock) y = post(14'h08, 1, 32'h0005_0021);
      else y = post(14'h04, 1, ctrl_word(i % 4 != 1, 0, 4 + i % 4, 4));
      y.no_gap = 1;
      wait_xfer(y);
      check(y.timed && y.txn.taken, $sformatf("first transfer after hresetn not timed (T0+%0d)", k));
      check(y.txn.t_cycle <= y.a_smp + 9, $sformatf("first transfer after hresetn taken %0d cycles after A",
                                                    y.txn.t_cycle - y.a_smp));
      if (trace) $display("TRACE first transfer: T0 %0d, A at cycle %0d, T %0d", t0, y.a_smp, y.txn.t_cycle);
      if (y.txn.t_cycle - y.a_smp > latest) latest = int'(y.txn.t_cycle - y.a_smp);
      cycles(20);
      rd_check(14'h1000 + 14'(32 * (i % 8) + 4 * LO));
      if (relock) wait_armed();
      check_status();
    end
    $display("FIGURE first_transfer_after_hresetn_cycles %0d", latest);
  endtask

  // Both resets at their least lengths, in either order or overlapping, with
  // a write in flight and a write and read in the first cycle after
  task automatic test_reset_both();
    tb_xfer x, y;
    group("both resets at their least lengths");
    lane_mode = LM_TONES;
    set_reference(RM_IDEAL, 33, 5);
    configure(33, 5, ctrl_word(1, 0, 8, 4));
    write_profile(2, 20000);
    wait_armed();
    for (int i = 0; i < 12; i++) begin
      int lead;
      x = post(i[0] ? 14'h04 : 14'h2100, 1, ctrl_word(1, 1, i, i));
      cycles(rand_range(0, 12));
      lead = rand_range(-12, 12);
      fork
        begin
          if (lead > 0) cycles(lead);
          smp_reset(8);
        end
        begin
          if (lead < 0) cycles(-lead);
          #(real'(rand_range(0, 130)) / 10.0);
          ahb_reset(2);
        end
      join
      x = post(14'h04, 1, ctrl_word(1, 0, 6, 3));
      x.no_gap = 1;
      y = post(14'h04, 0, 0);
      y.pipelined = 1;
      wait_xfer(y);
      hcycles(16);
      rd_check(14'h04);
      rd_check(14'h2100);
      configure(33, 5, ctrl_word(1, 0, 8, 4));
      if (i % 3 == 0) wr(14'h1C, 32'h0000_0102);
      wait_armed();
      cycles(40);
      check_status();
      rd_check(14'h1000 + 14'(32 * (i % 8) + 4 * LO));
    end
  endtask

  // Lock, relock after resets at every frame position, lost and extra valids
  task automatic test_relock();
    longint c;

    group("relock at each frame position");
    lane_mode = LM_TONES;
    set_reference(RM_IDEAL, 30, 0);
    configure(30, 0, ctrl_word(1, 0, 7, 3));
    wait_armed();
    for (int position = 0; position < 9; position++) begin
      while (frame_slot(m.cycle + 1) != position) @(posedge clk_smp);
      smp_reset(8);
      cycles(3);
      hcycles(12);
      configure(30, 0, ctrl_word(1, 0, 7, 3));
      wait_armed();
      cycles(40);
      check_status();
      rd_check(14'h1000 + 14'(32 * (position % 8) + 4 * LO));
    end

    group("reference drops one valid");
    check_status();
    c = find_reference_slot(0);
    drop_cycle = c;
    cycles(int'(c - m.cycle) + 3);
    check_status();
    wait_armed();
    cycles(20);
    check_status();
    wr(14'h0C, 32'h0000_0200);
    wr(14'h10, 32'h0);
    check_status();

    group("reference gains one valid");
    c = find_reference_slot(1);
    gain_cycle = c;
    cycles(int'(c - m.cycle) + 3);
    check_status();
    wait_armed();
    check_status();
    wr(14'h0C, 32'h0000_0100);
    check_status();

    group("REF_CFG write while locked");
    wr(14'h08, 32'h0000_0020);
    check_status();
    set_reference(RM_IDEAL, 32, 0);
    wait_armed();
    cycles(30);
    check_status();
    wr(14'h0C, 32'h0000_0700);
    wr(14'h10, 32'h0);
    check_status();

    group("reference with a wrong latency");
    set_reference(RM_IDEAL, 35, 3);
    cycles(200);
    check_status();
    set_reference(RM_OFF, 32, 0);
    cycles(40);
    check_status();
    set_reference(RM_IDEAL, 32, 0);
    wait_armed();
    cycles(40);
    check_coefficients();
    check_status();
  endtask

  // REF_LATENCY at and beyond its limits, and a load just after reset at the greatest
  task automatic test_latency();
    group("REF_LATENCY clamp");
    for (int i = 0; i < 8; i++) begin
      int values[8] = '{0, 7, 8, 9, 1149, 1150, 1151, 2047};
      wr(14'h08, 32'(values[i]));
      rd_check(14'h08);
    end

    group("least REF_LATENCY");
    lane_mode = LM_TONES;
    wr(14'h08, 32'h0000_0003);
    set_reference(RM_IDEAL, 8, 0);
    wr(14'h04, ctrl_word(1, 0, 7, 2));
    wait_armed();
    cycles(300);
    check_status();
    check_coefficients();

    group("greatest REF_LATENCY");
    write_profile(12, 40000);
    wr(14'h08, 32'h0006_07FF);
    set_reference(RM_IDEAL, 1150, 6);
    wait_armed();
    cycles(200);
    check_status();
    check_coefficients();

    group("load after reset at greatest");
    smp_reset(8);
    hcycles(14);
    configure(1150, 6, ctrl_word(1, 0, 6, 2));
    wr(14'h1C, 32'h0000_010C);
    wait_armed();
    cycles(150);
    check_status();
    check_coefficients();
    for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));
  endtask

  // Loads and stores at every frame position under adaptation, and holds
  task automatic test_loads();
    tb_xfer x, y;
    bit load_done[9], store_done[9];
    int tries;

    group("loads at each frame position");
    lane_mode = LM_TONES;
    set_reference(RM_IDEAL, 36, 4);
    configure(36, 4, ctrl_word(1, 0, 6, 3));
    write_profile(6, 50000);
    write_profile(7, 20000);
    wait_armed();
    foreach (load_done[i]) load_done[i] = 0;
    foreach (store_done[i]) store_done[i] = 0;
    tries = 0;
    while (tries < 40) begin
      int position;
      bit all;
      cycles(rand_range(5, 30));
      x = post(14'h1C, 1, 32'h0000_0106 + 32'(tries & 1));
      wait_xfer(x);
      position = frame_slot(x.txn.t_cycle);
      load_done[position] = 1;
      cycles(50);
      if (tries % 4 == 0) check_coefficients();
      all = 1;
      foreach (load_done[i]) all &= load_done[i];
      tries++;
      if (all) break;
    end
    foreach (load_done[i]) check(load_done[i], $sformatf("no load at frame position %0d", i));

    group("stores at each frame position");
    tries = 0;
    while (tries < 40) begin
      int position;
      bit all;
      cycles(rand_range(5, 30));
      x = post(14'h1C, 1, 32'h0000_0210 + 32'(tries & 3));
      wait_xfer(x);
      position = frame_slot(x.txn.t_cycle);
      store_done[position] = 1;
      cycles(90);
      check_bin(16 + (tries & 3));
      all = 1;
      foreach (store_done[i]) all &= store_done[i];
      tries++;
      if (all) break;
    end
    foreach (store_done[i]) check(store_done[i], $sformatf("no store at frame position %0d", i));

    group("two loads within REF_LATENCY");
    configure(140, 4, ctrl_word(1, 0, 6, 3));
    set_reference(RM_IDEAL, 140, 4);
    wait_armed();
    cycles(30);
    x = post(14'h1C, 1, 32'h0000_0106);
    y = post(14'h1C, 1, 32'h0000_0107);
    wait_xfer(y);
    check(y.txn.t_cycle < x.txn.t_cycle + 140, "second load not within REF_LATENCY");
    cycles(60);
    x = post(14'h1C, 1, 32'h0000_0216);
    y = post(14'h1C, 1, 32'h0000_0107);
    wait_xfer(y);
    check(y.txn.t_cycle == x.txn.t_cycle + 16 + 8 * TAPS, "load did not wait for the store");
    cycles(60);
    wr(14'h1C, 32'h0000_0106);
    cycles(200);
    check_coefficients();
    check_status();

    group("hits during a hold");
    wr(14'h14, 32'h0);
    wr(14'h04, ctrl_word(1, 1, 6, 3));
    cycles(60);
    check_status();
    cycles(30);
    wr(14'h04, ctrl_word(1, 0, 6, 3));
    cycles(20);
    check_status();
    x = post(14'h1C, 1, 32'h0000_0215);
    cycles(20);
    check_status();
    cycles(100);
    check_status();
    check_bin(21);
  endtask

  // Every REF_PHASE with its own reference timing
  task automatic test_phases();
    lane_mode = LM_TONES;
    for (int rp = 0; rp < 8; rp++) begin
      group($sformatf("REF_PHASE %0d", rp));
      configure(14 + 3 * rp, rp, ctrl_word(1, 0, 6, 2));
      set_reference(RM_IDEAL, 14 + 3 * rp, rp);
      wait_armed();
      cycles(140);
      check_status();
      for (int p = 0; p < 8; p++) rd_check(14'h1000 + 14'(32 * p + 4 * ((p + rp) % TAPS)));
    end
  endtask

  // Symmetric rounding, saturation and the limits of MU_SHIFT
  task automatic test_rounding();
    logic [7:0] negative[8];
    group("symmetric rounding");
    lane_mode = LM_QUIET;
    set_reference(RM_PM1, 20, 0);
    configure(20, 0, ctrl_word(1, 0, 8, 1));
    wait_armed();
    cycles(400);
    check_coefficients();
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < TAPS; k++)
        check(m.acc[p][k] == (k == LO ? IDENT : 0), "quiet input moved a tap");

    group("adaptation off");
    lane_mode = LM_RANDOM;
    set_reference(RM_RANDOM, 20, 0);
    wr(14'h04, ctrl_word(0, 0, 0, 0));
    cycles(150);
    check_coefficients();
    for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));

    group("tap saturation");
    lane_mode = LM_FULL;
    wr(14'h04, ctrl_word(1, 0, 0, 0));
    cycles(250);
    check_coefficients();
    lane_mode = LM_RANDOM;
    cycles(150);
    check_coefficients();

    group("MU_SHIFT limits");
    for (int mu = 15; mu >= 1; mu -= 7) begin
      set_reference(RM_OFFSET, 20, 0);
      ref_offset = mu == 15 ? 2047 : -1500;
      wr(14'h04, ctrl_word(1, 0, mu, 3));
      cycles(200);
      check_coefficients();
    end
    set_reference(RM_IDEAL, 20, 0);
    lane_mode = LM_TONES;
    wr(14'h04, ctrl_word(1, 0, 4, 3));
    cycles(200);
    check_coefficients();

    group("full-range profiles");
    lane_mode = LM_RANDOM;
    set_reference(RM_RANDOM, 20, 0);
    for (int bin = 22; bin < 24; bin++) begin
      wr(14'h04, ctrl_word(0, 0, 0, 0));
      write_profile_limits(bin, 1, 0, negative);
      wr(14'h1C, 32'h0000_0100 | 32'(bin));
      cycles(100);
      check_coefficients();
      wr(14'h04, ctrl_word(1, 0, 0, 0));
      cycles(150);
      check_coefficients();
    end

    // Taps start within 2^18 of a limit, and steps of up to 2^21 at MU_SHIFT 0
    // push most of them over it. The second round swaps every sign.
    group("saturation at both limits");
    foreach (negative[p]) negative[p] = 8'(rand32());
    for (int round = 0; round < 2; round++) begin
      wr(14'h04, ctrl_word(0, 0, 0, 0));
      write_profile_limits(24 + round, 0, 1 << 18, negative);
      wr(14'h04, ctrl_word(1, 0, 0, 0));
      wr(14'h1C, 32'h0000_0118 + 32'(round));
      cycles(200);
      check_coefficients();
      foreach (negative[p]) negative[p] = ~negative[p];
    end
  endtask

  // Error monitor windows and clears
  task automatic test_monitor();
    lane_mode = LM_TONES;
    set_reference(RM_OFFSET, 24, 1);
    ref_offset = 37;
    configure(24, 1, ctrl_word(0, 0, 8, 0));
    wait_armed();
    for (int w = 0; w < 16; w += 3) begin
      group($sformatf("monitor window 2^%0d", w));
      ref_offset = 37 + 100 * w;
      wr(14'h04, ctrl_word(0, 1, 8, w));
      cycles(30);
      wr(14'h04, ctrl_word(0, 1, 8, w));
      cycles(4);
      wr(14'h04, ctrl_word(0, 0, 8, w));
      cycles(40 + 9 * (1 << (w > 7 ? 7 : w)));
      for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));
    end

    group("monitor with large errors");
    set_reference(RM_RANDOM, 24, 1);
    lane_mode = LM_FULL;
    wr(14'h04, ctrl_word(0, 1, 8, 2));
    cycles(30);
    wr(14'h04, ctrl_word(0, 1, 8, 2));
    cycles(4);
    wr(14'h04, ctrl_word(0, 0, 8, 2));
    for (int i = 0; i < 6; i++) begin
      cycles(40);
      for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));
    end
    wr(14'h04, ctrl_word(1, 0, 5, 4));
    cycles(200);
    for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));

    // Each window starts under HOLD, so that no error comes near the CTRL
    // write that clears the sums, and is read after two windows have passed.
    group("monitor windows 2^0 to 2^6");
    lane_mode = LM_TONES;
    set_reference(RM_OFFSET, 24, 1);
    for (int w = 0; w <= 6; w++) begin
      ref_offset = 50 + 61 * w;
      wr(14'h04, ctrl_word(0, 1, 8, w));
      cycles(20);
      wr(14'h04, ctrl_word(0, 0, 8, w));
      cycles(40 + 18 * (1 << w));
      for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));
    end

    // The upper bits of the window counts are reached only by a window this
    // long, 2^14 errors of each phase, one every nine cycles.
    group("monitor window 2^14");
    ref_offset = 700;
    wr(14'h04, ctrl_word(0, 1, 8, 14));
    cycles(20);
    wr(14'h04, ctrl_word(0, 0, 8, 14));
    cycles(9 * (1 << 14) + 200);
    for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));

    // After this reset no register is written before the MSE reads, since
    // a CTRL write would clear the window counts that the reset must clear.
    // The reference matches REF_CFG's reset value, and CTRL's gives windows
    // of 2^10 errors.
    group("monitor after a reset");
    set_reference(RM_OFFSET, 64, 0);
    ref_offset = 300;
    configure(64, 0, ctrl_word(0, 0, 8, 10));
    wait_armed();
    cycles(9 * 400);
    smp_reset(8);
    ref_offset = 250;
    wait_armed();
    cycles(9 * 1024 + 100);
    for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));
    check_status();
  endtask
