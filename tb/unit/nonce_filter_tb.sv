// ============================================================================
// nonce_filter_tb.sv : nonce_filter testbench against a reference ring
// ============================================================================

module nonce_filter_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int          RING_SIZE   = 1024;
  localparam int          HALF_PERIOD = 370;
  localparam int          STALL_LIMIT = 20000;
  localparam logic [63:0] FIRST_PICK  = 64'h0123_4567_89AB_CDEF;

  typedef struct {
    logic [63:0] fingerprint;
    logic [5:0]  session;
    bit          known;
    bit          expected_replay;
  } check_t;

  typedef struct {
    logic [5:0] session;
    bit         replay;
    bit         known;
    bit         expected_replay;
  } result_t;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst;
  logic        test_mode;
  logic        check_valid;
  logic        check_ready;
  logic [5:0]  check_session;
  logic [63:0] check_fingerprint;
  logic        result_valid;
  logic        result_ready;
  logic [5:0]  result_session;
  logic        result_replay;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
    end
  end

  nonce_filter dut (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .check_valid       (check_valid),
    .check_ready       (check_ready),
    .check_session     (check_session),
    .check_fingerprint (check_fingerprint),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_session    (result_session),
    .result_replay     (result_replay)
  );

  // --------------------------------------------------------------------------
  // Failure count
  // --------------------------------------------------------------------------

  int errors;
  int cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL in cycle %0d: %s", cycle, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference ring
  // --------------------------------------------------------------------------

  logic [63:0] ring [$];

  function automatic bit ring_holds(input logic [63:0] fingerprint);
    foreach (ring[index]) begin
      if (ring[index] == fingerprint) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Only a check that passes is written, and the oldest entry then drops out
  function automatic bit reference_check(input logic [63:0] fingerprint);
    bit replay;
    replay = ring_holds(fingerprint);
    if (!replay) begin
      ring.push_back(fingerprint);
      if (ring.size() > RING_SIZE) begin
        void'(ring.pop_front());
      end
    end
    return replay;
  endfunction

  // --------------------------------------------------------------------------
  // Driver and monitor
  // --------------------------------------------------------------------------

  check_t      pending [$];
  result_t     expected [$];
  logic [5:0]  next_session;
  int          gap_percent;
  int          ready_percent;
  int          ready_hold;
  int          idle_cycles;
  int          accepted_count;
  int          result_count;
  bit          held_valid;
  logic [5:0]  held_session;
  logic        held_replay;
  int          reset_cycles;
  check_t      driven;
  result_t     got;

  // Inputs change just after the edge at which the design samples them
  always @(posedge clk) begin
    cycle++;

    if (rst) begin
      check_valid  <= 1'b0;
      result_ready <= 1'b0;
      held_valid   = 1'b0;
      reset_cycles++;
      if (reset_cycles > 1 && result_valid !== 1'b0) begin
        fail("result_valid not low in reset");
      end
    end else begin
      reset_cycles = 0;

      // A held result keeps its payload
      if (held_valid && (result_valid !== 1'b1 || result_session !== held_session ||
                         result_replay !== held_replay)) begin
        fail("result changed or dropped before it moved");
      end
      held_valid   = result_valid === 1'b1 && result_ready !== 1'b1;
      held_session = result_session;
      held_replay  = result_replay;

      // Check accepted
      if (check_valid && check_ready === 1'b1) begin
        got.session         = driven.session;
        got.replay          = reference_check(driven.fingerprint);
        got.known           = driven.known;
        got.expected_replay = driven.expected_replay;
        if (driven.known && got.replay != driven.expected_replay) begin
          fail($sformatf("reference ring gives replay=%0b for 0x%016h", got.replay,
                         driven.fingerprint));
        end
        expected.push_back(got);
        accepted_count++;
      end

      // Result moved
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        idle_cycles = 0;
        if (expected.size() == 0) begin
          fail("result with no check outstanding");
        end else begin
          got = expected.pop_front();
          if (result_session !== got.session) begin
            fail($sformatf("result session %0d, expected %0d", result_session, got.session));
          end else if (result_replay !== got.replay) begin
            fail($sformatf("session %0d: result_replay %0b, expected %0b", got.session,
                           result_replay, got.replay));
          end
          result_count++;
        end
      end else if (expected.size() != 0 || check_valid) begin
        idle_cycles++;
      end
      if (idle_cycles > STALL_LIMIT) begin
        fail("no progress");
        $display("BENCH FAIL");
        $fatal(1);
      end

      // Next check, held until it moves
      if (!check_valid || check_ready === 1'b1) begin
        if (pending.size() != 0 && $urandom_range(99) >= gap_percent) begin
          driven = pending.pop_front();
          check_valid       <= 1'b1;
          check_session     <= driven.session;
          check_fingerprint <= driven.fingerprint;
        end else begin
          check_valid       <= 1'b0;
          check_session     <= 6'($urandom());
          check_fingerprint <= {$urandom(), $urandom()};
        end
      end

      // Result back-pressure, in runs of a few cycles
      if (ready_hold > 0) begin
        ready_hold--;
      end else begin
        result_ready <= $urandom_range(99) < ready_percent;
        ready_hold   = $urandom_range(3);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Test steps
  // --------------------------------------------------------------------------

  task automatic queue_check(input logic [63:0] fingerprint, input bit known,
                             input bit expected_replay);
    check_t item;
    item.fingerprint     = fingerprint;
    item.session         = next_session;
    item.known           = known;
    item.expected_replay = expected_replay;
    next_session++;
    pending.push_back(item);
  endtask

  task automatic drain();
    while (pending.size() != 0 || check_valid || expected.size() != 0) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  task automatic expect_check(input logic [63:0] fingerprint, input bit replay);
    queue_check(fingerprint, 1'b1, replay);
  endtask

  task automatic apply_reset();
    @(posedge clk);
    rst <= 1'b1;
    repeat (4) begin
      @(posedge clk);
    end
    rst <= 1'b0;
    pending.delete();
    expected.delete();
    ring.delete();
    @(posedge clk);
  endtask

  // 1,023 distinct fingerprints, none equal to the pick, most sharing its
  // low 32 bits. The first 64 differ from it in one bit each.
  task automatic make_others(input logic [63:0] pick, output logic [63:0] others [$]);
    bit          used [logic [63:0]];
    logic [63:0] candidate;
    int          serial;

    used[pick] = 1'b1;
    others.delete();
    serial = 0;
    while (others.size() < RING_SIZE - 1) begin
      if (serial < 64) begin
        candidate = pick ^ (64'h1 << serial);
      end else begin
        candidate = {pick[63:32] ^ (32'(serial) * 32'h9E37_79B9), pick[31:0]};
      end
      serial++;
      if (!used.exists(candidate)) begin
        used[candidate] = 1'b1;
        others.push_back(candidate);
      end
    end
  endtask

  task automatic test_zero_after_reset();
    apply_reset();
    expect_check(64'h0, 1'b0);
    expect_check(64'h0, 1'b1);
    expect_check(64'h1, 1'b0);
    expect_check(64'h8000_0000_0000_0000, 1'b0);
    expect_check(64'h0, 1'b1);
    drain();
  endtask

  // The pick is still held behind 1,023 newer entries and gone behind 1,024
  task automatic test_window(input logic [63:0] pick);
    logic [63:0] others [$];
    logic [63:0] newest;

    make_others(pick, others);
    newest = ~pick;
    apply_reset();
    expect_check(pick, 1'b0);
    foreach (others[index]) begin
      expect_check(others[index], 1'b0);
    end
    expect_check(pick, 1'b1);
    expect_check(others[RING_SIZE - 2], 1'b1);
    expect_check(newest, 1'b0);
    expect_check(pick, 1'b0);
    expect_check(pick, 1'b1);
    expect_check(others[0], 1'b0);
    expect_check(others[RING_SIZE - 2], 1'b1);
    drain();
  endtask

  // Rejected checks write nothing, so an older entry survives a flood
  task automatic test_replay_flood();
    logic [63:0] older;
    logic [63:0] captured;

    older    = 64'hFEED_0000_0000_0001;
    captured = 64'hFEED_0000_0000_0002;
    apply_reset();
    expect_check(older, 1'b0);
    expect_check(captured, 1'b0);
    for (int index = 0; index < 5; index++) begin
      expect_check(64'hFEED_0000_0000_0100 + index, 1'b0);
    end
    for (int index = 0; index < RING_SIZE + 100; index++) begin
      expect_check(captured, 1'b1);
    end
    expect_check(older, 1'b1);
    expect_check(captured, 1'b1);
    drain();
  endtask

  // Random traffic from a small pool, so that replays are frequent
  task automatic random_traffic(input int count, input int pool);
    for (int index = 0; index < count; index++) begin
      if ($urandom_range(3) == 0) begin
        queue_check({$urandom(), $urandom()}, 1'b0, 1'b0);
      end else begin
        queue_check(FIRST_PICK ^ (64'($urandom_range(pool - 1)) << 40), 1'b0, 1'b0);
      end
    end
    drain();
  endtask

  task automatic test_back_pressure();
    int start_cycle;
    int start_count;

    // Back to back with no stall gives the throughput
    apply_reset();
    gap_percent   = 0;
    ready_percent = 100;
    start_cycle   = cycle;
    start_count   = result_count;
    random_traffic(300, 64);
    $display("back to back: %0d checks in %0d cycles", result_count - start_count,
             cycle - start_cycle);

    // Result held for long stretches
    gap_percent   = 0;
    ready_percent = 10;
    random_traffic(300, 64);

    // Random gaps and stalls
    gap_percent   = 30;
    ready_percent = 60;
    random_traffic(600, 48);
    gap_percent   = 0;
    ready_percent = 100;
  endtask

  // A reset in the middle of traffic empties the ring
  task automatic test_reset_in_traffic();
    logic [63:0] held;

    held = 64'hABCD_EF01_2345_6789;
    apply_reset();
    expect_check(held, 1'b0);
    drain();
    gap_percent   = 20;
    ready_percent = 70;
    for (int index = 0; index < 40; index++) begin
      queue_check({$urandom(), $urandom()}, 1'b0, 1'b0);
    end
    repeat (50) begin
      @(posedge clk);
    end
    apply_reset();
    if (result_valid !== 1'b0) begin
      fail("result_valid high after reset");
    end
    gap_percent   = 0;
    ready_percent = 100;
    expect_check(held, 1'b0);
    expect_check(held, 1'b1);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    errors            = 0;
    cycle             = 0;
    next_session      = '0;
    gap_percent       = 0;
    ready_percent     = 100;
    ready_hold        = 0;
    idle_cycles       = 0;
    accepted_count    = 0;
    result_count      = 0;
    held_valid        = 1'b0;
    reset_cycles      = 0;
    rst               = 1'b1;
    test_mode         = 1'b0;
    check_valid       = 1'b0;
    check_session     = '0;
    check_fingerprint = '0;
    result_ready      = 1'b0;

    test_zero_after_reset();
    test_window(FIRST_PICK);
    test_window(64'h0);
    test_replay_flood();
    gap_percent   = 25;
    ready_percent = 50;
    test_window(64'hFFFF_FFFF_0000_0000);
    gap_percent   = 0;
    ready_percent = 100;
    test_back_pressure();
    test_reset_in_traffic();

    $display("%0d checks answered", result_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", errors);
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(64'd40_000_000_000);
    $display("FAIL: watchdog");
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
