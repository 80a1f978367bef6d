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

  // One word is held in the port register until it is taken. Ready is
  // registered, so it falls in the cycle after a word moves.
  logic ready_q;
  logic word_full;
  logic word_moved;
  logic word_taken;

  assign entropy_ready = ready_q & ~rst;
  assign word_valid    = word_full;
  assign word_moved    = entropy_valid & entropy_ready;
  assign word_taken    = word_full & word_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q   <= 1'b0;
      word_full <= 1'b0;
    end else begin
      ready_q <= ~word_moved & (~word_full | word_taken);
      if (word_moved) begin
        word_full <= 1'b1;
      end else if (word_taken) begin
        word_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_moved) begin
      word_data <= entropy_data;
    end
  end

  no_overwrite: assert property (@(posedge clk) disable iff (rst) !(word_moved && word_full))
    else $error("entropy_fifo: word overwritten before it was taken");

endmodule
