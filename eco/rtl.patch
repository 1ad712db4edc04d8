diff -ruN a/rtl/dpd_capture.sv b/rtl/dpd_capture.sv
--- a/rtl/dpd_capture.sv
+++ b/rtl/dpd_capture.sv
@@ -14,6 +14,7 @@
   input  logic         scan_en,
   input  logic [15:0]  capture_dac_i,
   input  logic [15:0]  capture_dac_q,
+  input  logic         capture_dac_clamped,
   input  logic [11:0]  capture_supply,
   input  logic [15:0]  fb_sample_i,
   input  logic [15:0]  fb_sample_q,
@@ -28,6 +29,7 @@
   output logic         capture_busy,
   output logic         capture_done,
   output logic         capture_end,
+  output logic         output_clipped,
   output logic [127:0] out_read_data,
   output logic [127:0] fb_read_data,
   output logic [63:0]  supply_read_data
@@ -58,6 +60,7 @@
   // Sequencer
   logic       second_period;
   logic [1:0] feedback_select;
+  logic       output_hold_clamped;
   logic       output_write;
   logic [7:0] output_address;
   logic       feedback_write;
@@ -73,6 +76,8 @@
     .capture_busy     (capture_busy),
     .capture_done     (capture_done),
     .capture_end      (capture_end),
+    .output_clamped   (output_hold_clamped),
+    .output_clipped   (output_clipped),
     .second_period    (second_period),
     .feedback_select  (feedback_select),
     .output_write     (output_write),
@@ -107,18 +112,27 @@
   logic [127:0] feedback_hold;
   logic [47:0]  supply_hold;
 
