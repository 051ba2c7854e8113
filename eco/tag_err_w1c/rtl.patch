diff --git a/rtl/mfnr.sv b/rtl/mfnr.sv
--- a/rtl/mfnr.sv
+++ b/rtl/mfnr.sv
@@ -70,6 +70,7 @@ module mfnr
   logic      cfg_take;
   logic      cfg_active;
   logic      tag_err;
+  logic      tag_clear;
 
   mfnr_apb_regs u_apb_regs (
     .pclk           (pclk),
@@ -90,7 +91,8 @@ module mfnr
     .cfg_next_valid (cfg_next_valid),
     .cfg_take       (cfg_take),
     .cfg_active     (cfg_active),
-    .tag_err        (tag_err)
+    .tag_err        (tag_err),
+    .tag_clear      (tag_clear)
   );
 
   // INPUT
@@ -120,6 +122,7 @@ module mfnr
     .cfg_take       (cfg_take),
     .cfg_active     (cfg_active),
     .tag_err        (tag_err),
+    .tag_clear      (tag_clear),
     .out_valid      (beat_valid),
     .out_ready      (beat_ready),
     .out_sample     (beat_sample),
diff --git a/rtl/mfnr_apb_regs.sv b/rtl/mfnr_apb_regs.sv
--- a/rtl/mfnr_apb_regs.sv
+++ b/rtl/mfnr_apb_regs.sv
@@ -21,7 +21,8 @@ module mfnr_apb_regs
   output logic        cfg_next_valid,
   input  logic        cfg_take,
   input  logic        cfg_active,
-  input  logic        tag_err
+  input  logic        tag_err,
+  output logic        tag_clear
 );
 
   // REGISTER MAP
@@ -133,6 +134,15 @@ module mfnr_apb_regs
     end
   end
 
+  // TAG_ERR CLEAR REQUEST
+  // A write of 1 to STATUS bit 8 raises the request for one pclk cycle. It
+  // needs no reset, since no write completes while presetn holds pready low.
+  logic tag_clear_req;
+
+  always_ff @(posedge pclk) begin
+    tag_clear_req <= write && (word == WORD_STATUS) && apb_pwdata[8];
+  end
+
   // STATUS
   always_comb begin
     read_value = '0;
@@ -212,7 +222,7 @@ module mfnr_apb_regs
   assign need_next = !cfg_active && !cfg_next_valid && !ack_reg;
 
   assign core_enable = !rst_n || (req_seen != ack_reg) || cfg_take || (need_next != need_reg)
-                    || (cfg_active != active_reg) || (tag_err && !tag_err_reg);
+                    || (cfg_active != active_reg) || (tag_err != tag_err_reg);
 
   mfnr_clock_gate u_clock_gate (
     .clk         (clk),
@@ -242,7 +252,7 @@ module mfnr_apb_regs
       end
       need_reg    <= need_next;
       active_reg  <= cfg_active;
-      tag_err_reg <= tag_err_reg || tag_err;
+      tag_err_reg <= tag_err;
     end
   end
 
@@ -252,4 +262,26 @@ module mfnr_apb_regs
     end
   end
 
+  // TAG_ERR CLEAR
+  // The request is at least one pclk cycle long, so each clear gives one
+  // rising edge after the synchronizer and one clk cycle of tag_clear. These
+  // take no reset, so that the core reset neither drops nor repeats a clear.
+  logic tag_clear_seen;
+  logic tag_clear_last;
+
+  mfnr_sync #(
+    .WIDTH (1)
+  ) u_sync_clear (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (tag_clear_req),
+    .q     (tag_clear_seen)
+  );
+
+  always_ff @(posedge clk) begin
+    tag_clear_last <= tag_clear_seen;
+  end
+
+  assign tag_clear = tag_clear_seen && !tag_clear_last;
+
 endmodule
diff --git a/rtl/mfnr_axis_in.sv b/rtl/mfnr_axis_in.sv
--- a/rtl/mfnr_axis_in.sv
+++ b/rtl/mfnr_axis_in.sv
@@ -18,6 +18,7 @@ module mfnr_axis_in
   output logic             cfg_take,
   output logic             cfg_active,
   output logic             tag_err,
+  input  logic             tag_clear,
 
   output logic             out_valid,
   input  logic             out_ready,
@@ -37,7 +38,7 @@ module mfnr_axis_in
   logic enable;
   logic active;
 
-  assign enable = active | !rst_n;
+  assign enable = active | tag_clear | !rst_n;
 
   mfnr_clock_gate u_gate (
     .clk         (clk),
@@ -186,6 +187,8 @@ module mfnr_axis_in
       tag_err_q <= 1'b0;
     end else if (accept && !(tlast_ok && frame_ok && strip_ok && reserved_ok)) begin
       tag_err_q <= 1'b1;
+    end else if (tag_clear) begin
+      tag_err_q <= 1'b0;
     end
   end
 
