diff -ru a/model/tieq_model.sv b/model/tieq_model.sv
--- a/model/tieq_model.sv	2026-12-24 15:52:02.799052249 +0000
+++ b/model/tieq_model.sv	2026-12-24 15:53:50.440939299 +0000
@@ -117,6 +117,7 @@
 
     // control registers
     bit     adapt_en, hold_bit;
+    logic [7:0] adapt_mask;
     int     mu_shift, mse_wlog2;
     int     ref_latency, ref_phase;
     int     prof_cmd;
@@ -235,7 +236,7 @@
       a = int'(addr);
       if (size != 3'b010 || addr[1:0] != 2'b00) return KIND_ERROR;
       if (a == 0) return write ? KIND_ERROR : KIND_ID;
-      if (a >= 'h04 && a <= 'h1C) return KIND_SMP;
+      if (a >= 'h04 && a <= 'h20) return KIND_SMP;
       if (a >= 'h40 && a <= 'h5C) return write ? KIND_ERROR : KIND_SMP;
       if (a >= 'h1000 && a <= 'h10FF) begin
         if (write || int'(addr[4:2]) >= TAPS) return KIND_ERROR;
@@ -249,7 +250,7 @@
     endfunction
 
     static function logic [31:0] id_value();
-      return 32'h5445_0100 | TAPS;
+      return 32'h5445_0200 | TAPS;
     endfunction
 
     function int tap(int phase, int k);
@@ -280,6 +281,7 @@
       end
       adapt_en = CTRL_RESET[0];
       hold_bit = CTRL_RESET[1];
+      adapt_mask = '0;
       mu_shift = (CTRL_RESET >> 4) & 15;
       mse_wlog2 = (CTRL_RESET >> 8) & 15;
       ref_latency = RL_RESET;
@@ -401,6 +403,7 @@
           t.alt.push_back(snap_mismatch[s2]);
         end
         'h1C: t.rdata = prof_cmd;
+        'h20: t.rdata = {24'd0, adapt_mask};
         default: begin
           int p;
           p = (a - 'h40) >> 2;
@@ -458,7 +461,7 @@
         end else begin
           read_register(t);
           // registers that move on their own can't be checked at an unknown cycle
-          if (a >= 'h0C && a != 'h1C) begin
+          if (a >= 'h0C && a != 'h1C && a != 'h20) begin
             t.rdata_known = 0;
             t.alt.delete();
           end
@@ -570,6 +573,7 @@
           prof_cmd = d & 'h31F;
           if (d[8] != d[9]) start_op(d[8] ? OP_LOAD : OP_STORE, d[4:0], 0, 0, null);
         end
+        'h20: adapt_mask = d[7:0];
         default: begin
           if (a >= 'h2000) write_bank(int'(t.addr[12:5]), int'(t.addr[4:2]), d);
         end
@@ -959,7 +963,7 @@
 
       // settings of the cycle after capture
       if (hit_valid[s1]) begin
-        hit_adapt[s1] = adapt_en;
+        hit_adapt[s1] = adapt_en && !adapt_mask[hit_lane[s1]];
         hit_mu[s1] = mu_shift;
       end
 
