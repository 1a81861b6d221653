--- a/rtl/evb.sv
+++ b/rtl/evb.sv
@@ -192,6 +192,7 @@
 
   // configuration and counter events
   logic              age_enable;
+  logic              evict_err;
   logic [15:0]       age_tick;
   logic [AGE_W-1:0]  age_limit;
   logic [LINKS-1:0]  cnt_fragment;
@@ -509,6 +510,7 @@
     .out_err      (out_err),
     .out_link     (out_link),
     .out_ready    (out_ready),
+    .evict_err    (evict_err),
     .cnt_event_out(cnt_event_out)
   );
 
@@ -550,6 +552,7 @@
     .hs_ack         (hs_ack),
     .hs_rdata       (hs_rdata),
     .age_enable     (age_enable),
+    .evict_err      (evict_err),
     .age_tick       (age_tick),
     .age_limit      (age_limit),
     .cnt_fragment   (cnt_fragment),
--- a/rtl/evb_control.sv
+++ b/rtl/evb_control.sv
@@ -15,6 +15,7 @@
 
   // configuration
   output logic              age_enable,
+  output logic              evict_err,
   output logic [15:0]       age_tick,
   output logic [AGE_W-1:0]  age_limit,
 
@@ -231,6 +232,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      evict_err <= 1'b0;
+    end else if (write_ctrl) begin
+      evict_err <= access_wdata[1];
+    end
+  end
+
   evb_clock_gate u_age_tick_gate (
     .clk        (clk),
     .enable     (write_age_tick || in_reset),
@@ -340,7 +349,7 @@
   always_comb begin
     read_value = '0;
     case (access_addr)
-      CTRL_WORD: read_value = 32'(age_enable);
+      CTRL_WORD: read_value = {30'd0, evict_err, age_enable};
       AGE_TICK_WORD: read_value = 32'(age_tick);
       AGE_LIMIT_WORD: read_value = 32'(age_limit);
       MBIST_WORD: read_value = {13'd0, mbist_running, mbist_fail, mbist_done, 4'd0, bist_fail};
--- a/rtl/evb_output.sv
+++ b/rtl/evb_output.sv
@@ -38,6 +38,9 @@
   output logic [2:0]                   out_link,
   input  logic                         out_ready,
 
+  // configuration
+  input  logic                         evict_err,
+
   output logic                         cnt_event_out
 );
 
@@ -632,7 +635,7 @@
       out_data <= beat_header ? header_beat : store_data;
       out_link <= beat_header ? 3'd0 : beat_link;
       out_last <= final_beat;
-      out_err <= final_beat & context_err[beat_sel];
+      out_err <= final_beat & (context_err[beat_sel] | (evict_err & context_evicted[beat_sel]));
       final_index <= context_index[beat_sel];
     end
   end
