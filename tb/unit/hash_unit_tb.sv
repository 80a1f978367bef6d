// ============================================================================
// hash_unit_tb.sv : hash unit ports, transcript hash and HKDF
// ============================================================================

module hash_unit_tb;

  localparam int RECORD_WORDS = 44;
  localparam int MAX_RECORDS  = 64;
  localparam int MAX_JOBS     = 256;

  // Never used by a record, and free for the bench's own traffic
  localparam logic [5:0] SCRATCH = 6'd32;

  // Falling edges from a request to its result, as built. Port traffic never
  // delays a job, so the job times are exact upper bounds.
  localparam longint SH_LATENCY = 3;
  localparam longint TH_CYCLES  = 419;
  localparam longint KD_CYCLES  = 2034;

  // Record offsets
  localparam int SESSION = 0;
  localparam int BEATS   = 1;
  localparam int KEY     = 15;
  localparam int SECRET  = 19;
  localparam int SALT    = 23;
  localparam int STATE   = 29;
  localparam int OKM     = 37;

  // --------------------------------------------------------------------------
  // Clock, reset and clock gate
  // --------------------------------------------------------------------------

  logic clk;
  logic rst;
  logic gate_enable;
  logic gated_clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------

  logic         tw_valid;
  logic         tw_ready;
  logic [5:0]   tw_session;
  logic [3:0]   tw_word;
  logic [63:0]  tw_data;
  logic         kw_valid;
  logic         kw_ready;
  logic [5:0]   kw_session;
  logic [255:0] kw_data;
  logic         sh_valid;
  logic         sh_ready;
  logic [5:0]   sh_session;
  logic [3:0]   sh_index;
  logic         sh_data_valid;
  logic [63:0]  sh_data;
  logic         th_valid;
  logic         th_ready;
  logic [5:0]   th_session;
  logic         th_done;
  logic [5:0]   th_done_session;
  logic         kd_valid;
  logic         kd_ready;
  logic [5:0]   kd_session;
  logic [255:0] kd_secret;
  logic [383:0] kd_salt;
  logic         kd_done_valid;
  logic         kd_done_ready;
  logic [5:0]   kd_done_session;
  logic [447:0] kd_okm;
  logic         active;

  // The unit runs on a clock gated as in the chip: by its input valids and by
  // a copy of its active output and those valids, registered on the
  // free-running clock. A job that turns active without a valid would lose a
  // clock edge here.
  logic active_held;

  always @(posedge clk) begin
    active_held <= rst | active | tw_valid | kw_valid | sh_valid | th_valid | kd_valid;
  end

  logic unit_enable;

  assign unit_enable = rst | tw_valid | kw_valid | sh_valid | th_valid | kd_valid | active_held;

  always_latch begin
    if (!clk) begin
      gate_enable = unit_enable;
    end
  end

  assign gated_clk = clk & gate_enable;

  hash_unit dut (
    .clk             (gated_clk),
    .rst             (rst),
    .test_mode       (1'b0),
    .free_clk        (clk),
    .clock_enable    (unit_enable),
    .scan_en         (1'b0),
    .tw_valid        (tw_valid),
    .tw_ready        (tw_ready),
    .tw_session      (tw_session),
    .tw_word         (tw_word),
    .tw_data         (tw_data),
    .kw_valid        (kw_valid),
    .kw_ready        (kw_ready),
    .kw_session      (kw_session),
    .kw_data         (kw_data),
    .sh_valid        (sh_valid),
    .sh_ready        (sh_ready),
    .sh_session      (sh_session),
    .sh_index        (sh_index),
    .sh_data_valid   (sh_data_valid),
    .sh_data         (sh_data),
    .th_valid        (th_valid),
    .th_ready        (th_ready),
    .th_session      (th_session),
    .th_done         (th_done),
    .th_done_session (th_done_session),
    .kd_valid        (kd_valid),
    .kd_ready        (kd_ready),
    .kd_session      (kd_session),
    .kd_secret       (kd_secret),
    .kd_salt         (kd_salt),
    .kd_done_valid   (kd_done_valid),
    .kd_done_ready   (kd_done_ready),
    .kd_done_session (kd_done_session),
    .kd_okm          (kd_okm),
    .active          (active)
  );

  // --------------------------------------------------------------------------
  // Vectors and job bookkeeping
  // --------------------------------------------------------------------------

  // Job j uses record j % records. A session slot is written again only
  // after its previous job has ended, as the controller guarantees.
  logic [63:0] vectors [1 + RECORD_WORDS * MAX_RECORDS];
  string       vector_file;
  int          records;
  int          jobs;
  int          errors;
  longint      cycles;
  longint      gated_cycles;

  bit tw_finished [MAX_JOBS];
  bit kw_finished [MAX_JOBS];
  bit sh_finished [MAX_JOBS];
  bit th_finished [MAX_JOBS];
  bit kd_finished [MAX_JOBS];

  longint th_started [MAX_JOBS];
  longint kd_started [MAX_JOBS];
  longint th_longest;
  longint kd_longest;

  int th_order [$];

  function automatic logic [63:0] field(input int job, input int offset);
    return vectors[1 + (job % records) * RECORD_WORDS + offset];
  endfunction

  function automatic logic [5:0] session_of(input int job);
    return 6'(field(job, SESSION));
  endfunction

  function automatic bit slot_free(input int job);
    return (job < records) || kd_finished[job - records];
  endfunction

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  task automatic idle(input int longest);
    repeat ($urandom_range(0, longest)) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Port drivers
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge, and ready is looked at 1 time unit
  // later. Two processes share the kw and sh ports, so each takes a lock.
  bit kw_lock;
  bit sh_lock;

  logic [63:0] sh_expected [$];
  longint      sh_requested [$];

  task automatic tw_write(input logic [5:0] session, input logic [3:0] word, input logic [63:0] data);
    bit accepted;
    tw_valid   = 1'b1;
    tw_session = session;
    tw_word    = word;
    tw_data    = data;
    do begin
      #1;
      accepted = tw_ready;
      @(negedge clk);
    end while (!accepted);
    tw_valid   = 1'b0;
    tw_session = 'x;
    tw_word    = 'x;
    tw_data    = 'x;
  endtask

  task automatic kw_write(input logic [5:0] session, input logic [255:0] data);
    bit accepted;
    while (kw_lock) begin
      @(negedge clk);
    end
    kw_lock    = 1'b1;
    kw_valid   = 1'b1;
    kw_session = session;
    kw_data    = data;
    do begin
      #1;
      accepted = kw_ready;
      @(negedge clk);
    end while (!accepted);
    kw_valid   = 1'b0;
    kw_session = 'x;
    kw_data    = 'x;
    kw_lock    = 1'b0;
  endtask

  task automatic sh_read(input logic [5:0] session, input logic [3:0] beat, input logic [63:0] expected);
    bit accepted;
    while (sh_lock) begin
      @(negedge clk);
    end
    sh_lock    = 1'b1;
    sh_valid   = 1'b1;
    sh_session = session;
    sh_index   = beat;
    do begin
      #1;
      accepted = sh_ready;
      @(negedge clk);
    end while (!accepted);
    sh_expected.push_back(expected);
    sh_requested.push_back(cycles);
    sh_valid   = 1'b0;
    sh_session = 'x;
    sh_index   = 'x;
    sh_lock    = 1'b0;
  endtask

  task automatic write_transcript(input int job);
    int order [14];
    for (int i = 0; i < 14; i++) begin
      order[i] = i;
    end
    order.shuffle();
    foreach (order[i]) begin
      tw_write(session_of(job), 4'(order[i]), field(job, BEATS + order[i]));
      idle(($urandom_range(0, 7) == 0) ? 300 : 4);
    end
  endtask

  task automatic write_key(input int job);
    logic [255:0] data;
    for (int i = 0; i < 4; i++) begin
      data[64*i +: 64] = field(job, KEY + i);
    end
    kw_write(session_of(job), data);
  endtask

  task automatic read_server_hello(input int job);
    for (int beat = 0; beat < 9; beat++) begin
      if (beat < 5) begin
        sh_read(session_of(job), 4'(beat), field(job, BEATS + 9 + beat));
      end else begin
        sh_read(session_of(job), 4'(beat), field(job, KEY + beat - 5));
      end
      idle(2);
    end
    while (sh_expected.size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic start_transcript_hash(input int job);
    bit accepted;
    th_valid   = 1'b1;
    th_session = session_of(job);
    th_order.push_back(job);
    do begin
      #1;
      accepted = th_ready;
      @(negedge clk);
    end while (!accepted);
    th_started[job] = cycles;
    th_valid   = 1'b0;
    th_session = 'x;
  endtask

  task automatic start_derivation(input int job);
    bit accepted;
    kd_valid   = 1'b1;
    kd_session = session_of(job);
    for (int i = 0; i < 4; i++) begin
      kd_secret[64*i +: 64] = field(job, SECRET + i);
    end
    for (int i = 0; i < 6; i++) begin
      kd_salt[64*i +: 64] = field(job, SALT + i);
    end
    do begin
      #1;
      accepted = kd_ready;
      @(negedge clk);
    end while (!accepted);
    kd_started[job] = cycles;
    kd_valid   = 1'b0;
    kd_session = 'x;
    kd_secret  = 'x;
    kd_salt    = 'x;
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  task automatic check_control();
    if ($isunknown({tw_ready, kw_ready, sh_ready, sh_data_valid, th_ready, th_done, kd_ready, kd_done_valid, active})) begin
      fail("X on a control output");
    end
    if (th_done && $isunknown(th_done_session)) begin
      fail("X on th_done_session");
    end
    if (kd_done_valid && $isunknown({kd_done_session, kd_okm})) begin
      fail("X on the HKDF result");
    end
  endtask

  task automatic check_server_hello();
    logic [63:0] expected;
    longint      latency;
    if (!sh_data_valid) begin
      return;
    end
    if (sh_expected.size() == 0) begin
      fail("sh_data_valid with no read pending");
      return;
    end
    expected = sh_expected.pop_front();
    latency  = cycles - sh_requested.pop_front();
    if (sh_data !== expected) begin
      fail($sformatf("sh_data %016h, expected %016h", sh_data, expected));
    end
    if (latency > SH_LATENCY) begin
      fail($sformatf("sh_data %0d cycles after the request", latency));
    end
  endtask

  task automatic check_transcript_hash();
    int job;
    logic [5:0] session;
    logic [255:0] row0;
    logic [255:0] row1;
    if (!th_done) begin
      return;
    end
    if (th_order.size() == 0) begin
      fail("th_done with no job pending");
      return;
    end
    job = th_order.pop_front();
    session = session_of(job);
    if (cycles - th_started[job] > th_longest) begin
      th_longest = cycles - th_started[job];
    end
    if (cycles - th_started[job] > TH_CYCLES) begin
      fail($sformatf("job %0d: transcript hash took %0d cycles", job, cycles - th_started[job]));
    end
    if (th_done_session !== session) begin
      fail($sformatf("th_done_session %0d, expected %0d", th_done_session, session));
    end
    row0 = dut.u_state_bank0.u_macro.memory[session];
    row1 = dut.u_state_bank1.u_macro.memory[session];
    for (int i = 0; i < 4; i++) begin
      if (row0[64*i +: 64] !== field(job, STATE + i)) begin
        fail($sformatf("job %0d session %0d: H%0d %016h, expected %016h", job, session, i, row0[64*i +: 64], field(job, STATE + i)));
      end
      if (row1[64*i +: 64] !== field(job, STATE + 4 + i)) begin
        fail($sformatf("job %0d session %0d: H%0d %016h, expected %016h", job, session, 4 + i, row1[64*i +: 64], field(job, STATE + 4 + i)));
      end
    end
    th_finished[job] = 1'b1;
  endtask

  int kd_order [$];

  // A result that has not moved stays up and unchanged
  bit           kd_held;
  logic [5:0]   kd_held_session;
  logic [447:0] kd_held_okm;

  task automatic check_result_time();
    if (kd_done_valid && !kd_held && kd_order.size() != 0) begin
      if (cycles - kd_started[kd_order[0]] > kd_longest) begin
        kd_longest = cycles - kd_started[kd_order[0]];
      end
      if (cycles - kd_started[kd_order[0]] > KD_CYCLES) begin
        fail($sformatf("job %0d: derivation took %0d cycles", kd_order[0], cycles - kd_started[kd_order[0]]));
      end
    end
  endtask

  task automatic check_result_held(input bit taken);
    if (kd_held && (kd_done_valid !== 1'b1 || kd_done_session !== kd_held_session || kd_okm !== kd_held_okm)) begin
      fail("HKDF result changed before it moved");
    end
    kd_held         = kd_done_valid && !taken;
    kd_held_session = kd_done_session;
    kd_held_okm     = kd_okm;
  endtask

  task automatic check_derivation(input bit taken);
    int job;
    logic [5:0] session;
    if (!taken) begin
      return;
    end
    if (kd_order.size() == 0) begin
      fail("kd_done_valid with no job pending");
      return;
    end
    job = kd_order.pop_front();
    session = session_of(job);
    if (kd_done_session !== session) begin
      fail($sformatf("kd_done_session %0d, expected %0d", kd_done_session, session));
    end
    // The install record reads the ServerHello header after the derivation
    if (dut.u_transcript_bank1.u_macro.memory[{session, 2'd2}] !== field(job, BEATS + 9)) begin
      fail($sformatf("job %0d session %0d: ServerHello header lost by the derivation", job, session));
    end
    for (int i = 0; i < 7; i++) begin
      if (kd_okm[64*i +: 64] !== field(job, OKM + i)) begin
        fail($sformatf("job %0d session %0d: OKM word %0d %016h, expected %016h", job, session, i, kd_okm[64*i +: 64], field(job, OKM + i)));
      end
    end
    kd_finished[job] = 1'b1;
  endtask

  // Coverage of the cases the bench is meant to reach
  int writes_during_job;
  int reads_during_job;
  int port_waits;
  int jobs_waiting_together;

  task automatic count_coverage();
    if (dut.engine_busy && ((tw_valid && tw_ready) || (kw_valid && kw_ready))) begin
      writes_during_job++;
    end
    if (dut.engine_busy && sh_valid && sh_ready) begin
      reads_during_job++;
    end
    if ((tw_valid && !tw_ready) || (kw_valid && !kw_ready) || (sh_valid && !sh_ready)) begin
      port_waits++;
    end
    if (th_valid && kd_valid) begin
      jobs_waiting_together++;
    end
    if (th_valid && th_ready && kd_valid && kd_ready) begin
      fail("both jobs taken in one cycle");
    end
  endtask

  // Some terms of active are implied by others. These checks show that they
  // stay implied, which is why removing one of them changes no result.
  task automatic check_active_terms();
    if (dut.sh_stage1_valid && !dut.bank_busy) begin
      fail("ServerHello read pending with no bank access");
    end
    if (kd_done_valid && !dut.kd_busy) begin
      fail("derivation result pending with no derivation");
    end
    if (dut.job_idle && (dut.engine_busy || dut.engine_stage1 != 4'd0 || dut.engine_stage2 != 4'd0
                         || dut.engine_stage3 != 4'd0)) begin
      fail("engine or feed activity with no job");
    end
  endtask

  // With both kinds waiting, the unit alternates between them. Reset leaves
  // the transcript hash first.
  bit last_job_derivation = 1'b1;

  task automatic check_alternation();
    if (th_valid && th_ready) begin
      if (kd_valid && !kd_done_valid && !last_job_derivation) begin
        fail("transcript hash taken twice while a derivation waited");
      end
      last_job_derivation = 1'b0;
    end
    if (kd_valid && kd_ready) begin
      if (th_valid && last_job_derivation) begin
        fail("derivation taken twice while a transcript hash waited");
      end
      last_job_derivation = 1'b1;
    end
  endtask

  initial begin
    bit taken;
    int stall;
    stall = 0;
    kd_done_ready = 1'b0;
    forever begin
      @(negedge clk);
      cycles++;
      if (!gate_enable) begin
        gated_cycles++;
      end
      if (!rst) begin
        check_control();
        check_server_hello();
        check_transcript_hash();
        if (stall > 0) begin
          stall--;
          kd_done_ready = 1'b0;
        end else begin
          kd_done_ready = ($urandom_range(0, 3) != 0);
          if ($urandom_range(0, 3999) == 0) begin
            stall = 3000;
          end
        end
        #1;
        count_coverage();
        check_active_terms();
        check_alternation();
        taken = kd_done_valid & kd_done_ready;
        check_result_time();
        check_result_held(taken);
        check_derivation(taken);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Single accesses on an idle unit
  // --------------------------------------------------------------------------

  // Each access is left to finish on its own, so a pipeline stage that does
  // not hold the clock open shows up as a lost or late result.
  task automatic settle();
    repeat (12) @(negedge clk);
    if (active !== 1'b0 || gate_enable !== 1'b0) begin
      fail("clock gate open on an idle unit");
    end
  endtask

  task automatic isolated_accesses();
    logic [63:0]  word;
    logic [255:0] key;

    word = {$urandom(), $urandom()};
    key  = {8{$urandom()}};

    settle();
    tw_write(SCRATCH, 4'd9, word);
    settle();
    if (dut.u_transcript_bank1.u_macro.memory[{SCRATCH, 2'd2}] !== word) begin
      fail("transcript write did not land while the unit idled");
    end

    kw_write(SCRATCH, key);
    settle();
    if (dut.u_transcript_bank2.u_macro.memory[{SCRATCH, 2'd3}] !== key[63:0]
        || dut.u_transcript_bank3.u_macro.memory[{SCRATCH, 2'd3}] !== key[127:64]
        || dut.u_state_bank1.u_macro.memory[SCRATCH] !== {128'd0, key[255:128]}) begin
      fail("public key write did not land while the unit idled");
    end

    sh_read(SCRATCH, 4'd0, word);
    settle();
    for (int beat = 5; beat < 9; beat++) begin
      sh_read(SCRATCH, 4'(beat), key[64*(beat-5) +: 64]);
      settle();
    end
    if (sh_expected.size() != 0) begin
      fail("ServerHello read lost while the unit idled");
      sh_expected.delete();
      sh_requested.delete();
    end
  endtask

  // Writes and reads back the scratch session's key while jobs run, so that
  // the ports meet the engine's own bank accesses.
  bit main_done;
  bit noise_done;

  task automatic port_noise();
    logic [255:0] key;
    while (!main_done) begin
      key = {8{$urandom()}};
      kw_write(SCRATCH, key);
      for (int beat = 5; beat < 9; beat++) begin
        sh_read(SCRATCH, 4'(beat), key[64*(beat-5) +: 64]);
      end
      idle(($urandom_range(0, 15) == 0) ? 400 : 12);
    end
    noise_done = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Job order
  // --------------------------------------------------------------------------

  // Four sessions after the random run, with both job kinds offered in the
  // same cycle after each kind of job.
  task automatic job_order(input int first);
    int a;
    int b;
    int c;
    int d;
    a = first;
    b = first + 1;
    c = first + 2;
    d = first + 3;

    for (int job = a; job <= d; job++) begin
      write_transcript(job);
      write_key(job);
      read_server_hello(job);
    end

    start_transcript_hash(a);
    wait (th_finished[a]);
    start_transcript_hash(b);
    wait (th_finished[b]);

    // After a transcript hash, the derivation goes first
    @(negedge clk);
    kd_order.push_back(a);
    fork
      start_derivation(a);
      start_transcript_hash(c);
    join
    if (!(kd_started[a] < th_started[c])) begin
      fail("derivation did not go first after a transcript hash");
    end
    wait (kd_finished[a] && th_finished[c]);

    // After a derivation, the transcript hash goes first
    start_derivation_alone(b);
    wait (kd_finished[b]);
    @(negedge clk);
    kd_order.push_back(c);
    fork
      start_derivation(c);
      start_transcript_hash(d);
    join
    if (!(th_started[d] < kd_started[c])) begin
      fail("transcript hash did not go first after a derivation");
    end
    wait (kd_finished[c] && th_finished[d]);

    start_derivation_alone(d);
    wait (kd_finished[d]);
    $display("hash_unit_tb: job order test done");
  endtask

  task automatic start_derivation_alone(input int job);
    @(negedge clk);
    kd_order.push_back(job);
    start_derivation(job);
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    int passes;
    int limit;

    errors       = 0;
    cycles       = 0;
    gated_cycles = 0;
    rst          = 1'b1;
    tw_valid     = 1'b0;
    kw_valid     = 1'b0;
    sh_valid     = 1'b0;
    th_valid     = 1'b0;
    kd_valid     = 1'b0;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/hash_unit/sessions.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 2;
    end
    void'($urandom(seed));

    $readmemh(vector_file, vectors);
    records = int'(vectors[0]);
    if (records < 1 || records > MAX_RECORDS) begin
      $fatal(1, "cannot read %s", vector_file);
    end
    if ($value$plusargs("sessions=%d", limit) && limit < records) begin
      records = limit;
    end
    for (int record = 0; record < records; record++) begin
      if (session_of(record) == SCRATCH) begin
        $fatal(1, "record %0d uses the scratch session", record);
      end
    end
    jobs = records * passes;
    if (jobs > MAX_JOBS - 4) begin
      jobs = MAX_JOBS - 4;
    end

    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    isolated_accesses();

    fork
      begin
        port_noise();
      end
      begin
        for (int job = 0; job < jobs; job++) begin
          wait (slot_free(job));
          @(negedge clk);
          write_transcript(job);
          tw_finished[job] = 1'b1;
        end
      end
      begin
        for (int job = 0; job < jobs; job++) begin
          wait (slot_free(job));
          @(negedge clk);
          idle(600);
          write_key(job);
          kw_finished[job] = 1'b1;
        end
      end
      begin
        for (int job = 0; job < jobs; job++) begin
          wait (tw_finished[job] && kw_finished[job]);
          @(negedge clk);
          read_server_hello(job);
          sh_finished[job] = 1'b1;
        end
      end
      begin
        for (int job = 0; job < jobs; job++) begin
          wait (sh_finished[job]);
          @(negedge clk);
          idle(($urandom_range(0, 3) == 0) ? 2000 : 20);
          start_transcript_hash(job);
        end
      end
      begin
        for (int job = 0; job < jobs; job++) begin
          wait (th_finished[job]);
          @(negedge clk);
          idle(20);
          kd_order.push_back(job);
          start_derivation(job);
        end
      end
    join_none

    fork
      begin
        wait (kd_finished[jobs - 1]);
        main_done = 1'b1;
        wait (noise_done && sh_expected.size() == 0);
      end
      begin
        repeat (5000 * jobs + 20000) @(negedge clk);
        fail("time-out");
      end
    join_any
    disable fork;

    if (records >= 4) begin
      fork
        begin
          job_order(jobs);
        end
        begin
          repeat (20000) @(negedge clk);
          fail("time-out in the job order test");
        end
      join_any
      disable fork;
    end else begin
      $display("hash_unit_tb: job order test skipped, it needs four sessions");
    end

    // The clock must stop once nothing is left to do
    repeat (8) @(negedge clk);
    if (active !== 1'b0) begin
      fail("active still high with the unit idle");
    end
    if (gate_enable !== 1'b0) begin
      fail("clock gate still open with the unit idle");
    end

    $display("hash_unit_tb: %0d jobs over %0d sessions, %0d cycles, clock gated in %0d",
             jobs, records, cycles, gated_cycles);
    $display("hash_unit_tb: port writes during a job %0d, reads %0d, port waits %0d, both jobs waiting %0d",
             writes_during_job, reads_during_job, port_waits, jobs_waiting_together);
    if (jobs > records && (gated_cycles == 0 || writes_during_job == 0 || reads_during_job == 0 || port_waits == 0 || jobs_waiting_together == 0)) begin
      fail("a coverage count is zero");
    end
    $display("hash_unit_tb: longest transcript hash %0d cycles, derivation %0d", th_longest, kd_longest);
    $display("hash_unit_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
