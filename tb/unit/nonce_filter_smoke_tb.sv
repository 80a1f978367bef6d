// ============================================================================
// nonce_filter_smoke_tb.sv : nonce_filter replay, eviction and timing smoke test
// ============================================================================

module nonce_filter_smoke_tb;

  timeunit 1ps;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        test_mode = 1'b0;
  logic        check_valid = 1'b0;
  logic        check_ready;
  logic [5:0]  check_session = '0;
  logic [63:0] check_fingerprint = '0;
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [5:0]  result_session;
  logic        result_replay;

  always #370 clk = ~clk;

  nonce_filter dut (.*);

  // --------------------------------------------------------------------------
  // Reference ring
  // --------------------------------------------------------------------------

  logic [63:0] ring [$];
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;
  int          replays = 0;
  int          longest = 0;
  int          writes = 0;
  int          writes_before;

  always @(posedge clk) begin
    cycle++;
    if (cycle > 3000000) $fatal(1, "nonce_filter_smoke_tb: time-out");
  end

  function automatic logic held(input logic [63:0] fingerprint);
    foreach (ring[n]) begin
      if (ring[n] == fingerprint) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check(input logic [63:0] fingerprint);
    logic [5:0] session;
    logic       expected;
    int         start_cycle;
    session = 6'($urandom());
    expected = held(fingerprint);

    // Inputs change and outputs are read at the falling edge
    @(negedge clk);
    check_valid       = 1'b1;
    check_session     = session;
    check_fingerprint = fingerprint;
    while (!check_ready) @(negedge clk);
    start_cycle = cycle;
    @(negedge clk);
    check_valid       = 1'b0;
    check_fingerprint = {$urandom(), $urandom()};
    while (!result_valid) @(negedge clk);
    repeat ($urandom_range(0, 3)) @(negedge clk);
    result_ready = 1'b1;
    if (result_session !== session || result_replay !== expected) begin
      $display("cycle %0d: fingerprint %h gave session %0d replay %b, expected %0d %b", cycle, fingerprint,
               result_session, result_replay, session, expected);
      errors++;
    end
    @(negedge clk);
    result_ready = 1'b0;
    if (cycle - start_cycle > longest) longest = cycle - start_cycle;
    if (!expected) begin
      ring.push_back(fingerprint);
      writes++;
      if (ring.size() > 1024) void'(ring.pop_front());
    end else begin
      replays++;
    end
    checks++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [63:0] first;
  logic [63:0] second;
  logic [63:0] old_entries [$];

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // An empty ring holds no zero fingerprint
    check(64'd0);
    check(64'd0);

    // New fingerprints pass, repeats are replays and are not written
    first  = {$urandom(), $urandom()};
    second = {$urandom(), $urandom()};
    check(first);
    check(second);
    check(first);
    check(first);
    check(second);

    // Fill past 1,024 entries: the oldest are evicted and pass again
    for (int n = 0; n < 1030; n++) begin
      check({$urandom(), $urandom()});
      if (n % 97 == 0) check(ring[$urandom_range(0, ring.size() - 1)]);
    end
    check(64'd0);
    check(first);
    check(second);
    check(first);

    // Every held entry, in every bank and row, is found
    for (int n = 0; n < 1024; n++) begin
      check(ring[n]);
    end

    // The count saturates: a second lap and more keep the whole ring valid
    for (int n = 0; n < 1100; n++) begin
      check({$urandom(), $urandom()});
    end
    for (int n = 0; n < 1024; n += 7) begin
      check(ring[n]);
    end

    // A reset empties the ring, though the banks keep their words
    old_entries = ring;
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    ring.delete();

    // Entry i of the banks holds old_entries[(i - writes_before) mod 1,024].
    // Checking the word just past the count must not find it.
    writes_before = writes;
    for (int n = 0; n < 40; n++) begin
      check(old_entries[(n + 1 - writes_before) & 1023]);
    end

    $display("nonce_filter_smoke_tb: %0d checks, %0d replays, longest %0d cycles", checks, replays, longest);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) $fatal(1, "nonce_filter_smoke_tb: %0d errors", errors);
    $finish;
  end

endmodule
