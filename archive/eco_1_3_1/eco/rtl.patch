diff -ruN a/rtl/sqm.sv b/rtl/sqm.sv
--- a/rtl/sqm.sv
+++ b/rtl/sqm.sv
@@ -453,6 +453,7 @@
   logic [2:0]  notch_alpha;
   logic [3:0]  notch_hold;
   logic        notch_enable;
+  logic        notch_measure;
   logic [15:0] notch_thresh;
   logic [15:0] floor_up;
   logic [15:0] floor_down;
@@ -502,6 +503,7 @@
     .notch_alpha           (notch_alpha),
     .notch_hold            (notch_hold),
     .notch_enable          (notch_enable),
+    .notch_measure         (notch_measure),
     .notch_thresh          (notch_thresh),
     .floor_up              (floor_up),
     .floor_down            (floor_down),
@@ -649,6 +651,7 @@
     .notch_alpha          (notch_alpha),
     .notch_hold           (notch_hold),
     .notch_enable         (notch_enable),
+    .notch_measure        (notch_measure),
     .notch_thresh         (notch_thresh),
     .floor_up             (floor_up),
     .floor_down           (floor_down),
diff -ruN a/rtl/sqm_config.sv b/rtl/sqm_config.sv
--- a/rtl/sqm_config.sv
+++ b/rtl/sqm_config.sv
@@ -43,6 +43,7 @@
   output logic [2:0]  notch_alpha,
   output logic [3:0]  notch_hold,
   output logic        notch_enable,
+  output logic        notch_measure,
   output logic [15:0] notch_thresh,
   output logic [15:0] floor_up,
   output logic [15:0] floor_down,
@@ -81,7 +82,7 @@
   localparam logic [5:0] ADDR_SAMPLES_IN            = 6'h2A;
   localparam logic [5:0] ADDR_FLAG_LATCH            = 6'h2B;
 
-  localparam logic [31:0] ID_VALUE   = 32'h53514D01;
+  localparam logic [31:0] ID_VALUE   = 32'h53514D02;
   localparam logic [31:0] TAPS_VALUE = 32'(TAPS);
 
   // ==========================================================================
@@ -188,7 +189,7 @@
           blank_config <= write_data[15:0];
         end
         ADDR_NOTCH_CONFIG: begin
