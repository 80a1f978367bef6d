# ============================================================================
# bench_b0_runs.txt : bench runs of revision B0, one a line
# ============================================================================
+test=workload
+test=latency
+test=contexts
+test=late_session
# Sign-off allows twelve runs, so the directed tests of both changes share one
+test=issue_order +test_next=replay_flag
+test=replay
+test=burst
+test=malformed
+test=zero_secret
+test=registers
+test=resets
+test=random_start
