// ============================================================================
// sha512_round_tb.sv : round engine against single-compression vectors
// ============================================================================

module sha512_round_tb;

  localparam int RECORD_WORDS = 33;
  localparam int MAX_RECORDS  = 64;

  // Fixed by the round engine: start edge to done
  localparam int COMPRESSION_CYCLES = 163;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic         load;
  logic [255:0] load_words;
  logic         start;
  logic         use_iv;
  logic [511:0] chain;
  logic         busy;
  logic         done;
  logic [511:0] digest;

  sha512_round dut (
    .clk        (clk),
    .rst        (rst),
    .load       (load),
    .load_words (load_words),
    .start      (start),
    .use_iv     (use_iv),
    .chain      (chain),
    .busy       (busy),
    .done       (done),
    .digest     (digest)
  );

  logic [63:0] vectors [1 + RECORD_WORDS * MAX_RECORDS];
  string       vector_file;
  int          errors;

  function automatic logic [63:0] field(input int record, input int offset);
    return vectors[1 + record * RECORD_WORDS + offset];
  endfunction

  // Control outputs must be known from reset on
  initial begin
    forever begin
      @(negedge clk);
      if (!rst && $isunknown({busy, done})) begin
        $error("X on control outputs");
        errors++;
      end
    end
  end

  task automatic run_record(input int record, input int gap);
    int cycles;

    // Quarter blocks, with idle cycles between them
    for (int group = 0; group < 4; group++) begin
      @(negedge clk);
      load = 1'b1;
      for (int i = 0; i < 4; i++) begin
        load_words[64*i +: 64] = field(record, 9 + 4 * group + i);
      end
      @(negedge clk);
      load = 1'b0;
      load_words = '1;
      repeat (gap) @(negedge clk);
    end

    use_iv = (field(record, 0) != 64'd0);
    for (int i = 0; i < 8; i++) begin
      chain[64*i +: 64] = field(record, 1 + i);
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    chain = '1;
    use_iv = 1'b0;

    // Inputs that must be ignored while busy
    cycles = 1;
    while (!done) begin
      load = ($urandom_range(0, 3) == 0);
      load_words = {8{$urandom()}};
      start = ($urandom_range(0, 7) == 0);
      if (!busy) begin
        $error("record %0d: busy low before done", record);
        errors++;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 400) begin
        $error("record %0d: no done", record);
        errors++;
        break;
      end
    end
    load = 1'b0;
    start = 1'b0;

    if (cycles != COMPRESSION_CYCLES) begin
      $error("record %0d: %0d cycles from start to done, expected %0d", record, cycles, COMPRESSION_CYCLES);
      errors++;
    end
    for (int i = 0; i < 8; i++) begin
      if (digest[64*i +: 64] !== field(record, 25 + i)) begin
        $error("record %0d: H%0d = %016h, expected %016h", record, i, digest[64*i +: 64], field(record, 25 + i));
        errors++;
      end
    end
  endtask

  initial begin
    int records;

    errors     = 0;
    rst        = 1'b1;
    load       = 1'b0;
    start      = 1'b0;
    use_iv     = 1'b0;
    load_words = '0;
    chain      = '0;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/hash_unit/sha512_blocks.hex";
    end
    $readmemh(vector_file, vectors);
    records = int'(vectors[0]);
    if (records < 1 || records > MAX_RECORDS) begin
      $fatal(1, "cannot read %s", vector_file);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int record = 0; record < records; record++) begin
      run_record(record, record % 3);
    end

    // Back to back, no gap
    for (int record = 0; record < records; record++) begin
      run_record(record, 0);
    end

    if (errors == 0) begin
      $display("sha512_round_tb: %0d compressions, 0 errors", 2 * records);
      $display("1 passed, 0 failed");
    end else begin
      $display("sha512_round_tb: %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
