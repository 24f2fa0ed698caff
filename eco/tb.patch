diff -ru a/tb/tieq_tb.sv b/tb/tieq_tb.sv
--- a/tb/tieq_tb.sv	2026-12-24 17:04:24.690824545 +0000
+++ b/tb/tieq_tb.sv	2026-12-24 17:04:31.373980901 +0000
@@ -872,11 +872,15 @@
       "reset_smp": test_reset_smp();
       "reset_ahb": test_reset_ahb();
       "relock":    test_relock();
-      "latency":   test_latency();
+      "latency": begin
+        test_latency();
+        test_phases();
+      end
       "loads":     test_loads();
       "phases":    test_phases();
       "rounding":  test_rounding();
       "monitor":   test_monitor();
+      "adapt_mask": test_adapt_mask();
       "reset_both": test_reset_both();
       "test_mode": smp_reset_test_mode();
       "first_transfer": first_after_ahb_reset();
diff -ru a/tb/tieq_tb_tests.svh b/tb/tieq_tb_tests.svh
--- a/tb/tieq_tb_tests.svh	2026-12-24 17:04:24.690933549 +0000
+++ b/tb/tieq_tb_tests.svh	2026-12-24 18:01:48.446626521 +0000
@@ -149,7 +149,7 @@
 
     group("error responses");
     begin
-      logic [13:0] unmapped[12] = '{14'h020, 14'h024, 14'h03C, 14'h060, 14'h0FFC, 14'h1100,
+      logic [13:0] unmapped[12] = '{14'h028, 14'h024, 14'h03C, 14'h060, 14'h0FFC, 14'h1100,
                                     14'h1FFC, 14'h2018, 14'h201C, 14'h3FF8, 14'h3FFC, 14'h0800};
       foreach (unmapped[i]) begin
         x = post(unmapped[i], i & 1, rand32());
@@ -334,7 +334,7 @@
       cycles(12);
       wait_idle();
       hcycles(14);
-      rd_check(addr >= 14'h2000 ? addr : 14'h04);
+      rd_check(addr >= 14'h2000 || addr == 14'h20 ? addr : 14'h04);
       if (addr == 14'h08) rd_check(14'h08);
     end
   endtask
@@ -484,7 +484,7 @@
       y.no_gap = 1;
       wait_xfer(y);
       hcycles(16);
-      rd_check(addr >= 14'h2000 ? addr : 14'h04);
+      rd_check(addr >= 14'h2000 || addr == 14'h20 ? addr : 14'h04);
     end
   endtask
 
@@ -1007,3 +1007,311 @@
     for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));
     check_status();
   endtask
