// ============================================================================
// field_addsub.sv : add, subtract and key-bit select modulo 2^255 - 19
// ============================================================================

module field_addsub #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 load_valid,
  input  logic [1:0]           load_operation,
  input  logic                 load_swap,
  input  logic [TAG_WIDTH-1:0] load_tag,
  input  logic [255:0]         load_a,
  input  logic [255:0]         load_b,

  output logic                 retire_valid,
  output logic [TAG_WIDTH-1:0] retire_tag,
  output logic                 result_valid,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [255:0]         result
);

  localparam logic [1:0] OPERATION_SUBTRACT = 2'd1;
  localparam logic [1:0] OPERATION_SELECT   = 2'd2;

  localparam logic [255:0] P_FIELD = (256'd1 << 255) - 256'd19;

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  // Loaded on every cycle and read only behind operand_valid. A is
  // complemented on its way in for a difference, and the subtract flag is
  // held in eight copies, each driving 32 result bits.
  logic                 operand_valid;
  logic [7:0]           operand_subtract;
  logic                 operand_select;
  logic                 operand_swap;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic [254:0]         operand_a;
  logic [254:0]         operand_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_subtract <= {8{load_operation == OPERATION_SUBTRACT}};
    operand_select   <= load_operation == OPERATION_SELECT;
    operand_swap     <= load_swap;
    operand_tag      <= load_tag;
    operand_a        <= load_a[254:0] ^ {255{load_operation == OPERATION_SUBTRACT}};
    operand_b        <= load_b[254:0];
  end

  // Bank values are fully reduced, which the single correction relies on
  operands_reduced: assert property (@(posedge clk) disable iff (rst)
    load_valid |-> load_a < P_FIELD && load_b < P_FIELD)
    else $error("field_addsub: operand not below p");

  // --------------------------------------------------------------------------
  // Stage 1: sum, difference or select
  // --------------------------------------------------------------------------

  // A difference is formed as the complement of ~a + b, so both operations
  // share one adder. A select passes the chosen operand.
  logic                 stage1_valid;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [7:0]           stage1_subtract;
  logic [255:0]         stage1_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= operand_valid;
    end
  end

  // Loaded on every cycle and read only behind stage1_valid
  always_ff @(posedge clk) begin
    stage1_tag      <= operand_tag;
    stage1_subtract <= operand_subtract;
    if (operand_select) begin
      stage1_sum <= operand_swap ? {1'b0, operand_b} : {1'b0, operand_a};
    end else begin
      stage1_sum <= {1'b0, operand_a} + {1'b0, operand_b};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: take off p once if needed
  // --------------------------------------------------------------------------

  // With s = a' + b and t = s[254:0] + 19, a sum takes t when s >= p, which
  // is s[255] or the carry out of t. A difference takes the complement of s
  // when ~a + b stays below 2^255 (a >= b), and the complement of t
  // otherwise, which is a - b + p. A selected value is below p and passes.
  logic [255:0] reduced;
  logic         take_reduced;
  logic [254:0] arithmetic;

  always_comb begin
    reduced      = {1'b0, stage1_sum[254:0]} + 256'd19;
    take_reduced = stage1_sum[255] || (!stage1_subtract[0] && reduced[255]);
    for (int i = 0; i < 255; i++) begin
      arithmetic[i] = (take_reduced ? reduced[i] : stage1_sum[i]) ^ stage1_subtract[i / 32];
    end
    result = {1'b0, arithmetic};
  end

  // The result goes straight to the lane's write register
  assign result_valid = stage1_valid;
  assign result_tag   = stage1_tag;
  assign retire_valid = operand_valid;
  assign retire_tag   = operand_tag;

  result_reduced: assert property (@(posedge clk) disable iff (rst)
    stage1_valid |-> result < P_FIELD)
    else $error("field_addsub: result not below p");

endmodule
