diff -ru a/rtl/tieq_ahb_slave.sv b/rtl/tieq_ahb_slave.sv
--- a/rtl/tieq_ahb_slave.sv	2026-12-24 10:52:42.666013103 +0000
+++ b/rtl/tieq_ahb_slave.sv	2026-12-24 10:52:42.943599631 +0000
@@ -36,13 +36,14 @@
   input  logic        smp_rst_n
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5445, 8'h01, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h5445, 8'h02, 8'(TAPS)};
 
   logic        ack_sync;
   logic        smp_ready;
   logic        transfer;
   logic        is_id;
   logic        is_register;
+  logic        is_adapt_mask;
   logic        is_mse;
   logic        is_coef;
   logic        is_bank;
@@ -74,6 +75,7 @@
   assign transfer = hsel && hready && htrans[1];
   assign is_id = (haddr[13:2] == 12'd0);
   assign is_register = (haddr[13:5] == 9'd0) && !is_id;
+  assign is_adapt_mask = (haddr[13:2] == 12'd8);
   assign is_mse = (haddr[13:5] == 9'd2);
   assign is_coef = (haddr[13:8] == 6'b010000) && ({1'b0, haddr[4:2]} < 4'(TAPS));
   assign is_bank = haddr[13] && (haddr[4:2] < 3'd6);
@@ -81,7 +83,7 @@
 
   assign bad = (hsize != 3'b010)
                || (haddr[1:0] != 2'b00)
-               || !(is_id || is_register || is_mse || is_coef || is_bank)
+               || !(is_id || is_register || is_adapt_mask || is_mse || is_coef || is_bank)
                || (hwrite && read_only)
                || (!is_id && !smp_ready);
 
diff -ru a/rtl/tieq_ctrl.sv b/rtl/tieq_ctrl.sv
--- a/rtl/tieq_ctrl.sv	2026-12-24 10:52:42.665768688 +0000
+++ b/rtl/tieq_ctrl.sv	2026-12-24 10:52:42.944229076 +0000
@@ -20,6 +20,7 @@
 
   // settings
   output logic        adapt_en,
+  output logic [7:0]  adapt_mask,
   output logic        ctrl_hold,
   output logic [3:0]  mu_shift,
   output logic [3:0]  mse_wlog2,
@@ -79,6 +80,7 @@
   logic        req_fell;
 
   logic        is_register;
+  logic        is_adapt_mask;
   logic        is_mse;
   logic        is_coef;
   logic        is_bank;
@@ -123,6 +125,7 @@
 
   // Decode of the held address
   assign is_register = (hold_addr[11:3] == 9'd0);
+  assign is_adapt_mask = (hold_addr == 12'd8);
   assign is_mse = (hold_addr[11:3] == 9'd2);
   assign is_coef = (hold_addr[11:10] == 2'b01);
   assign is_bank = hold_addr[11];
@@ -195,6 +198,8 @@
     read_value = '0;
     if (is_mse) begin
       read_value = {8'd0, mse_value};
+    end else if (is_adapt_mask) begin
+      read_value = {24'd0, adapt_mask};
     end else begin
       case (hold_addr[2:0])
         ADDR_CTRL:           read_value = {20'd0, mse_wlog2, mu_shift, 2'd0, ctrl_hold, adapt_en};
@@ -227,6 +232,17 @@
     end
   end
 
+  // ADAPT_MASK
+  // A register access outside the first eight words, so write_strobe leaves
+  // it out and it is written here on its own decode.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      adapt_mask <= '0;
+    end else if (take_register && hold_write && is_adapt_mask) begin
+      adapt_mask <= hold_wdata[7:0];
+    end
+  end
+
   // REF_CFG, with REF_LATENCY clamped
   assign ref_cfg_write = write_strobe && (hold_addr[2:0] == ADDR_REF_CFG);
 
diff -ru a/rtl/tieq_top.sv b/rtl/tieq_top.sv
--- a/rtl/tieq_top.sv	2026-12-24 10:52:42.666163024 +0000
+++ b/rtl/tieq_top.sv	2026-12-24 14:33:21.103655420 +0000
@@ -86,6 +86,7 @@
   logic [31:0] rdata;
 
   logic        adapt_en;
+  logic [7:0]  adapt_mask;
   logic        ctrl_hold;
   logic [3:0]  mu_shift;
   logic [3:0]  mse_wlog2;
@@ -160,6 +161,7 @@
     .ack           (ack),
     .rdata         (rdata),
     .adapt_en      (adapt_en),
+    .adapt_mask    (adapt_mask),
     .ctrl_hold     (ctrl_hold),
     .mu_shift      (mu_shift),
     .mse_wlog2     (mse_wlog2),
@@ -239,6 +241,20 @@
     .hold_skip   (hold_skip)
   );
 
+  // Adaptation enable of each partition, in the cycle of its hit
+  // Partition q owns phases 2q and 2q+1, so the hit's phase bit picks one of
+  // two enables. Both are formed from registers ahead of the select, so the
+  // phase register sees one gate before the wire to the partition. The
+  // partition samples the net only together with a hit.
+  logic [3:0] part_adapt_en;
+  logic [7:0] phase_adapt_en;
+
+  assign phase_adapt_en = {8{adapt_en}} & ~adapt_mask;
+
+  for (genvar part = 0; part < 4; part++) begin : g_part_adapt
+    assign part_adapt_en[part] = hit_phase ? phase_adapt_en[2 * part + 1] : phase_adapt_en[2 * part];
+  end
+
   // Profile bank
   logic [3:0]          prof_valid;
   logic                prof_phase;
@@ -316,7 +332,7 @@
     .ref_epoch    (hit_epoch),
     .ref_data     (hit_data),
     .cfg_mu_shift (mu_shift),
-    .cfg_adapt_en (adapt_en),
+    .cfg_adapt_en (part_adapt_en[0]),
     .prof_valid   (prof_valid[0]),
     .prof_phase   (prof_phase),
     .prof_data    (prof_data),
@@ -350,7 +366,7 @@
     .ref_epoch    (hit_epoch),
     .ref_data     (hit_data),
     .cfg_mu_shift (mu_shift),
-    .cfg_adapt_en (adapt_en),
+    .cfg_adapt_en (part_adapt_en[1]),
     .prof_valid   (prof_valid[1]),
     .prof_phase   (prof_phase),
     .prof_data    (prof_data),
@@ -384,7 +400,7 @@
     .ref_epoch    (hit_epoch),
     .ref_data     (hit_data),
     .cfg_mu_shift (mu_shift),
-    .cfg_adapt_en (adapt_en),
+    .cfg_adapt_en (part_adapt_en[2]),
     .prof_valid   (prof_valid[2]),
     .prof_phase   (prof_phase),
     .prof_data    (prof_data),
@@ -418,7 +434,7 @@
     .ref_epoch    (hit_epoch),
     .ref_data     (hit_data),
     .cfg_mu_shift (mu_shift),
-    .cfg_adapt_en (adapt_en),
+    .cfg_adapt_en (part_adapt_en[3]),
     .prof_valid   (prof_valid[3]),
     .prof_phase   (prof_phase),
     .prof_data    (prof_data),
