// ============================================================================
// control_session_scheduler_tb.sv : job queues, lane choice and start payload
// ============================================================================

module control_session_scheduler_tb;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int LANES = 4;

  localparam int JOBS = 3000;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                scan_en = 1'b0;
  logic                job_valid = 1'b0;
  logic                job_ready;
  logic [5:0]          job_session = '0;
  logic [16*LANES-1:0] lane_context_busy = '0;
  logic [LANES-1:0]    lane_start_valid;
  logic [LANES-1:0]    lane_start_ready = '0;
  logic [3:0]          start_context;
  logic [5:0]          start_session;
  logic                start_kind;
  logic [255:0]        start_scalar;
  logic [255:0]        start_point;
  logic                stage_valid;
  logic                stage_ready = 1'b0;
  logic [6:0]          stage_row;
  logic                stage_read_valid = 1'b0;
  logic [255:0]        stage_read_data = '0;
  logic [5*LANES-1:0]  lane_busy_count;

  always #370 clk = ~clk;

  session_scheduler #(
    .LANES (LANES)
  ) dut (.*);

  // Staging contents of a row
  function automatic logic [255:0] row_value(input logic [6:0] row);
    return {8{25'(row) * 25'd1234567, row}};
  endfunction

  int cycle = 0;
  int errors = 0;

  // --------------------------------------------------------------------------
  // Staging read port: random ready, one to four cycles of latency
  // --------------------------------------------------------------------------

  logic [6:0] read_row [$];
  int         read_delay = 0;

  always @(posedge clk) begin
    stage_ready      <= ($urandom_range(0, 2) != 0);
    stage_read_valid <= 1'b0;
    if (stage_valid && stage_ready) begin
      read_row.push_back(stage_row);
      read_delay = $urandom_range(0, 3);
    end else if (read_row.size() > 0) begin
      if (read_delay == 0) begin
        stage_read_valid <= 1'b1;
        stage_read_data  <= row_value(read_row.pop_front());
      end else begin
        read_delay--;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane models
  // --------------------------------------------------------------------------

  int unsigned finish_cycle [LANES][16];
  logic [15:0] busy_before [LANES];
  logic [15:0] busy_before_two [LANES];
  logic [15:0] busy_before_three [LANES];
  int          job_length = 400;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] busy;
      busy = lane_context_busy[16*lane +: 16];
      busy_before[lane]     <= busy;
      busy_before_two[lane] <= busy_before[lane];
      busy_before_three[lane] <= busy_before_two[lane];
      for (int context_number = 0; context_number < 16; context_number++) begin
        if (busy[context_number] && finish_cycle[lane][context_number] == cycle) begin
          busy[context_number] = 1'b0;
        end
      end
      if (lane_start_valid[lane] && lane_start_ready[lane]) begin
        busy[start_context] = 1'b1;
        finish_cycle[lane][start_context] = cycle + $urandom_range(job_length / 2, job_length);
      end
      lane_context_busy[16*lane +: 16] <= busy;
      lane_start_ready[lane] <= ($urandom_range(0, 2) != 0);
    end
  end

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  int pushed = 0;
  int keygen_waiting = 0;
  int starts = 0;
  int issued_keygen [64];
  int issued_shared [64];
  int sessions_pushed [64];
  int jobs_waiting [64];

  always @(posedge clk) begin
    cycle++;
    if (job_valid && job_ready) begin
      pushed++;
      sessions_pushed[job_session]++;
    end
    if (!(job_valid && !job_ready)) begin
      job_valid <= 1'b0;
      if (!rst && pushed < JOBS && $urandom_range(0, 99) < 3) begin
        int first;
        first = $urandom_range(0, 63);
        // A session pushes again only once both of its jobs have issued
        for (int step = 0; step < 64; step++) begin
          int session;
          session = (first + step) % 64;
          if (jobs_waiting[session] == 0 && !(job_valid && job_session == 6'(session))) begin
            job_valid   <= 1'b1;
            job_session <= 6'(session);
            break;
          end
        end
      end
    end
  end

  // Jobs of each session not yet issued
  int early_pushes = 0;

  always @(posedge clk) begin
    if (dut.issue_now) jobs_waiting[dut.scan_slot]--;
    if (job_valid && job_ready) begin
      jobs_waiting[job_session] += 2;
      if (dut.issue_state != 0 && job_session == start_session) early_pushes++;
    end
  end

  // Choice at issue: the least busy lane by the counts registered three
  // cycles before, lowest first
  always @(posedge clk) begin
    if (dut.issue_now) begin
      int best_lane;
      int best_count;
      best_lane  = 0;
      best_count = $countones(busy_before_three[0]);
      for (int lane = 1; lane < LANES; lane++) begin
        if ($countones(busy_before_three[lane]) < best_count) begin
          best_lane  = lane;
          best_count = $countones(busy_before_three[lane]);
        end
      end
      if (int'(dut.chosen_lane) != best_lane || int'(dut.chosen_busy) != best_count) begin
        $display("cycle %0d: lane %0d with %0d busy chosen, expected lane %0d with %0d", cycle,
                 dut.chosen_lane, dut.chosen_busy, best_lane, best_count);
        errors++;
      end
      if (dut.issue_shared && keygen_waiting != 0) begin
        $display("cycle %0d: shared secret issued with %0d key generations waiting", cycle, keygen_waiting);
        errors++;
      end
    end
    keygen_waiting <= keygen_waiting + ((job_valid && job_ready) ? 1 : 0) - ((dut.issue_now && !dut.issue_shared) ? 1 : 0);
  end

  // Start port
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_start_valid[lane] && lane_start_ready[lane]) begin
        logic [255:0] point;
        starts++;
        if ($countones(lane_start_valid) != 1) begin
          $display("cycle %0d: start offered to more than one lane", cycle);
          errors++;
        end
        if (lane_context_busy[16*lane + int'(start_context)]) begin
          $display("cycle %0d: lane %0d context %0d started while busy", cycle, lane, start_context);
          errors++;
        end
        point = start_kind ? row_value({start_session, 1'b1}) : 256'd9;
        if (start_scalar !== row_value({start_session, 1'b0}) || start_point !== point) begin
          $display("cycle %0d: start payload of session %0d kind %0d differs", cycle, start_session, start_kind);
          errors++;
        end
        if (start_kind) issued_shared[start_session]++;
        else issued_keygen[start_session]++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst && lane_busy_count[5*lane +: 5] !== 5'($countones(busy_before_two[lane]))) begin
        $display("cycle %0d: lane %0d busy count %0d, expected %0d", cycle, lane,
                 lane_busy_count[5*lane +: 5], $countones(busy_before_two[lane]));
        errors++;
      end
    end
  end

  initial begin
    for (int session = 0; session < 64; session++) begin
      jobs_waiting[session] = 0;
      issued_keygen[session] = 0;
      issued_shared[session] = 0;
      sessions_pushed[session] = 0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while (starts < 2 * JOBS && cycle < 2000000) begin
      @(posedge clk);
      if (cycle % 20000 == 0) job_length = $urandom_range(50, 3000);
    end
    repeat (10) @(posedge clk);
    for (int session = 0; session < 64; session++) begin
      if (issued_keygen[session] != sessions_pushed[session] || issued_shared[session] != sessions_pushed[session]) begin
        $display("session %0d: %0d jobs, %0d key generations and %0d shared secrets started", session,
                 sessions_pushed[session], issued_keygen[session], issued_shared[session]);
        errors++;
      end
    end
    $display("control_session_scheduler_tb: %0d jobs, %0d starts over %0d lanes, %0d pushes before the last start", pushed,
             starts, LANES, early_pushes);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) $fatal(1, "control_session_scheduler_tb: %0d errors", errors);
    $finish;
  end

endmodule
