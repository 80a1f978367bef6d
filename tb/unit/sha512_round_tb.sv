// ============================================================================
// sha512_round_tb.sv : round engine against single-compression vectors
// ============================================================================

module sha512_round_tb;

  localparam int RECORD_WORDS = 33;
  localparam int MAX_RECORDS  = 64;

  // Fixed by the round engine: start edge to done
  localparam int COMPRESSION_CYCLES = 161;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic         fill;
  logic         shift;
  logic         add;
  logic [63:0]  word;
  logic         start;
  logic         busy;
  logic         done;
  logic [447:0] state;

  sha512_round dut (
    .clk          (clk),
    .rst          (rst),
    .free_clk     (clk),
    .clock_enable (1'b1),
    .scan_en      (1'b0),
    .fill  (fill),
    .shift (shift),
    .add   (add),
    .word  (word),
    .start (start),
    .busy  (busy),
    .done  (done),
    .state (state)
  );

  localparam logic [511:0] SHA384_IV = {
    64'h47b5481dbefa4fa4, 64'hdb0c2e0d64f98fa7, 64'h8eb44a8768581511, 64'h67332667ffc00b31,
    64'h152fecd8f70e5939, 64'h9159015a3070dd17, 64'h629a292a367cd507, 64'hcbbb9d5dc1059ed8
  };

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
    logic [511:0] chain;

    // Message words 0 to 15, with idle cycles between them
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      fill = 1'b1;
      word = field(record, 9 + i);
      @(negedge clk);
      fill = 1'b0;
      word = '1;
      repeat (gap) @(negedge clk);
    end

    // Chaining value, word 7 first
    chain = (field(record, 0) != 64'd0) ? SHA384_IV : '0;
    if (field(record, 0) == 64'd0) begin
      for (int i = 0; i < 8; i++) begin
        chain[64*i +: 64] = field(record, 1 + i);
      end
    end
    for (int i = 7; i >= 0; i--) begin
      @(negedge clk);
      shift = 1'b1;
      add   = 1'b0;
      word  = chain[64*i +: 64];
    end
    @(negedge clk);
    shift = 1'b0;
    word  = '1;
    repeat (gap) @(negedge clk);

    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    // Data inputs that must be ignored while busy. A command would be an
    // assertion failure in the round, so none is given.
    cycles = 1;
    while (!done) begin
      if (!busy) begin
        $error("record %0d: busy low before done", record);
        errors++;
      end
      add  = ($urandom_range(0, 1) == 0);
      word = {$urandom(), $urandom()};
      @(negedge clk);
      cycles++;
      if (cycles > 400) begin
        $error("record %0d: no done", record);
        errors++;
        break;
      end
    end

    if (cycles != COMPRESSION_CYCLES) begin
      $error("record %0d: %0d cycles from start to done, expected %0d", record, cycles, COMPRESSION_CYCLES);
      errors++;
    end

    // Feed-forward, word 7 first
    for (int i = 7; i >= 0; i--) begin
      shift = 1'b1;
      add   = 1'b1;
      word  = chain[64*i +: 64];
      @(negedge clk);
    end
    shift = 1'b0;
    add   = 1'b0;
    word  = '1;

    for (int i = 0; i < 7; i++) begin
      if (state[64*i +: 64] !== field(record, 25 + i)) begin
        $error("record %0d: H%0d = %016h, expected %016h", record, i, state[64*i +: 64], field(record, 25 + i));
        errors++;
      end
    end

    // H7 is not a port: one rotation brings it to word a
    @(negedge clk);
    shift = 1'b1;
    add   = 1'b1;
    word  = '0;
    @(negedge clk);
    shift = 1'b0;
    add   = 1'b0;
    word  = '1;
    if (state[63:0] !== field(record, 32)) begin
      $error("record %0d: H7 = %016h, expected %016h", record, state[63:0], field(record, 32));
      errors++;
    end
    if (state[127:64] !== field(record, 25)) begin
      $error("record %0d: rotation lost H0", record);
      errors++;
    end
  endtask

  initial begin
    int records;

    errors     = 0;
    rst        = 1'b1;
    fill       = 1'b0;
    shift      = 1'b0;
    add        = 1'b0;
    start      = 1'b0;
    word       = '0;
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
