// ============================================================================
// flop_queue.sv : first-in first-out queue with a registered head
// ============================================================================

module flop_queue #(
  parameter int WIDTH = 6,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       push_valid,
  output logic                       push_ready,
  input  logic [WIDTH-1:0]           push_data,
  output logic                       pop_valid,
  input  logic                       pop_ready,
  output logic [WIDTH-1:0]           pop_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_WIDTH   = $clog2(DEPTH+1);
  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // The head sits in its own register, so that pop_data needs no read
  // multiplexer. The body holds the entries behind it.
  logic [WIDTH-1:0]         body [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   body_count;
  logic                     head_valid;
  logic                     push;
  logic                     pop;
  logic                     head_free;
  logic                     head_from_body;
  logic                     head_from_push;
  logic                     body_push;

  assign push_ready = (count != COUNT_WIDTH'(DEPTH));
  assign pop_valid  = head_valid;
  assign count      = body_count + COUNT_WIDTH'(head_valid);
  assign push       = push_valid & push_ready;
  assign pop        = head_valid & pop_ready;

  assign head_free      = ~head_valid | pop;
  assign head_from_body = head_free & (body_count != '0);
  assign head_from_push = head_free & (body_count == '0) & push;
  assign body_push      = push & ~head_from_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      body_count    <= '0;
    end else begin
      if (head_free) begin
        head_valid <= head_from_body | head_from_push;
      end
      if (body_push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_body) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (body_push && !head_from_body) begin
        body_count <= body_count + 1'b1;
      end else if (head_from_body && !body_push) begin
        body_count <= body_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_body) begin
      pop_data <= body[read_pointer];
    end else if (head_from_push) begin
      pop_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (body_push) begin
      body[write_pointer] <= push_data;
    end
  end

endmodule
