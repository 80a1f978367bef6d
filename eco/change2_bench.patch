# ============================================================================
# change2_bench.patch : bench run of the revision B0 replay flag
# ============================================================================

--- a/tb/kex_engine_tb.sv
+++ b/tb/kex_engine_tb.sv
@@ -28,6 +28,7 @@
 
   localparam int STATUS_BUSY      = 0;
   localparam int STATUS_MALFORMED = 8;
+  localparam int STATUS_REPLAY    = 10;
 
   // --------------------------------------------------------------------------
   // Messages and vector files
@@ -1807,6 +1808,8 @@
   // --------------------------------------------------------------------------
 
   task automatic run_malformed();
+    logic [31:0] status;
+
     require_complete = 1'b0;
     bring_up("malformed", 100_000, 32'h0000_0100);
     out_ready_mode = READY_RANDOM;
@@ -1817,7 +1820,10 @@
     wait_required(0, packet_count, "rejects");
     check_counts(expected_reasons(REASON_REPLAY, 0, packet_count),
                  expected_reasons(REASON_MALFORMED, 0, packet_count), 0, "after malformed");
-    reg_expect(REG_STATUS, 32'hFFFF_FFFE, 32'h0000_0100, "STATUS after malformed");
+    // Revision B0 flags the replays among these packets in STATUS.REPLAY
+    status = 32'h0000_0100;
+    status[STATUS_REPLAY] = !$test$plusargs("revision=A0") && expected_reasons(REASON_REPLAY, 0, packet_count) != 0;
+    reg_expect(REG_STATUS, 32'hFFFF_FFFE, status, "STATUS after malformed");
     check_irq(1'b1, "MALFORMED enabled and set");
 
     // BUSY ignores writes, MALFORMED clears
@@ -2407,6 +2413,359 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // replay_flag: STATUS.REPLAY of revision B0
+  // --------------------------------------------------------------------------
+
+  realtime core_rise_time;
+  realtime phase_offset;
+
+  always @(posedge clk_core) core_rise_time = $realtime;
+
+  // Returns at a rising clk_fab edge that follows a rising clk_core edge by
+  // the same time as at the first call, so that steps timed from two such
+  // edges keep the same cycle relation in both clocks.
+  task automatic phase_edge();
+    realtime offset;
+    for (int edges = 0; edges < 1000; edges++) begin
+      @(posedge clk_fab);
+      offset = $realtime - core_rise_time;
+      if (phase_offset < 0.0) phase_offset = offset;
+      if (offset > phase_offset - 0.0005 && offset < phase_offset + 0.0005) return;
+    end
+    fail("no clk_fab edge at the reference phase within 1,000 cycles");
+  endtask
+
+  task automatic irq_stays(input logic expected, input string what);
+    repeat (8) begin
+      @(posedge clk_fab);
+      if (ahb_irq !== expected) begin
+        fail($sformatf("%0s: ahb_irq is %0d, expected %0d", what, ahb_irq, expected));
+        return;
+      end
+    end
+  endtask
+
+  // After a core reset the ring is empty, so the next ClientHello with an
+  // old nonce passes. With entropy held it then gives no output.
+  function automatic void expect_pass(input int index);
+    expect_mem[index][7:0] = 8'h00;
+  endfunction
+
+  // Reads REPLAY_COUNT and STATUS in turn while one replay is judged. The
+  // flag and the count change in the same cycle, so once either read shows
+  // the replay, every later read of the other must show it too.
+  task automatic replay_read_order(input int index, input bit flag);
+    logic [31:0] count_before;
+    logic [31:0] value;
+    bit          count_seen;
+    bit          flag_seen;
+    int          reads;
+
+    reg_read(REG_REPLAY, count_before);
+    release_packets(index + 1);
+    count_seen = 1'b0;
+    flag_seen = 1'b0;
+    for (reads = 0; reads < 600; reads++) begin
+      if (reads % 2 == 0) begin
+        reg_read(REG_REPLAY, value);
+        if (value != count_before && value != count_before + 1)
+          fail($sformatf("REPLAY_COUNT reads %0d, expected %0d or %0d", value, count_before, count_before + 1));
+        if (flag_seen && value != count_before + 1) begin
+          fail("REPLAY_COUNT has not counted a replay that STATUS.REPLAY already shows");
+          break;
+        end
+        if (value == count_before + 1) count_seen = 1'b1;
+      end else begin
+        reg_read(REG_STATUS, value);
+        if (!flag && value[STATUS_REPLAY]) begin
+          fail("STATUS[10] reads 1 in revision A0");
+          break;
+        end
+        if (flag && count_seen && !value[STATUS_REPLAY]) begin
+          fail("STATUS.REPLAY reads 0 after REPLAY_COUNT counted the replay");
+          break;
+        end
+        if (value[STATUS_REPLAY]) flag_seen = 1'b1;
+      end
+      if (packet_reject[index] && count_seen && (flag_seen || !flag) && reads > 8) break;
+    end
+    if (!count_seen || flag_seen != flag)
+      fail($sformatf("replay of packet %0d: REPLAY_COUNT counted %0d, STATUS.REPLAY seen %0d in %0d reads",
+                     index, count_seen, flag_seen, reads));
+  endtask
+
+  // One replayed ClientHello released delay clk_core cycles after a
+  // reference edge, against one access started offset clk_fab cycles after
+  // it: a read of REPLAY_COUNT (kind 0) or of STATUS (kind 1), or a write of
+  // 1 to STATUS[10] (kind 2). seen tells whether the read showed the replay,
+  // or for the write whether the flag was left set.
+  task automatic replay_probe(input int kind, input int delay, input int offset, output bit seen);
+    int          index;
+    int          response;
+    logic [31:0] count;
+    logic [31:0] value;
+    logic [31:0] status;
+
+    index = hello_release;
+    reg_write(REG_STATUS, 32'h0000_0400);
+    reg_read(REG_REPLAY, count);
+    phase_edge();
+    fork
+      begin
+        repeat (delay) @(posedge clk_core);
+        @(negedge clk_core);
+        release_packets(index + 1);
+      end
+      begin
+        repeat (offset) @(posedge clk_fab);
+        if (kind == 2) ahb_transfer(1'b1, REG_STATUS, 32'h0000_0400, 3'd2, value, response);
+        else           ahb_transfer(1'b0, kind == 0 ? REG_REPLAY : REG_STATUS, 32'h0, 3'd2, value, response);
+        if (response != RESP_OKAY)
+          fail($sformatf("probe access of kind %0d ended with response %0d", kind, response));
+      end
+    join
+    wait (packet_reject[index] || packet_done[index]);
+    wait_core(40);
+    reg_read(REG_STATUS, status);
+    reg_expect(REG_REPLAY, 32'hFFFF_FFFF, count + 1, "REPLAY_COUNT after a probe");
+    case (kind)
+      0:       seen = value == count + 1;
+      1:       seen = value[STATUS_REPLAY];
+      default: seen = status[STATUS_REPLAY];
+    endcase
+  endtask
+
+  function automatic string bits_of(input bit values [$]);
+    string text;
+    text = "";
+    foreach (values[index]) text = {text, values[index] ? "1" : "0"};
+    return text;
+  endfunction
+
+  // A read and a write started alike are performed in the same clk_core
+  // cycle. The offset at which a read of REPLAY_COUNT first sees a replay
+  // released at the reference edge is found first. The release is then
+  // stepped one cycle at a time across the access, and at each step the
+  // flag must read as the count does, and a clearing write must leave the
+  // flag set exactly when the read did not see the replay yet. The first
+  // such step is the replay and the write in the same cycle.
+  task automatic replay_w1c_sweep(input bit flag);
+    int low;
+    int high;
+    int offset;
+    int switches;
+    bit seen;
+    bit counted [$];
+    bit flagged [$];
+    bit kept [$];
+
+    low = 0;
+    high = 512;
+    replay_probe(0, 0, low, seen);
+    if (seen) fail("a read at the reference edge already saw the replay");
+    replay_probe(0, 0, high, seen);
+    if (!seen) fail($sformatf("a read %0d clk_fab cycles after the release did not see the replay", high));
+    while (high - low > 1) begin
+      offset = (low + high) / 2;
+      replay_probe(0, 0, offset, seen);
+      if (seen) high = offset;
+      else      low = offset;
+    end
+
+    // Two more clk_fab cycles put the replay near the middle of the steps
+    offset = high + 2;
+    for (int delay = 0; delay < 12; delay++) begin
+      replay_probe(0, delay, offset, seen);
+      counted.push_back(seen);
+      replay_probe(1, delay, offset, seen);
+      flagged.push_back(seen);
+      replay_probe(2, delay, offset, seen);
+      kept.push_back(seen);
+    end
+    note($sformatf("replay against an access %0d clk_fab cycles on, release delays 0 to 11: count read %0s, flag read %0s, flag after W1C %0s",
+                   offset, bits_of(counted), bits_of(flagged), bits_of(kept)));
+
+    switches = 0;
+    for (int delay = 1; delay < 12; delay++)
+      if (counted[delay] != counted[delay - 1]) switches++;
+    if (switches != 1 || !counted[0] || counted[11])
+      fail($sformatf("REPLAY_COUNT reads across the sweep are %0s, expected ones then zeros", bits_of(counted)));
+    for (int delay = 0; delay < 12; delay++) begin
+      if (flagged[delay] != (flag && counted[delay]))
+        fail($sformatf("release delay %0d: STATUS.REPLAY read %0d where REPLAY_COUNT read %0d",
+                       delay, flagged[delay], counted[delay]));
+      if (kept[delay] != (flag && !counted[delay]))
+        fail($sformatf("release delay %0d: STATUS.REPLAY is %0d after a clearing write, expected %0d",
+                       delay, kept[delay], flag && !counted[delay]));
+    end
+  endtask
+
+  // A read of STATUS against the end of a core reset, one clk_core cycle
+  // later at each step. The flag is set before each reset, by a replay of a
+  // nonce that passed since the last one. A read that reaches the core in
+  // reset ends in ERROR, and the first one after it must read the reset
+  // value.
+  task automatic reset_release_sweep(input bit flag);
+    string pattern;
+    int    switches;
+    int    index;
+
+    pattern = "";
+    for (int step = 0; step < 14; step++) begin
+      int          response;
+      logic [31:0] value;
+
+      index = hello_release;
+      if (step > 0) begin
+        configure(1'b0, 32'h0000_0400);
+        expect_pass(index);
+        index++;
+      end
+      release_packets(index + 1);
+      wait (packet_reject[index]);
+      wait_core(20);
+      reg_expect(REG_STATUS, 32'h0000_FF00, {21'h0, flag, 10'h0}, "STATUS.REPLAY before a core reset");
+      if (flag) check_irq(1'b1, "STATUS.REPLAY set before a core reset");
+
+      phase_edge();
+      fork
+        begin
+          @(negedge clk_core);
+          rst_core_n = 1'b0;
+          repeat (4 + step) @(negedge clk_core);
+          rst_core_n = 1'b1;
+          repeat (2) @(posedge clk_core);
+        end
+        begin
+          repeat (2) @(posedge clk_fab);
+          ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, value, response);
+        end
+      join
+      pattern = {pattern, response == RESP_OKAY ? "o" : response == RESP_ERROR ? "E" : "-"};
+      if (response == RESP_OKAY && value !== 32'h0)
+        fail($sformatf("STATUS reads %08h at step %0d just after a core reset, expected 0", value, step));
+      if (response != RESP_OKAY && response != RESP_ERROR)
+        fail($sformatf("read of STATUS around a core reset ended with response %0d", response));
+      reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a core reset");
+      check_counts(0, 0, 0, "after a core reset");
+      check_irq(1'b0, "core reset");
+    end
+    note($sformatf("STATUS read against the end of a core reset (o OKAY, E ERROR): %0s", pattern));
+    switches = 0;
+    for (int step = 1; step < pattern.len(); step++)
+      if (pattern[step] != pattern[step - 1]) switches++;
+    if (switches != 1 || pattern[0] != "o" || pattern[pattern.len() - 1] != "E")
+      fail($sformatf("reads around the end of a core reset gave %0s, expected OKAY then ERROR", pattern));
+  endtask
+
+  // +revision=A0 runs the same steps against revision A0, where STATUS[10]
+  // reads 0 and IRQ_ENABLE[10] is a plain RW bit.
+  task automatic run_replay_flag();
+    bit          flag;
+    int          index;
+    int          first_after;
+
+    flag = !$test$plusargs("revision=A0");
+    phase_offset = -1.0;
+    require_complete = 1'b0;
+    load_case("replay");
+    watchdog_cycles = 400_000;
+    power_up(10);
+    read_id();
+    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset value");
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset value");
+
+    // Passing sessions wait for entropy, so that no lane works
+    entropy_mode = READY_HOLD;
+    configure(1'b0, 32'h0);
+
+    // Two new nonces
+    play(0, 2, 64);
+    wait_core(600);
+    check_counts(0, 0, 0, "two nonces passed");
+    reg_expect(REG_STATUS, 32'h0000_FF00, 32'h0, "STATUS with no replay yet");
+
+    // Set by a replay
+    replay_read_order(2, flag);
+    wait_core(500);
+    reg_expect(REG_STATUS, 32'h0000_FF00, {21'h0, flag, 10'h0}, "STATUS.REPLAY held after a replay");
+
+    // Writes with bit 10 at 0
+    reg_write(REG_STATUS, 32'h0);
+    reg_expect(REG_STATUS, 32'h0000_FF00, {21'h0, flag, 10'h0}, "STATUS.REPLAY after a write of 0");
+    reg_write(REG_STATUS, 32'hFFFF_FBFF);
+    reg_expect(REG_STATUS, 32'h0000_FF00, {21'h0, flag, 10'h0}, "STATUS.REPLAY after a write of 1 to every other bit");
+    check_counts(1, 0, 0, "one replay");
+
+    // Interrupt with IRQ_ENABLE[10] off and on
+    irq_stays(1'b0, "IRQ_ENABLE[10] off");
+    reg_write(REG_IRQ_ENABLE, 32'h0000_0400);
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0400, "IRQ_ENABLE[10] read back");
+    if (flag) check_irq(1'b1, "IRQ_ENABLE[10] on with STATUS.REPLAY set");
+    irq_stays(flag, "IRQ_ENABLE[10] on");
+    reg_write(REG_IRQ_ENABLE, 32'h0000_FB00);
+    check_irq(1'b0, "every enable but IRQ_ENABLE[10]");
+    irq_stays(1'b0, "every enable but IRQ_ENABLE[10]");
+    reg_write(REG_IRQ_ENABLE, 32'h0000_0400);
+    if (flag) check_irq(1'b1, "IRQ_ENABLE[10] on again");
+
+    // Cleared by a write of 1
+    reg_write(REG_STATUS, 32'h0000_0400);
+    check_irq(1'b0, "STATUS.REPLAY cleared");
+    irq_stays(1'b0, "STATUS.REPLAY cleared");
+    reg_expect(REG_STATUS, 32'h0000_FF00, 32'h0, "STATUS.REPLAY after a write of 1");
+    reg_write(REG_STATUS, 32'h0000_0400);
+    reg_expect(REG_STATUS, 32'h0000_FF00, 32'h0, "STATUS.REPLAY after a second write of 1");
+    check_counts(1, 0, 0, "after clearing writes");
+
+    // Set again with the interrupt enabled: a zero fingerprint passes once,
+    // then replays
+    play(3, 5, 64);
+    wait_required(3, 5, "zero fingerprint replay");
+    if (flag) check_irq(1'b1, "STATUS.REPLAY set again with IRQ_ENABLE[10] on");
+    irq_stays(flag, "STATUS.REPLAY set again");
+    reg_expect(REG_STATUS, 32'h0000_FF00, {21'h0, flag, 10'h0}, "STATUS.REPLAY after the second replay");
+    check_counts(2, 0, 0, "two replays");
+
+    // A register interface reset alone leaves the flag
+    fab_reset_pulse(4);
+    reg_expect(REG_STATUS, 32'h0000_FF00, {21'h0, flag, 10'h0}, "STATUS.REPLAY after a fabric reset");
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0400, "IRQ_ENABLE after a fabric reset");
+    if (flag) check_irq(1'b1, "STATUS.REPLAY set after a fabric reset");
+
+    // Replay and clearing write in the same cycle
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    replay_w1c_sweep(flag);
+
+    // Core reset alone, with the flag and the interrupt set, a Reject just
+    // sent and the next replays on the stream
+    reg_write(REG_IRQ_ENABLE, 32'h0000_0400);
+    index = hello_release;
+    release_packets(index + 1);
+    wait (packet_reject[index]);
+    if (flag) check_irq(1'b1, "STATUS.REPLAY set before a core reset");
+    release_packets(index + 5);
+    wait (hello_packet >= index + 2 && hello_in_packet > 3);
+    core_reset_pulse(4);
+    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "first access after a core reset in traffic");
+    check_irq(1'b0, "core reset in traffic");
+    irq_stays(1'b0, "core reset in traffic");
+    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a core reset");
+    check_counts(0, 0, 0, "after a core reset in traffic");
+
+    // The ring is empty again: the next old nonce passes, its repeats replay
+    first_after = hello_packet;
+    expect_pass(first_after);
+    configure(1'b0, 32'h0000_0400);
+    wait_required(first_after, index + 5, "replays after a core reset");
+    reg_expect(REG_STATUS, 32'h0000_FF00, {21'h0, flag, 10'h0}, "STATUS.REPLAY set again after a core reset");
+    check_counts(index + 4 - first_after, 0, 0, "replays after a core reset");
+
+    // An access in the first cycle after a core reset
+    reset_release_sweep(flag);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run: one test, or two with +test_next
   // --------------------------------------------------------------------------
 
@@ -2424,6 +2783,7 @@
       "registers":    run_registers();
       "resets":       run_resets();
       "random_start": run_random_start();
+      "replay_flag":  run_replay_flag();
       default: begin
         fail($sformatf("unknown test %0s", test_name));
       end