-          notch_config <= {write_data[8:4], 1'b0, write_data[2:0]};
+          notch_config <= write_data[8:0];
         end
         ADDR_NOTCH_THRESH: begin
           notch_thresh <= write_data[15:0];
@@ -215,6 +216,7 @@
   assign notch_alpha        = notch_config[2:0];
   assign notch_hold         = notch_config[7:4];
   assign notch_enable       = notch_config[8];
+  assign notch_measure      = notch_config[3];
   assign metric_shift       = metric_config[3:0];
   assign metric_persistence = metric_config[6:4];
 
diff -ruN a/rtl/sqm_fft_sequencer.sv b/rtl/sqm_fft_sequencer.sv
--- a/rtl/sqm_fft_sequencer.sv
+++ b/rtl/sqm_fft_sequencer.sv
@@ -19,6 +19,7 @@
   input  logic [2:0]  notch_alpha,
   input  logic [3:0]  notch_hold,
   input  logic        notch_enable,
+  input  logic        notch_measure,
   input  logic [15:0] notch_thresh,
   input  logic [15:0] floor_up,
   input  logic [15:0] floor_down,
@@ -379,6 +380,7 @@
     .notch_alpha    (notch_alpha),
     .notch_hold     (notch_hold),
     .notch_enable   (notch_enable),
+    .notch_measure  (notch_measure),
     .notch_thresh   (notch_thresh),
     .floor_up       (floor_up),
     .floor_down     (floor_down),
diff -ruN a/rtl/sqm_notch.sv b/rtl/sqm_notch.sv
--- a/rtl/sqm_notch.sv
+++ b/rtl/sqm_notch.sv
@@ -11,6 +11,7 @@
   input  logic [2:0]  notch_alpha,
   input  logic [3:0]  notch_hold,
   input  logic        notch_enable,
+  input  logic        notch_measure,
   input  logic [15:0] notch_thresh,
   input  logic [15:0] floor_up,
   input  logic [15:0] floor_down,
@@ -41,6 +42,7 @@
   logic [2:0]  alpha;
   logic [3:0]  hold;
   logic        enable;
+  logic        measure;
   logic [15:0] thresh;
   logic [15:0] step_up;
   logic [15:0] step_down;
@@ -50,6 +52,7 @@
       alpha     <= 3'd0;
       hold      <= 4'd0;
       enable    <= 1'b0;
+      measure   <= 1'b0;
       thresh    <= 16'd0;
       step_up   <= 16'd0;
       step_down <= 16'd0;
@@ -57,6 +60,7 @@
       alpha     <= notch_alpha;
       hold      <= notch_hold;
       enable    <= notch_enable;
+      measure   <= notch_measure;
       thresh    <= notch_thresh;
       step_up   <= floor_up;
       step_down <= floor_down;
@@ -182,33 +186,43 @@
 
   // Both bins of a pair compare against the floor left by the pair before
   assign floor_limit = {1'b0, floor_level} + {1'b0, thresh};
-  assign hit_lo      = enable & ({1'b0, smooth_lo, 4'b0000} > floor_limit);
-  assign hit_hi      = enable & ({1'b0, smooth_hi, 4'b0000} > floor_limit);
+  assign hit_lo      = (enable | measure) & ({1'b0, smooth_lo, 4'b0000} > floor_limit);
+  assign hit_hi      = (enable | measure) & ({1'b0, smooth_hi, 4'b0000} > floor_limit);
 
-  // A bin still on hold is zeroed only while the notch is enabled
-  assign zero_next_lo = enable & (hit_lo | (smooth_hold_lo != 4'd0));
-  assign zero_next_hi = enable & (hit_hi | (smooth_hold_hi != 4'd0));
+  // A bin still on hold is detected only while enabled or measuring
+  assign zero_next_lo = (enable | measure) & (hit_lo | (smooth_hold_lo != 4'd0));
+  assign zero_next_hi = (enable | measure) & (hit_hi | (smooth_hold_hi != 4'd0));
 
   assign hold_next_lo = hit_lo ? hold : ((smooth_hold_lo == 4'd0) ? 4'd0 : smooth_hold_lo - 4'd1);
   assign hold_next_hi = hit_hi ? hold : ((smooth_hold_hi == 4'd0) ? 4'd0 : smooth_hold_hi - 4'd1);
 
+  logic        detect_lo;
+  logic        detect_hi;
   logic        decide_first;
   logic        decide_last;
   logic        decide_valid;
   logic [23:0] decide_energy_lo;
   logic [23:0] decide_energy_hi;
 
+  // Zeroing takes enable alone, while the bin count takes every detected bin,
+  // so measure mode counts without zeroing. The enable gate sits on the
+  // smooth_valid term, whose inputs both come from registers, to keep it off
+  // the floor compare path.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       zero_lo      <= 1'b0;
       zero_hi      <= 1'b0;
+      detect_lo    <= 1'b0;
+      detect_hi    <= 1'b0;
       bin_write    <= 1'b0;
       decide_valid <= 1'b0;
       decide_first <= 1'b0;
       decide_last  <= 1'b0;
     end else begin
-      zero_lo      <= smooth_valid & zero_next_lo;
-      zero_hi      <= smooth_valid & zero_next_hi;
+      zero_lo      <= (smooth_valid & enable) & zero_next_lo;
+      zero_hi      <= (smooth_valid & enable) & zero_next_hi;
+      detect_lo    <= smooth_valid & zero_next_lo;
+      detect_hi    <= smooth_valid & zero_next_hi;
       bin_write    <= smooth_valid;
       decide_valid <= smooth_valid;
       decide_first <= smooth_first;
@@ -242,7 +256,7 @@
       pair_sum_valid <= decide_valid;
       pair_sum_first <= decide_first;
       pair_sum_last  <= decide_last;
-      pair_bins      <= {1'b0, zero_lo} + {1'b0, zero_hi};
+      pair_bins      <= {1'b0, detect_lo} + {1'b0, detect_hi};
     end
   end
 
