diff --git a/rtl/sqm_config.sv b/rtl/sqm_config.sv
index 4a144cb..e65bc30 100644
--- a/rtl/sqm_config.sv
+++ b/rtl/sqm_config.sv
@@ -79,6 +79,7 @@ module sqm_config #(
   localparam logic [5:0] ADDR_FLAGS                 = 6'h28;
   localparam logic [5:0] ADDR_BLANKED_COUNT         = 6'h29;
   localparam logic [5:0] ADDR_SAMPLES_IN            = 6'h2A;
+  localparam logic [5:0] ADDR_FLAG_LATCH            = 6'h2B;
 
   localparam logic [31:0] ID_VALUE   = 32'h53514D01;
   localparam logic [31:0] TAPS_VALUE = 32'(TAPS);
@@ -92,6 +93,7 @@ module sqm_config #(
   logic [31:0] write_data;
   logic        write_chan_enable;
   logic        write_prn;
+  logic        write_flag_latch;
   logic [3:0]  prn_channel;
   logic [15:0] blank_config;
   logic [8:0]  notch_config;
@@ -116,6 +118,7 @@ module sqm_config #(
   assign write_chan_enable = write_valid && (write_addr == ADDR_CHAN_ENABLE);
   assign write_prn         = write_valid && (write_addr >= ADDR_PRN_FIRST) && (write_addr <= ADDR_PRN_LAST);
   assign prn_channel       = 4'(write_addr - ADDR_PRN_FIRST);
+  assign write_flag_latch  = write_valid && (write_addr == ADDR_FLAG_LATCH);
 
   // ==========================================================================
   // Register bank clock
@@ -227,6 +230,25 @@ module sqm_config #(
     end
   end
 
+  // ==========================================================================
+  // Latched flags
+  // ==========================================================================
+
+  logic [31:0] flag_latch;
+  logic [31:0] flag_clear;
+
+  assign flag_clear = write_flag_latch ? write_data : 32'd0;
+
+  // The latch runs on the ungated clock, because a flag can rise in any
+  // cycle. A flag that is high in the cycle of its clear keeps its bit.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flag_latch <= '0;
+    end else begin
+      flag_latch <= flags | (flag_latch & ~flag_clear);
+    end
+  end
+
   // ==========================================================================
   // Read mux
   // ==========================================================================
@@ -286,6 +308,7 @@ module sqm_config #(
                          ({32{read_select[ADDR_METRIC_CONFIG]}}         & {25'd0, metric_config})  |
                          ({32{read_select[ADDR_ENERGY_LIMIT]}}          & energy_limit)            |
                          ({32{read_select[ADDR_FLAGS]}}                 & flags)                   |
+                         ({32{read_select[ADDR_FLAG_LATCH]}}            & flag_latch)              |
                          ({32{read_select[ADDR_MALFORMED_COUNT]}}       & malformed_count);
     end
   end
diff --git a/rtl/sqm_host_rx.sv b/rtl/sqm_host_rx.sv
index 39aac2c..6057f3f 100644
--- a/rtl/sqm_host_rx.sv
+++ b/rtl/sqm_host_rx.sv
@@ -127,7 +127,8 @@ module sqm_host_rx (
 
   assign in_writable_registers = in_registers &&
                                  (((address[5:0] >= 6'h02) && (last_address[5:0] <= 6'h0E)) ||
-                                  ((address[5:0] >= 6'h10) && (last_address[5:0] <= 6'h15)));
+                                  ((address[5:0] >= 6'h10) && (last_address[5:0] <= 6'h15)) ||
+                                  ((address[5:0] == 6'h2B) && (last_address[5:0] == 6'h2B)));
 
   // Host-owned context words are the first word of each channel area (21 * ch)
   always_comb begin
