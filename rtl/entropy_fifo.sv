// ============================================================================
// entropy_fifo.sv : entropy input port and word buffer
// ============================================================================

module entropy_fifo (
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] entropy_data,
  input  logic        entropy_valid,
  output logic        entropy_ready,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data
);

  localparam int DEPTH = 4;

  // Port registers
  logic        ready_q;
  logic        in_valid;
  logic [63:0] in_data;

  assign entropy_ready = ready_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= entropy_valid & entropy_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= entropy_data;
  end

  // Word buffer
  logic       push_ready;
  logic [2:0] count;

  flop_queue #(
    .WIDTH (64),
    .DEPTH (DEPTH)
  ) u_words (
    .clk        (clk),
    .rst        (rst),
    .push_valid (in_valid),
    .push_ready (push_ready),
    .push_data  (in_data),
    .pop_valid  (word_valid),
    .pop_ready  (word_ready),
    .pop_data   (word_data),
    .count      (count)
  );

  // Ready is decided a cycle ahead, so room is kept for the word in the port
  // register and for one more that may move while ready is still high.
  logic [3:0] claimed;

  assign claimed = {1'b0, count} + 4'(in_valid) + 4'(ready_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (claimed < 4'(DEPTH));
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst) !(in_valid && !push_ready))
    else $error("entropy_fifo: buffer overflow");

endmodule
