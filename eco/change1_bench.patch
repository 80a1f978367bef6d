# ============================================================================
# change1_bench.patch : B0 issue order bench run, and two-test runs
# ============================================================================

--- a/tb/kex_engine_tb.sv
+++ b/tb/kex_engine_tb.sv
@@ -45,6 +45,7 @@
   localparam int F_SALT_B       = 11;
   localparam int F_CORE_RESET   = 12;
   localparam int F_LONG         = 13;
+  localparam int F_LOOSE        = 14;
 
   localparam int MAX_BEATS   = 16384;
   localparam int MAX_PACKETS = 2048;
@@ -183,6 +184,8 @@
   longint core_cycle;
   longint fab_cycle;
   longint watchdog_cycles;
+  longint earlier_cycles;
+  int     earlier_errors;
   bit     armed;
   bit     require_complete;
   int     lanes;
@@ -392,6 +395,8 @@
       end else if (packet_cancelled[index]) begin
         fail($sformatf("output for session tag 0x%04h after a core reset cleared it", data[31:16]));
         out_ignored = 1'b1;
+      end else if (flags_of(index)[F_LOOSE]) begin
+        out_ignored = 1'b1;
       end else if (out_type == TYPE_SERVER_HELLO) begin
         if (!flags_of(index)[F_SERVER_HELLO] || packet_server_hello[index]) begin
           fail($sformatf("unexpected ServerHello for packet %0d (tag 0x%04h), expected reason 0x%02h",
@@ -478,7 +483,7 @@
     int index;
     logic [511:0] expected;
     index = lookup_tag(install_data[487:472], "install record");
-    if (index < 0) return;
+    if (index < 0 || flags_of(index)[F_LOOSE]) return;
     expected = record_of(index);
     if (packet_cancelled[index]) begin
       fail($sformatf("install record for packet %0d after a core reset cleared it", index));
@@ -1124,7 +1129,7 @@
     return missing;
   endfunction
 
-  function automatic void finish_run();
+  function automatic void close_test();
     int missing;
     missing = missing_outputs();
     if (missing != 0) begin
@@ -1132,8 +1137,12 @@
     end
     $display("SUMMARY [%0s] core cycles %0d, packets sent %0d of %0d, ServerHellos %0d, installs %0d, rejects %0d/%0d/%0d (replay/malformed/zero), errors %0d",
              test_name, core_cycle, sent_packets, packet_count, seen_server_hellos, seen_installs,
-             seen_replays, seen_malformed, seen_zero, errors);
-    $display("FIGURE cycles %0d", core_cycle);
+             seen_replays, seen_malformed, seen_zero, errors - earlier_errors);
+  endfunction
+
+  function automatic void finish_run();
+    close_test();
+    $display("FIGURE cycles %0d", earlier_cycles + core_cycle);
     if (errors == 0) $display("BENCH PASS");
     else             $display("BENCH FAIL");
     $finish;
@@ -1430,6 +1439,258 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // issue_order: job kind chosen at 12 and 13 busy contexts (revision B0)
+  // --------------------------------------------------------------------------
+
+  // Puts count ClientHellos of the bench's own ahead of the loaded case, as
+  // load for the lanes. Their outputs are taken without comparison, and
+  // their entropy words are random.
+  task automatic add_load_sessions(input int count);
+    int packet;
+
+    for (int beat = beat_count - 1; beat >= 0; beat--) hello_mem[beat + 9 * count] = hello_mem[beat];
+    for (int index = packet_count - 1; index >= 0; index--) expect_mem[index + count] = expect_mem[index];
+    for (int word = entropy_count - 1; word >= 0; word--) entropy_mem[word + 8 * count] = entropy_mem[word];
+    beat_count += 9 * count;
+    packet_count += count;
+    entropy_count += 8 * count;
+
+    tag_index.delete();
+    for (int index = count; index < packet_count; index++) tag_index[int'(tag_of(index))] = index;
+    for (int index = 0; index < count; index++) begin
+      logic [15:0] tag;
+      logic [23:0] handle;
+      do tag = 16'($urandom); while (tag == 16'h0 || tag_index.exists(int'(tag)));
+      handle = 24'($urandom);
+      tag_index[int'(tag)] = index;
+      expect_mem[index] = '0;
+      expect_mem[index][63:0] = {8'h00, handle, tag, 16'h0} | (64'h1 << F_LOOSE);
+      hello_mem[9 * index] = {4'h0, 8'hFF, 8'h01, handle, tag, 8'h00, 8'h01};
+      for (int beat = 1; beat < 9; beat++)
+        hello_mem[9 * index + beat] = {4'(beat == 8), 8'hFF, $urandom, $urandom};
+      for (int word = 0; word < 8; word++) entropy_mem[8 * index + word] = {$urandom, $urandom};
+    end
+
+    packet = 0;
+    packet_first_beat[0] = 0;
+    for (int beat = 0; beat < beat_count; beat++) begin
+      if (hello_mem[beat][72]) begin
+        packet++;
+        packet_first_beat[packet] = beat + 1;
+      end
+    end
+  endtask
+
+  // Lane and kind of each probe job. The lane with the most free contexts
+  // takes a job, the lowest on a tie. With both kinds waiting, revision B0
+  // starts the shared secret first when every lane is at 13 or more, and
+  // A0 always starts the key generation first.
+  int issue_busy   [5];
+  int probe_level  [$];
+  int probe_first  [$];
+  int probe_second [$];
+  int probe_keygen [$];
+
+  function automatic int least_busy_lane();
+    int lane;
+    lane = 0;
+    for (int index = 1; index < LANES; index++)
+      if (issue_busy[index] < issue_busy[lane]) lane = index;
+    return lane;
+  endfunction
+
+  function automatic void plan_probes(input int load, input int probes, input bit b0_order);
+    int first;
+    int second;
+    bit shared_first;
+
+    for (int lane = 0; lane < 5; lane++) issue_busy[lane] = spread_of(2 * load, lane);
+    probe_level.delete();
+    probe_first.delete();
+    probe_second.delete();
+    probe_keygen.delete();
+    for (int probe = 0; probe < probes; probe++) begin
+      first = least_busy_lane();
+      probe_level.push_back(issue_busy[first]);
+      shared_first = b0_order && issue_busy[first] > 12;
+      issue_busy[first]++;
+      second = least_busy_lane();
+      issue_busy[second]++;
+      probe_first.push_back(first);
+      probe_second.push_back(second);
+      probe_keygen.push_back(shared_first ? second : first);
+    end
+  endfunction
+
+  function automatic int fewest_busy();
+    int lowest;
+    lowest = issue_busy[0];
+    for (int lane = 1; lane < LANES; lane++)
+      if (issue_busy[lane] < lowest) lowest = issue_busy[lane];
+    return lowest;
+  endfunction
+
+  // A probe's order shows when its two jobs end on lanes of different final
+  // load, one with the fewest jobs and one with more.
+  function automatic bit order_visible(input int probe);
+    return (issue_busy[probe_first[probe]] == fewest_busy()) != (issue_busy[probe_second[probe]] == fewest_busy());
+  endfunction
+
+  task automatic read_busy(output int busy [5]);
+    logic [31:0] lane_status [2];
+    reg_read(REG_LANE_STATUS0, lane_status[0]);
+    lane_status[1] = 32'h0;
+    if (LANES > 4) reg_read(REG_LANE_STATUS1, lane_status[1]);
+    for (int lane = 0; lane < 5; lane++)
+      busy[lane] = (lane < 4) ? int'(lane_status[0][8 * lane +: 5]) : int'(lane_status[1][4:0]);
+  endtask
+
+  // Job order is not visible when jobs start, so the run makes it show when
+  // they end. Load sessions put 10 jobs on every lane, then probe sessions
+  // get their entropy one at a time, so that each probe's two jobs wait
+  // together and its first issue is the choice under test. Probes are added
+  // until the lanes end unequal and a choice at 12 and one at 13 have their
+  // jobs on lanes of different load.
+  //
+  // A lane's contexts share its multiplier, so the lanes with the fewest
+  // jobs empty well before any job ends on a fuller lane. A key generation
+  // frees its context before its ServerHello is sent. A probe's ServerHello
+  // read while every fuller lane is still full thus puts its key generation
+  // on a lane with the fewest jobs, and one not yet sent at the first end
+  // on a fuller lane puts it on a fuller lane.
+  task automatic run_issue_order();
+    bit     b0_order;
+    int     load;
+    int     probes;
+    int     lowest;
+    int     highest;
+    int     remaining;
+    int     busy [5];
+    int     expected [5];
+    bit     shown [$];
+    int     early [$];
+    longint seen_cycle [$];
+    bit     shows_12;
+    bit     shows_13;
+    bit     fuller_lanes_full;
+    longint start;
+    string  counts;
+
+    b0_order = !$test$plusargs("revision=A0");
+    require_complete = 1'b0;
+    load_case("workload");
+    power_up(10);
+    read_id();
+    load = 5 * LANES;
+    add_load_sessions(load);
+
+    // Fewest probes that show a choice at 12 and one at 13
+    probes = 0;
+    for (int count = 1; count <= packet_count - load && load + count <= 64 && 2 * (load + count) <= 16 * LANES; count++) begin
+      shows_12 = 1'b0;
+      shows_13 = 1'b0;
+      plan_probes(load, count, b0_order);
+      for (int probe = 0; probe < count; probe++) begin
+        if (probe_level[probe] == 12 && order_visible(probe)) shows_12 = 1'b1;
+        if (probe_level[probe] == 13 && order_visible(probe)) shows_13 = 1'b1;
+      end
+      if (shows_12 && shows_13) begin
+        probes = count;
+        break;
+      end
+    end
+    if (probes == 0) begin
+      fail($sformatf("no set of probe sessions shows the job order at %0d lanes", LANES));
+      return;
+    end
+    plan_probes(load, probes, b0_order);
+    lowest = fewest_busy();
+    highest = 0;
+    for (int lane = 0; lane < LANES; lane++) if (issue_busy[lane] > highest) highest = issue_busy[lane];
+    watchdog_cycles = core_cycle + 90_000 * longint'(highest + 1);
+
+    // Load, then the probes one at a time
+    entropy_limit = 8 * load;
+    configure(1'b0, 32'h0);
+    release_packets(load + probes);
+    wait_spread(2 * load, 40_000, "load sessions in their multiplies");
+    for (int lane = 0; lane < 5; lane++) expected[lane] = spread_of(2 * load, lane);
+    for (int probe = 0; probe < probes; probe++) begin
+      entropy_limit = 8 * (load + probe + 1);
+      expected[probe_first[probe]]++;
+      expected[probe_second[probe]]++;
+      start = core_cycle;
+      forever begin
+        int total;
+        read_busy(busy);
+        total = 0;
+        for (int lane = 0; lane < 5; lane++) total += busy[lane];
+        if (total >= 2 * (load + probe + 1)) break;
+        if (core_cycle - start > 20_000) begin
+          fail($sformatf("probe %0d: %0d jobs busy after 20,000 cycles, expected %0d", probe, total, 2 * (load + probe + 1)));
+          break;
+        end
+      end
+      counts = "";
+      for (int lane = 0; lane < LANES; lane++) counts = {counts, $sformatf(" %0d", busy[lane])};
+      note($sformatf("probe %0d chose at %0d busy, jobs on lanes %0d and %0d, key generation expected on lane %0d; busy by lane%0s",
+                     probe, probe_level[probe], probe_first[probe], probe_second[probe], probe_keygen[probe], counts));
+      for (int lane = 0; lane < 5; lane++)
+        if (busy[lane] != expected[lane])
+          fail($sformatf("probe %0d: lane %0d has %0d busy contexts, expected %0d", probe, lane, busy[lane], expected[lane]));
+    end
+
+    // Each probe's ServerHello against the ends on the fuller lanes
+    for (int probe = 0; probe < probes; probe++) begin
+      early.push_back(-1);
+      seen_cycle.push_back(0);
+    end
+    forever begin
+      shown.delete();
+      for (int probe = 0; probe < probes; probe++) shown.push_back(packet_server_hello[load + probe]);
+      read_busy(busy);
+      fuller_lanes_full = 1'b1;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (busy[lane] > issue_busy[lane]) fail($sformatf("lane %0d took a job after the probes", lane));
+        if (issue_busy[lane] > lowest && busy[lane] < issue_busy[lane]) fuller_lanes_full = 1'b0;
+      end
+      for (int probe = 0; probe < probes; probe++) begin
+        if (early[probe] >= 0 || !shown[probe]) continue;
+        if (fuller_lanes_full) begin
+          early[probe] = 1;
+          seen_cycle[probe] = core_cycle;
+        end
+        else fail($sformatf("probe %0d: ServerHello and the first end on a fuller lane fall between two reads", probe));
+      end
+      if (!fuller_lanes_full) break;
+    end
+    note($sformatf("first job end on a fuller lane at cycle %0d", core_cycle));
+
+    for (int probe = 0; probe < probes; probe++) begin
+      bit expect_early;
+      if (early[probe] < 0) early[probe] = 0;
+      expect_early = issue_busy[probe_keygen[probe]] == lowest;
+      note($sformatf("probe %0d (%0d busy): ServerHello %0s the fuller lanes' first end%0s, expected %0s",
+                     probe, probe_level[probe], early[probe] ? "before" : "after",
+                     early[probe] ? $sformatf(" (read by cycle %0d)", seen_cycle[probe]) : "", expect_early ? "before" : "after"));
+      if (early[probe] != int'(expect_early))
+        fail($sformatf("probe %0d chose at %0d busy contexts: its key generation ran on a lane with %0s jobs, expected %0s (%0s first)",
+                       probe, probe_level[probe], early[probe] ? "the fewest" : "more", expect_early ? "the fewest" : "more",
+                       probe_keygen[probe] == probe_first[probe] ? "key generation" : "shared secret"));
+    end
+
+    // Every probe completes, and the lanes empty
+    wait_all_done(load, load + probes);
+    do begin
+      wait_core(2000);
+      read_busy(busy);
+      remaining = 0;
+      for (int lane = 0; lane < 5; lane++) remaining += busy[lane];
+    end while (remaining != 0);
+    check_lanes(0, 0, "after issue order");
+  endtask
+
+  // --------------------------------------------------------------------------
   // replay: recent nonce, zero fingerprint, repeated replay
   // --------------------------------------------------------------------------
 
@@ -2145,19 +2406,16 @@
                  expected_reasons(REASON_MALFORMED, 0, packet_count), 0, "random start");
   endtask
 
-  initial begin : main
-    $assertoff;
-    init_state();
-    test_name = "workload";
-    seed = 1;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($urandom(seed));
+  // --------------------------------------------------------------------------
+  // Run: one test, or two with +test_next
+  // --------------------------------------------------------------------------
 
+  task automatic run_test();
     case (test_name)
       "workload":     run_workload();
       "contexts":     run_contexts();
       "late_session": run_late_session();
+      "issue_order":  run_issue_order();
       "replay":       run_replay();
       "burst":        run_burst();
       "malformed":    run_malformed();
@@ -2170,6 +2428,46 @@
         fail($sformatf("unknown test %0s", test_name));
       end
     endcase
+  endtask
+
+  // The second test starts as it would alone: both resets are held as at
+  // power-up and the bench state is cleared, but errors and cycles carry
+  // over, so that the run passes only when both tests do. The first test
+  // must leave no thread of its own running.
+  task automatic next_test(input string name);
+    close_test();
+    $assertoff;
+    @(negedge clk_core);
+    earlier_cycles += core_cycle;
+    earlier_errors = errors;
+    init_state();
+    errors = earlier_errors;
+    tag_index.delete();
+    install_cycles.delete();
+    test_name = name;
+    void'($urandom(seed));
+  endtask
+
+  initial begin : main
+    string second_test;
+
+    $assertoff;
+    init_state();
+    test_name = "workload";
+    second_test = "";
+    seed = 1;
+    earlier_cycles = 0;
+    earlier_errors = 0;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("test_next=%s", second_test));
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+
+    run_test();
+    if (second_test != "") begin
+      next_test(second_test);
+      run_test();
+    end
     finish_run();
   end
 
