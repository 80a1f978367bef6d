// ============================================================================
// field_lane_tb.sv : field lane against X25519 reference results
// ============================================================================

`timescale 1ns / 1ps

module field_lane_tb;

  localparam int MAX_CASES = 64;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start_valid = 1'b0;
  logic         start_ready;
  logic [3:0]   start_context = '0;
  logic [5:0]   start_session = '0;
  logic         start_kind = 1'b0;
  logic [255:0] start_scalar = '0;
  logic [255:0] start_point = '0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [5:0]   result_session;
  logic         result_kind;
  logic [255:0] result_data;
  logic [15:0]  context_busy;
  logic         active;

  always #0.37 clk = ~clk;

  field_lane u_lane (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (1'b0),
    .free_clk       (clk),
    .clock_enable   (1'b1),
    .scan_en        (1'b0),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_context  (start_context),
    .start_session  (start_session),
    .start_kind     (start_kind),
    .start_scalar   (start_scalar),
    .start_point    (start_point),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_session (result_session),
    .result_kind    (result_kind),
    .result_data    (result_data),
    .context_busy   (context_busy),
    .active         (active)
  );

  // --------------------------------------------------------------------------
  // Settings and vectors
  // --------------------------------------------------------------------------

  logic [255:0] vectors [0:3*MAX_CASES];
  string        vector_file;
  int           cases;
  int           jobs;
  int           concurrent;
  int           ready_percent;
  longint       cycle_limit;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/field_lane/x25519.hex";
    end
    if (!$value$plusargs("jobs=%d", jobs)) begin
      jobs = 16;
    end
    if (!$value$plusargs("concurrent=%d", concurrent)) begin
      concurrent = 16;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 4000000;
    end
    $readmemh(vector_file, vectors);
    cases = int'(vectors[0]);
    if (cases <= 0 || cases > MAX_CASES) begin
      $fatal(1, "field_lane_tb: no cases in %s", vector_file);
    end
    if (jobs > 64 || concurrent < 1 || concurrent > 16) begin
      $fatal(1, "field_lane_tb: jobs must be 64 or fewer and concurrent 1 to 16");
    end
  end

  function automatic logic [255:0] case_scalar(input int job);
    return vectors[1 + 3*(job % cases)];
  endfunction

  function automatic logic [255:0] case_point(input int job);
    return vectors[1 + 3*(job % cases) + 1];
  endfunction

  function automatic logic [255:0] case_result(input int job);
    return vectors[1 + 3*(job % cases) + 2];
  endfunction

  // --------------------------------------------------------------------------
  // Cycle count, utilisation and control checks
  // --------------------------------------------------------------------------

  longint cycle = 0;
  int     errors = 0;
  longint multiplier_cycles = 0;
  longint steady_cycles = 0;
  longint steady_multiplier_cycles = 0;
  int     busy_count;

  always_comb begin
    busy_count = 0;
    for (int c = 0; c < 16; c++) begin
      busy_count += int'(context_busy[c]);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change and outputs are sampled on the falling edge
  always @(negedge clk) begin
    if (!rst) begin
      if ($isunknown({result_valid, start_ready, context_busy, active})) begin
        $error("field_lane_tb: unknown control output at cycle %0d", cycle);
        errors++;
      end
      if (u_lane.u_multiplier.accumulate_valid) begin
        multiplier_cycles <= multiplier_cycles + 1;
      end
      if (busy_count == concurrent) begin
        steady_cycles <= steady_cycles + 1;
        if (u_lane.u_multiplier.accumulate_valid) begin
          steady_multiplier_cycles <= steady_multiplier_cycles + 1;
        end
      end
    end
    if (cycle > cycle_limit) begin
      $fatal(1, "field_lane_tb: time-out at cycle %0d", cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Job starts
  // --------------------------------------------------------------------------

  logic [15:0] claimed = '0;
  longint      start_cycle [0:63];
  int          job_context [0:63];
  int          started = 0;
  int          finished = 0;
  longint      first_start = 0;

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    while (started < jobs) begin
      int free_context;
      free_context = -1;
      if ($countones(claimed) < concurrent) begin
        for (int i = 0; i < 16; i++) begin
          int c;
          c = (started * 7 + i) % 16;
          if (free_context < 0 && !claimed[c] && !context_busy[c]) begin
            free_context = c;
          end
        end
      end
      if (free_context < 0) begin
        @(negedge clk);
        continue;
      end
      start_valid   = 1'b1;
      start_context = 4'(free_context);
      start_session = 6'(started);
      start_kind    = 1'(started % 2);
      start_scalar  = case_scalar(started);
      start_point   = case_point(started);
      claimed[free_context] = 1'b1;
      while (!start_ready) begin
        @(negedge clk);
      end
      start_cycle[started] = cycle;
      job_context[started] = free_context;
      if (started == 0) begin
        first_start = cycle;
      end
      started++;
      @(negedge clk);
      start_valid = 1'b0;
      if (!context_busy[free_context]) begin
        $error("field_lane_tb: context %0d not busy after its start", free_context);
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  longint shortest_job = 0;
  longint longest_job = 0;
  longint total_job_cycles = 0;
  longint last_result = 0;

  always @(negedge clk) begin
    result_ready = $urandom_range(99) < ready_percent;
    if (!rst && result_valid && result_ready) begin
      int     job;
      longint length;
      job = int'(result_session);
      length = cycle - start_cycle[job];
      if (job >= started) begin
        $error("field_lane_tb: result for session %0d, which was not started", job);
        errors++;
      end else begin
        if (result_data !== case_result(job)) begin
          $error("field_lane_tb: job %0d (case %0d, context %0d): got %h, expected %h",
                 job, job % cases, job_context[job], result_data, case_result(job));
          errors++;
        end
        if (result_kind !== 1'(job % 2)) begin
          $error("field_lane_tb: job %0d returned the wrong kind", job);
          errors++;
        end
      end
      claimed[job_context[job]] = 1'b0;
      total_job_cycles += length;
      if (finished == 0 || length < shortest_job) begin
        shortest_job = length;
      end
      if (length > longest_job) begin
        longest_job = length;
      end
      last_result = cycle;
      finished++;
      if (finished == jobs) begin
        report();
      end
    end
  end

  task automatic report();
    longint span;
    repeat (2) @(negedge clk);
    if (context_busy !== 16'd0 || active !== 1'b0) begin
      $error("field_lane_tb: lane still busy after the last result (busy %h, active %b)", context_busy, active);
      errors++;
    end
    span = last_result - first_start;
    $display("field_lane_tb: %0d jobs, at most %0d at once, %0d errors", jobs, concurrent, errors);
    $display("field_lane_tb: cycles per job %0d to %0d, mean %0d; %0d cycles from the first start to the last result",
             shortest_job, longest_job, total_job_cycles / jobs, span);
    $display("field_lane_tb: multiplier busy %0d of %0d cycles (%0.2f %%)",
             multiplier_cycles, span, 100.0 * real'(multiplier_cycles) / real'(span));
    $display("field_lane_tb: with %0d contexts busy: multiplier busy %0d of %0d cycles (%0.2f %%)",
             concurrent, steady_multiplier_cycles, steady_cycles,
             steady_cycles == 0 ? 0.0 : 100.0 * real'(steady_multiplier_cycles) / real'(steady_cycles));
    if (errors != 0) begin
      $fatal(1, "field_lane_tb: FAIL");
    end
    $display("field_lane_tb: PASS");
    $finish;
  endtask

endmodule
