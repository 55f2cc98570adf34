diff -ruN a/rtl/sqm_host_tx.sv b/rtl/sqm_host_tx.sv
--- a/rtl/sqm_host_tx.sv
+++ b/rtl/sqm_host_tx.sv
@@ -239,7 +239,9 @@
   source_t winner;
   logic    boundary;
 
-  assign boundary = !sending && !out_valid && !flush;
+  // No packet starts in the cycle in which a flush ends, because the sources
+  // that the flush returns are marked unwritten only at the end of it.
+  assign boundary = !sending && !out_valid && !flush && !flush_end;
 
   always_comb begin
     if (resp_valid) begin
@@ -301,11 +303,12 @@
   // ==========================================================================
 
   // With no word held, no packet open and no source asking, the builder
-  // holds every register.
+  // holds every register. The enable shares the boundary's gate, so it also
+  // covers the cycle in which a flush ends.
   logic builder_active;
   logic builder_clk;
 
-  assign builder_active = flush || out_valid || sending || resp_valid || dump_valid || flag_valid || status_pending;
+  assign builder_active = flush || flush_q || out_valid || sending || resp_valid || dump_valid || flag_valid || status_pending;
 
   sqm_clock_gate u_builder_gate (
     .clk         (clk),
