// ============================================================================
// control_entropy_fifo_tb.sv : entropy_fifo order, loss and ready checks
// ============================================================================

module control_entropy_fifo_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int WORDS = 20000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] entropy_data = '0;
  logic        entropy_valid = 1'b0;
  logic        entropy_ready;
  logic        word_valid;
  logic        word_ready = 1'b0;
  logic [63:0] word_data;

  always #370 clk = ~clk;

  entropy_fifo dut (.*);

  logic [63:0] sent [$];
  int          cycle = 0;
  int          errors = 0;
  int          received = 0;
  int          offered = 0;
  int          ready_cycles = 0;
  int          phase_load = 2;

  // Source: valid holds with its data until the word moves
  always @(posedge clk) begin
    cycle++;
    if (entropy_valid && entropy_ready) begin
      sent.push_back(entropy_data);
      offered++;
    end
    if (!(entropy_valid && !entropy_ready)) begin
      if (!rst && offered < WORDS && $urandom_range(0, 3) < phase_load) begin
        entropy_valid <= 1'b1;
        entropy_data  <= {$urandom(), $urandom()};
      end else begin
        entropy_valid <= 1'b0;
      end
    end
    if (entropy_ready) ready_cycles++;
  end

  // Sink
  always @(posedge clk) begin
    word_ready <= ($urandom_range(0, 3) < 4 - phase_load);
    if (word_valid && word_ready) begin
      if (sent.size() == 0) begin
        $display("cycle %0d: word %h that was never sent", cycle, word_data);
        errors++;
      end else if (word_data !== sent[0]) begin
        $display("cycle %0d: word %h, expected %h", cycle, word_data, sent[0]);
        errors++;
        void'(sent.pop_front());
      end else begin
        void'(sent.pop_front());
      end
      received++;
    end
  end

  // Ready is 0 in reset and comes from a register
  always @(posedge clk) begin
    if (rst && entropy_ready) begin
      $display("cycle %0d: entropy_ready high in reset", cycle);
      errors++;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while (received < WORDS && cycle < 400000) begin
      @(posedge clk);
      if (cycle % 5000 == 0) phase_load = $urandom_range(1, 3);
    end
    if (received != WORDS) begin
      $display("time-out: %0d of %0d words received", received, WORDS);
      errors++;
    end

    $display("control_entropy_fifo_tb: %0d words, ready in %0d of %0d cycles", received, ready_cycles, cycle);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) $fatal(1, "control_entropy_fifo_tb: %0d errors", errors);
    $finish;
  end

endmodule
