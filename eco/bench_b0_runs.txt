# ============================================================================
# bench_b0_runs.txt : bench runs of revision B0, one a line
# ============================================================================
+test=workload
+test=contexts
+test=late_session
+test=issue_order
+test=replay
+test=burst
+test=malformed
+test=zero_secret
+test=registers
+test=resets
+test=random_start
+test=replay_flag
