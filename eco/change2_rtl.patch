# ============================================================================
# change2_rtl.patch : revision B0 sticky replay flag in STATUS
# ============================================================================

--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -83,6 +83,7 @@
 
   logic        malformed_flag;
   logic        zero_secret_flag;
+  logic        replay_flag;
   logic [15:8] status_clear;
   logic [15:8] status_sticky;
   logic [15:8] irq_sources;
@@ -94,15 +95,17 @@
     if (rst) begin
       malformed_flag   <= 1'b0;
       zero_secret_flag <= 1'b0;
+      replay_flag      <= 1'b0;
     end else begin
       malformed_flag   <= event_malformed | (malformed_flag & ~status_clear[8]);
       zero_secret_flag <= event_zero_secret | (zero_secret_flag & ~status_clear[9]);
+      replay_flag      <= event_replay | (replay_flag & ~status_clear[10]);
     end
   end
 
-  // Bits 15:10 have no flag yet. Keep the OR over the full byte as one
+  // Bits 15:11 have no flag yet. Keep the OR over the full byte as one
   // vector, so that a spare flop and a gate can add a source in metal.
-  assign status_sticky = {6'b0, zero_secret_flag, malformed_flag};
+  assign status_sticky = {5'b0, replay_flag, zero_secret_flag, malformed_flag};
   assign irq_sources   = status_sticky & irq_enable;
 
   always_ff @(posedge clk) begin