+  // The feedback packer's clamp flag is unused, so synthesis removes its flops.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic feedback_hold_clamped;
+  /* verilator lint_on UNUSEDSIGNAL */
+
   dpd_sample_packer u_output_packer (
-    .clk    (packer_clock),
-    .phase  (phase),
-    .sample ({capture_dac_q, capture_dac_i}),
-    .hold   (output_hold)
+    .clk            (packer_clock),
+    .phase          (phase),
+    .sample         ({capture_dac_q, capture_dac_i}),
+    .sample_clamped (capture_dac_clamped),
+    .hold           (output_hold),
+    .hold_clamped   (output_hold_clamped)
   );
 
   dpd_sample_packer u_feedback_packer (
-    .clk    (packer_clock),
-    .phase  (phase),
-    .sample (feedback_aligned),
-    .hold   (feedback_hold)
+    .clk            (packer_clock),
+    .phase          (phase),
+    .sample         (feedback_aligned),
+    .sample_clamped (1'b0),
+    .hold           (feedback_hold),
+    .hold_clamped   (feedback_hold_clamped)
   );
 
   dpd_supply_packer u_supply_packer (
diff -ruN a/rtl/dpd_capture_control.sv b/rtl/dpd_capture_control.sv
--- a/rtl/dpd_capture_control.sv
+++ b/rtl/dpd_capture_control.sv
@@ -14,6 +14,8 @@
   output logic       capture_busy,
   output logic       capture_done,
   output logic       capture_end,
+  input  logic       output_clamped,
+  output logic       output_clipped,
   output logic       second_period,
   output logic [1:0] feedback_select,
   output logic       output_write,
@@ -35,6 +37,7 @@
       capture_busy <= 1'b0;
       capture_done <= 1'b0;
       capture_end <= 1'b0;
+      output_clipped <= 1'b0;
       output_write <= 1'b0;
       feedback_write <= 1'b0;
       supply_write <= 1'b0;
@@ -42,10 +45,16 @@
       capture_busy <= 1'b1;
       capture_done <= 1'b0;
       capture_end <= 1'b0;
+      output_clipped <= 1'b0;
       output_write <= 1'b0;
       feedback_write <= 1'b0;
       supply_write <= 1'b0;
     end else if (capture_busy) begin
+      // The flag takes the word that the output macro writes at this edge.
+      if (output_write && output_clamped) begin
+        output_clipped <= 1'b1;
+      end
+
       if (count == 10'd2) begin
         output_write <= 1'b1;
       end else if (output_write && output_address == 8'd255) begin
diff -ruN a/rtl/dpd_combiner.sv b/rtl/dpd_combiner.sv
--- a/rtl/dpd_combiner.sv
+++ b/rtl/dpd_combiner.sv
@@ -14,7 +14,8 @@
   input  logic               product_valid,
   output logic [15:0]        dac_i,
   output logic [15:0]        dac_q,
-  output logic               dac_valid
+  output logic               dac_valid,
+  output logic               dac_clamped
 );
 
   localparam int SUM_WIDTH = 35;
@@ -131,6 +132,7 @@
   logic [15:0] limited_q;
   logic [15:0] output_i;
   logic [15:0] output_q;
+  logic        output_clamped;
   logic        output_valid;
 
   assign high_total_i = high_sum_i + high_carry_i + HIGH_WIDTH'(low_total_i[LOW_WIDTH]);
@@ -147,6 +149,7 @@
   always_ff @(posedge clk_dpd) begin
     output_i <= overflow_i ? limited_i : total_i[29:14];
     output_q <= overflow_q ? limited_q : total_q[29:14];
+    output_clamped <= overflow_i | overflow_q;
   end
 
   always_ff @(posedge clk_dpd) begin
@@ -163,10 +166,12 @@
       dac_i <= 16'h0000;
       dac_q <= 16'h0000;
       dac_valid <= 1'b0;
+      dac_clamped <= 1'b0;
     end else begin
       dac_i <= output_valid ? output_i : 16'h0000;
       dac_q <= output_valid ? output_q : 16'h0000;
       dac_valid <= output_valid;
+      dac_clamped <= output_valid & output_clamped;
     end
   end
 
diff -ruN a/rtl/dpd_command_receiver.sv b/rtl/dpd_command_receiver.sv
--- a/rtl/dpd_command_receiver.sv
+++ b/rtl/dpd_command_receiver.sv
@@ -35,6 +35,7 @@
   output logic [7:0]   ctrl_address,
   input  logic         capture_busy,
   input  logic         capture_done,
+  input  logic         capture_output_clipped,
   input  logic [127:0] capture_out_data,
   input  logic [127:0] capture_fb_data,
   input  logic [63:0]  capture_supply_data,
@@ -101,7 +102,7 @@
   assign capture_read_go = state == EXECUTE && capture_read_command && cfg_ready && !engine_busy;
 
   // Status word; bit 6 belongs to hclk
-  assign status_word = {21'd0, correlator_peak_index, cfg_ready, 1'b0, correlator_update_saturated,
+  assign status_word = {20'd0, capture_output_clipped, correlator_peak_index, cfg_ready, 1'b0, correlator_update_saturated,
                         correlator_update_skipped, correlator_update_sent, capture_done,
                         correlator_busy, capture_busy};
 
diff -ruN a/rtl/dpd_ctrl.sv b/rtl/dpd_ctrl.sv
--- a/rtl/dpd_ctrl.sv
+++ b/rtl/dpd_ctrl.sv
@@ -48,6 +48,7 @@
   output logic [7:0]         ctrl_address,
   input  logic               capture_busy,
   input  logic               capture_done,
+  input  logic               capture_output_clipped,
   input  logic [127:0]       capture_out_data,
   input  logic [127:0]       capture_fb_data,
   input  logic [63:0]        capture_supply_data,
@@ -116,6 +117,7 @@
     .ctrl_address                (ctrl_address),
     .capture_busy                (capture_busy),
     .capture_done                (capture_done),
+    .capture_output_clipped      (capture_output_clipped),
     .capture_out_data            (capture_out_data),
     .capture_fb_data             (capture_fb_data),
     .capture_supply_data         (capture_supply_data),
diff -ruN a/rtl/dpd_datapath.sv b/rtl/dpd_datapath.sv
--- a/rtl/dpd_datapath.sv
+++ b/rtl/dpd_datapath.sv
@@ -36,6 +36,7 @@
   output logic               dac_valid,
   output logic [15:0]        capture_dac_i,
   output logic [15:0]        capture_dac_q,
+  output logic               capture_dac_clamped,
   output logic [11:0]        capture_supply,
   output logic [15:0]        fb_sample_i,
   output logic [15:0]        fb_sample_q
@@ -171,7 +172,8 @@
     .product_valid (valid_line[PRODUCT_STAGE]),
     .dac_i         (dac_i),
     .dac_q         (dac_q),
-    .dac_valid     (dac_valid)
+    .dac_valid     (dac_valid),
+    .dac_clamped   (capture_dac_clamped)
   );
 
   assign capture_dac_i = dac_i;
diff -ruN a/rtl/dpd_sample_packer.sv b/rtl/dpd_sample_packer.sv
--- a/rtl/dpd_sample_packer.sv
+++ b/rtl/dpd_sample_packer.sv
@@ -4,10 +4,13 @@
   input  logic         clk,
   input  logic [1:0]   phase,
   input  logic [31:0]  sample,
-  output logic [127:0] hold
+  input  logic         sample_clamped,
+  output logic [127:0] hold,
+  output logic         hold_clamped
 );
 
   logic [95:0] word;
+  logic        word_clamped;
 
   // Lanes 0 to 2 by phase
   always_ff @(posedge clk) begin
@@ -26,6 +29,14 @@
     end
   end
 
+  // Clamp flag of the four samples, loaded with the holding register
+  always_ff @(posedge clk) begin
+    word_clamped <= sample_clamped | (word_clamped & (phase != 2'd0));
+    if (phase == 2'd3) begin
+      hold_clamped <= word_clamped | sample_clamped;
+    end
+  end
+
 `ifndef SYNTHESIS
   // The gated clock can first run long after power-up, and on its first edge $past holds
   // no sample of this clock, so the check starts from its second edge.
@@ -41,7 +52,7 @@
 
   hold_loads_in_phase_3 : assert property (
     @(posedge clk) disable iff (!clock_seen)
-    !$stable(hold) |-> $past(phase) == 2'd3
+    !$stable({hold_clamped, hold}) |-> $past(phase) == 2'd3
   ) else $error("capture holding register loaded outside phase 3");
 `endif
 
diff -ruN a/rtl/urmia_dpd.sv b/rtl/urmia_dpd.sv
--- a/rtl/urmia_dpd.sv
+++ b/rtl/urmia_dpd.sv
@@ -105,12 +105,14 @@
   // Captures
   logic [15:0]  capture_dac_i;
   logic [15:0]  capture_dac_q;
+  logic         capture_dac_clamped;
   logic [11:0]  capture_supply;
   logic [15:0]  fb_sample_i;
   logic [15:0]  fb_sample_q;
   logic         capture_start;
   logic         capture_busy;
   logic         capture_done;
+  logic         capture_output_clipped;
   logic         ctrl_read;
   logic [1:0]   ctrl_macro;
   logic [7:0]   ctrl_address;
@@ -194,6 +196,7 @@
     .dac_valid        (dac_valid),
     .capture_dac_i    (capture_dac_i),
     .capture_dac_q    (capture_dac_q),
+    .capture_dac_clamped (capture_dac_clamped),
     .capture_supply   (capture_supply),
     .fb_sample_i      (fb_sample_i),
     .fb_sample_q      (fb_sample_q)
@@ -256,6 +259,7 @@
     .scan_en             (scan_en),
     .capture_dac_i       (capture_dac_i),
     .capture_dac_q       (capture_dac_q),
+    .capture_dac_clamped (capture_dac_clamped),
     .capture_supply      (capture_supply),
     .fb_sample_i         (fb_sample_i),
     .fb_sample_q         (fb_sample_q),
@@ -270,6 +274,7 @@
     .capture_busy        (capture_busy),
     .capture_done        (capture_done),
     .capture_end         (capture_end),
+    .output_clipped      (capture_output_clipped),
     .out_read_data       (out_read_data),
     .fb_read_data        (fb_read_data),
     .supply_read_data    (supply_read_data)
@@ -347,6 +352,7 @@
     .ctrl_address                (ctrl_address),
     .capture_busy                (capture_busy),
     .capture_done                (capture_done),
+    .capture_output_clipped      (capture_output_clipped),
     .capture_out_data            (out_read_data),
     .capture_fb_data             (fb_read_data),
     .capture_supply_data         (supply_read_data),
