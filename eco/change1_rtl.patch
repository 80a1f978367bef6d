# ============================================================================
# change1_rtl.patch : revision B0 issue order in the scheduler
# ============================================================================

--- a/rtl/session_scheduler.sv
+++ b/rtl/session_scheduler.sv
@@ -167,13 +167,34 @@
   // Queue select
   // --------------------------------------------------------------------------
 
-  // Revision A0 gives key generation precedence. The select is kept as one
-  // two-way choice on issue_shared so that a later revision can also weigh
-  // chosen_busy here.
-  logic issue_shared;
-  logic issue_candidate;
+  // Key generation goes first unless every lane had more than 12 of its 16
+  // contexts busy in the cycle before, and then a waiting shared secret is
+  // taken. The compare reads the busy_count registers rather than
+  // chosen_busy, because chosen_busy has no load in revision A0 and
+  // synthesis removes it. Its result is registered in lanes_crowded,
+  // because the spare gates that build it in metal cannot reach the select
+  // in the same cycle.
+  logic [LANES-1:0] lane_crowded;
+  logic             every_lane_crowded;
+  logic             lanes_crowded;
+  logic             issue_shared;
+  logic             issue_candidate;
 
-  assign issue_shared    = shared_pending & ~keygen_pending;
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_crowded
+    assign lane_crowded[lane] = busy_count[lane] > 5'd12;
+  end
+
+  assign every_lane_crowded = &lane_crowded;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lanes_crowded <= 1'b0;
+    end else begin
+      lanes_crowded <= every_lane_crowded;
+    end
+  end
+
+  assign issue_shared    = shared_pending & (~keygen_pending | lanes_crowded);
   assign issue_candidate = issue_shared ? shared_wait[scan_slot] : keygen_wait[scan_slot];
 
   // --------------------------------------------------------------------------