+
+  // Held phases
+
+  typedef int tap_set_t[8][TAPS];
+
+  // Every accumulator through COEF[p][k], each read checked against the model
+  task automatic read_taps(output tap_set_t taps);
+    for (int p = 0; p < 8; p++)
+      for (int k = 0; k < TAPS; k++) begin
+        logic [31:0] data;
+        rd(14'h1000 + 14'(32 * p + 4 * k), data);
+        taps[p][k] = int'(data);
+      end
+  endtask
+
+  // Held phases keep every accumulator to the bit, and the others have moved
+  task automatic check_held(tap_set_t earlier, tap_set_t later, logic [7:0] held, string what);
+    for (int p = 0; p < 8; p++) begin
+      bit same;
+      same = 1;
+      for (int k = 0; k < TAPS; k++) same &= later[p][k] == earlier[p][k];
+      if (held[p]) check(same, $sformatf("%s: held phase %0d changed", what, p));
+      else check(!same, $sformatf("%s: phase %0d did not adapt", what, p));
+    end
+  endtask
+
+  // A profile near the identity filter, kept for comparison with the taps
+  task automatic write_kept_profile(int bin, int spread, output tap_set_t word);
+    for (int p = 0; p < 8; p++) begin
+      logic [191:0] bits;
+      bits = '0;
+      for (int k = 0; k < TAPS; k++) begin
+        word[p][k] = (k == LO ? IDENT : 0) + rand_range(-spread, spread);
+        bits[24*k +: 24] = 24'(word[p][k]);
+      end
+      for (int s = 0; s < 6; s++) wr(14'h2000 + 14'((bin * 8 + p) * 32 + s * 4), bits[32*s +: 32]);
+    end
+  endtask
+
+  // Runs 'length' cycles with the taps of 'held' fixed, from and to CTRL.HOLD,
+  // and reads MSE of one held phase at the start, in the middle and at the end
+  task automatic run_held(logic [7:0] held, int mse_phase, int length, inout tap_set_t taps, input string what);
+    tap_set_t later;
+    logic [31:0] mse[3];
+    wr(14'h20, 32'(held));
+    wr(14'h04, ctrl_word(1, 0, 6, 3));
+    rd(14'h40 + 14'(4 * mse_phase), mse[0]);
+    cycles(length / 2);
+    rd(14'h40 + 14'(4 * mse_phase), mse[1]);
+    cycles(length / 2);
+    rd(14'h40 + 14'(4 * mse_phase), mse[2]);
+    wr(14'h04, ctrl_word(1, 1, 6, 3));
+    read_taps(later);
+    check_held(taps, later, held, what);
+    check(mse[0] != mse[1] || mse[1] != mse[2],
+          $sformatf("%s: MSE[%0d] stayed at 0x%h", what, mse_phase, mse[0]));
+    taps = later;
+  endtask
+
+  // A mask write against a hit captured in cycle c = T+offset. The reference
+  // matches the corrected sample, so every error is 0 but this hit's, and
+  // only its step can change out_data, from cycle c+13.
+  task automatic mask_against_hit(int offset, logic [7:0] old_mask, int delta, inout int seen[2][2]);
+    tb_xfer x;
+    longint t, c;
+    int lane, previous, first;
+    bit steps;
+    wr(14'h20, 32'(old_mask));
+    cycles(20);
+    x = post(14'h20, 1, 32'(~old_mask));
+    while (!x.accepted) @(posedge clk_smp);
+    check(x.timed, "ADAPT_MASK write against hits not timed");
+
+    // request at A+1, S1 at the next clk_smp edge, T = S1+2
+    t = x.a_smp + 5;
+    c = t + offset;
+    if (!sched_valid[c % SCHED]) begin
+      wait_xfer(x);
+      return;
+    end
+    lane = sched_lane[c % SCHED];
+    special_vector = sched_vector[c % SCHED];
+    special_lane = lane;
+    special_delta = delta;
+    special_cycle = -1;
+    steps = offset < -1 ? !old_mask[lane] : old_mask[lane];
+
+    while (m.cycle < c + 12) @(negedge clk_smp);
+    previous = $signed(out_data[12*lane +: 12]);
+    first = -1;
+    while (m.cycle < c + 24) begin
+      @(negedge clk_smp);
+      if (first < 0 && $signed(out_data[12*lane +: 12]) != previous) first = int'(m.cycle);
+    end
+    special_vector = -1;
+    wait_xfer(x);
+    check(x.txn.t_cycle == t, $sformatf("ADAPT_MASK write taken in cycle %0d, not %0d", x.txn.t_cycle, t));
+    check(special_cycle == c, $sformatf("hit of T%0d not captured in cycle %0d", offset, c));
+    if (steps)
+      check(first == c + 13, $sformatf("hit of T%0d on phase %0d, mask 0x%h then 0x%h: %s, not in cycle c+13",
+                                       offset, lane, old_mask, ~old_mask,
+                                       first < 0 ? "no change" : $sformatf("first change in cycle c+%0d", first - c)));
+    else
+      check(first < 0, $sformatf("hit of T%0d on phase %0d, mask 0x%h then 0x%h: held phase changed in cycle c+%0d",
+                                 offset, lane, old_mask, ~old_mask, first - c));
+    seen[offset < -1 ? 0 : 1][steps]++;
+  endtask
+
+  task automatic test_adapt_mask();
+    tap_set_t taps, loaded, later;
+    int seen[2][2];
+    int okay_from;
+    tb_xfer x, y;
+
+    group("adapt_mask register");
+    rd_expect(14'h00, 32'h5445_0200 | 32'(TAPS), "ID");
+    rd_expect(14'h20, 32'h0, "ADAPT_MASK after reset");
+    begin
+      logic [31:0] values[5] = '{32'hFFFF_FFFF, 32'h0000_00A5, 32'h1234_565A, 32'hFFFF_FF00, 32'h8000_0001};
+      foreach (values[i]) begin
+        wr(14'h20, values[i]);
+        rd_expect(14'h20, values[i] & 32'hFF, "ADAPT_MASK read-back");
+      end
+    end
+    wr(14'h04, ctrl_word(1, 0, 6, 3));
+    wr(14'h20, 32'h0000_00C3);
+    rd_expect(14'h04, ctrl_word(1, 0, 6, 3), "CTRL after an ADAPT_MASK write");
+    wr(14'h04, ctrl_word(0, 1, 5, 2));
+    rd_expect(14'h20, 32'h0000_00C3, "ADAPT_MASK after a CTRL write");
+
+    group("adapt_mask phases held alone");
+    lane_mode = LM_TONES;
+    set_reference(RM_IDEAL, 30, 3);
+    write_kept_profile(5, 60000, loaded);
+    configure(30, 3, ctrl_word(1, 1, 6, 3));
+    wr(14'h1C, 32'h0000_0105);
+    wait_armed();
+    read_taps(taps);
+    check_held(loaded, taps, 8'hFF, "load under CTRL.HOLD");
+    for (int p = 0; p < 8; p++) run_held(8'(1 << p), p, 240, taps, $sformatf("phase %0d held", p));
+
+    group("adapt_mask all but one held");
+    for (int p = 0; p < 8; p++) run_held(~8'(1 << p), (p + 3) % 8, 240, taps, $sformatf("all but phase %0d held", p));
+    for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));
+
+    // Clear HOLD_SKIPS outside any hold, because in a hold a hit is skipped
+    // in nearly every cycle, and a skip in cycle T-1 races the clear
+    group("adapt_mask with ADAPT_EN");
+    wr(14'h04, ctrl_word(0, 0, 6, 3));
+    wr(14'h14, 32'h0);
+    wr(14'h20, 32'h0000_000F);
+    cycles(240);
+    wr(14'h04, ctrl_word(0, 1, 6, 3));
+    read_taps(later);
+    check_held(taps, later, 8'hFF, "ADAPT_EN 0");
+    rd_expect(14'h20, 32'h0000_000F, "ADAPT_MASK after CTRL writes");
+    run_held(8'h0F, 1, 240, taps, "ADAPT_EN 1");
+
+    group("adapt_mask in a hold");
+    wr(14'h20, 32'h0000_0000);
+    rd_expect(14'h20, 32'h0, "ADAPT_MASK written under CTRL.HOLD");
+    cycles(150);
+    check_status();
+    read_taps(later);
+    check_held(taps, later, 8'hFF, "CTRL.HOLD");
+
+    // The write starts while the load runs and cannot be timed so close
+    // behind the command. No hit is issued until the read side is armed
+    // again, so its exact cycle does not matter.
+    group("adapt_mask against a load");
+    wr(14'h04, ctrl_word(1, 0, 6, 3));
+    wr(14'h20, 32'h0000_005A);
+    x = post(14'h1C, 1, 32'h0000_0105);
+    y = post(14'h20, 1, 32'h0000_00A5);
+    y.no_gap = 1;
+    wait_xfer(y);
+    check(!y.resp && y.a_smp < x.txn.t_cycle + 20,
+          $sformatf("ADAPT_MASK write in a load: resp %b, address phase in cycle T+%0d", y.resp, y.a_smp - x.txn.t_cycle));
+    cycles(30);
+    read_taps(later);
+    for (int p = 0; p < 8; p++)
+      if (p == 0 || p == 2 || p == 5 || p == 7)
+        for (int k = 0; k < TAPS; k++)
+          check(later[p][k] == loaded[p][k], $sformatf("held phase %0d tap %0d 0x%h, loaded 0x%h", p, k,
+                                                        later[p][k], loaded[p][k]));
+    cycles(240);
+    wr(14'h04, ctrl_word(1, 1, 6, 3));
+    read_taps(later);
+    check_held(loaded, later, 8'hA5, "after the load");
+    taps = later;
+
+    group("adapt_mask against a store");
+    wr(14'h04, ctrl_word(1, 0, 6, 3));
+    x = post(14'h1C, 1, 32'h0000_0206);
+    y = post(14'h20, 1, 32'h0000_003C);
+    wait_xfer(y);
+    check(y.timed && x.timed && y.txn.t_cycle < x.txn.t_cycle + 16 + 8 * TAPS,
+          "ADAPT_MASK write not served while the store ran");
+    cycles(100);
+    check_bin(6);
+    rd_expect(14'h20, 32'h0000_003C, "ADAPT_MASK after a store");
+
+    group("adapt_mask against hits in flight");
+    lane_mode = LM_DC;
+    dc_value = 150;
+    ref_mode = RM_ZERO;
+    wr(14'h04, ctrl_word(1, 0, 2, 3));
+    cycles(40);
+    foreach (seen[i, j]) seen[i][j] = 0;
+    for (int i = 0; i < 16; i++)
+      mask_against_hit(i % 2 == 0 ? -2 : -1, 8'(rand32()), (i % 4 < 2) ? 700 : -700, seen);
+    foreach (seen[i, j])
+      check(seen[i][j] > 0, $sformatf("no hit of T%0d that %s", i == 0 ? -2 : -1, j ? "steps" : "is held"));
+    for (int p = 0; p < 8; p++) rd_check(14'h40 + 14'(4 * p));
+
+    group("adapt_mask and hresetn");
+    lane_mode = LM_TONES;
+    ref_mode = RM_IDEAL;
+    wr(14'h04, ctrl_word(1, 0, 6, 3));
+    wr(14'h20, 32'h0000_0096);
+    cycles(30);
+    ahb_reset(2);
+    x = post(14'h20, 0, 0);
+    x.no_gap = 1;
+    wait_xfer(x);
+    check(!x.resp && x.rdata === 32'h0000_0096, $sformatf("first ADAPT_MASK read after hresetn: resp %b 0x%h",
+                                                           x.resp, x.rdata));
+    hcycles(16);
+    ahb_reset(2);
+    x = post(14'h20, 1, 32'h0000_0069);
+    x.no_gap = 1;
+    y = post(14'h20, 0, 0);
+    y.pipelined = 1;
+    wait_xfer(y);
+    check(!x.resp && !y.resp && y.rdata === 32'h0000_0069,
+          $sformatf("first ADAPT_MASK write after hresetn: resp %b %b, read 0x%h", x.resp, y.resp, y.rdata));
+    hcycles(16);
+    sweep_ahb_reset(14'h20, 1, "ADAPT_MASK write");
+    cycles(30);
+    check_status();
+
+    group("adapt_mask and rst_smp_n");
+    wr(14'h20, 32'h0000_005A);
+    fork
+      smp_reset(40);
+      begin
+        cycles(12);
+        x = post(14'h20, 1, 32'h0000_00FF);
+        x.no_gap = 1;
+        wait_xfer(x);
+        check(x.resp, "ADAPT_MASK write while the sample domain is in reset: OKAY");
+      end
+    join
+    hcycles(14);
+    rd_expect(14'h20, 32'h0, "ADAPT_MASK after rst_smp_n");
+    wr(14'h20, 32'h0000_003C);
+    fork
+      smp_reset(8);
+      begin
+        cycles(3);
+        x = post(14'h20, 1, 32'h0000_00FF);
+        x.no_gap = 1;
+        wait_xfer(x);
+        check(x.resp, "ADAPT_MASK write in a reset of least length: OKAY");
+      end
+    join
+    hcycles(14);
+    rd_expect(14'h20, 32'h0, "ADAPT_MASK after a reset of least length");
+
+    // The AHB side answers ERROR until it sees the sample domain out of
+    // reset, and a write that ends with ERROR must leave the cleared mask
+    group("adapt_mask first access after rst_smp_n");
+    okay_from = -1;
+    for (int d = 0; d < 8; d++) begin
+      logic [7:0] value;
+      value = 8'h11 * 8'(d + 1);
+      wr(14'h20, 32'h0000_00C3);
+      smp_reset(8);
+      hcycles(d);
+      x = post(14'h20, 1, 32'(value));
+      x.no_gap = 1;
+      y = post(14'h20, 0, 0);
+      y.pipelined = 1;
+      wait_xfer(y);
+      if (!y.resp) check(y.rdata === (x.resp ? 32'h0 : 32'(value)),
+                         $sformatf("ADAPT_MASK read 0x%h after a write %s", y.rdata, x.resp ? "ERROR" : "OKAY"));
+      hcycles(14);
+      rd_expect(14'h20, x.resp ? 32'h0 : 32'(value), $sformatf("ADAPT_MASK after a write %0d hclk after rst_smp_n", d));
+      if (!x.resp && okay_from < 0) okay_from = d;
+      if (okay_from >= 0) check(!x.resp, $sformatf("ADAPT_MASK write %0d hclk after rst_smp_n: ERROR", d));
+    end
+    check(okay_from >= 0, "no ADAPT_MASK write after rst_smp_n ended with OKAY");
+    sweep_smp_reset(14'h20, 1, "ADAPT_MASK write");
+
+    group("adapt_mask cleared by rst_smp_n");
+    wr(14'h20, 32'h0000_00FF);
+    smp_reset(8);
+    hcycles(14);
+    rd_expect(14'h20, 32'h0, "ADAPT_MASK after rst_smp_n");
+    configure(30, 3, ctrl_word(1, 1, 6, 3));
+    wait_armed();
+    read_taps(taps);
+    wr(14'h04, ctrl_word(1, 0, 6, 3));
+    cycles(240);
+    wr(14'h04, ctrl_word(1, 1, 6, 3));
+    read_taps(later);
+    check_held(taps, later, 8'h00, "after rst_smp_n");
+  endtask
