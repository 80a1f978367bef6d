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
  input  logic [7:0]           load_step,
  input  logic [TAG_WIDTH-1:0] load_tag,
  input  logic [255:0]         load_a,
  input  logic [255:0]         load_b,
  input  logic [255:0]         load_key,

  output logic                 retire_valid,
  output logic [TAG_WIDTH-1:0] retire_tag,
  output logic                 result_valid,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [255:0]         result
);

  localparam logic [1:0] OPERATION_SUBTRACT = 2'd1;
  localparam logic [1:0] OPERATION_SELECT   = 2'd2;

  // 2p + 1, added with the inverted subtrahend to form a - b + 2p
  localparam logic [256:0] TWO_P_PLUS_ONE = (257'd1 << 256) - 257'd37;

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  logic                 operand_valid;
  logic [1:0]           operand_operation;
  logic [7:0]           operand_step;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic [254:0]         operand_a;
  logic [254:0]         operand_b;
  logic [254:0]         operand_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      operand_operation <= load_operation;
      operand_step      <= load_step;
      operand_tag       <= load_tag;
      operand_a         <= load_a[254:0];
      operand_b         <= load_b[254:0];
      operand_key       <= load_key[254:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: sum, difference plus 2p, or select
  // --------------------------------------------------------------------------

  // The swap bit of ladder step t is k[t+1] ^ k[t], with k[255] and k[-1]
  // taken as 0. The step counter j is t + 1, and j = 0 gives the final swap.
  logic [256:0] key_extended;
  logic         swap;
  logic         subtract;
  logic [256:0] addend;
  logic [256:0] offset;
  logic [256:0] arithmetic;
  logic [256:0] stage1_value;

  always_comb begin
    key_extended = {1'b0, operand_key, 1'b0};
    swap         = key_extended[9'(operand_step) + 9'd1] ^ key_extended[9'(operand_step)];
    subtract     = operand_operation == OPERATION_SUBTRACT;
    addend       = {2'b00, operand_b} ^ {257{subtract}};
    offset       = subtract ? TWO_P_PLUS_ONE : '0;
    arithmetic   = {2'b00, operand_a} + addend + offset;
    if (operand_operation == OPERATION_SELECT) begin
      stage1_value = swap ? {2'b00, operand_b} : {2'b00, operand_a};
    end else begin
      stage1_value = arithmetic;
    end
  end

  logic                 stage1_valid;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [256:0]         stage1_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      stage1_tag <= operand_tag;
      stage1_sum <= stage1_value;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: fold bits 256:255
  // --------------------------------------------------------------------------

  // The sum is below 2^257, so the folded value is below 2^255 + 57
  logic                 stage2_valid;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic [255:0]         stage2_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  assign retire_valid = stage1_valid;
  assign retire_tag   = stage1_tag;

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_tag   <= stage1_tag;
      stage2_value <= 256'(stage1_sum[254:0]) + 256'(stage1_sum[256:255]) * 256'd19;
    end
  end


  // --------------------------------------------------------------------------
  // Stage 3: take off p once if needed
  // --------------------------------------------------------------------------

  logic [255:0] plus_19;

  always_comb begin
    plus_19 = stage2_value + 256'd19;
    if (plus_19[255]) begin
      result = {1'b0, plus_19[254:0]};
    end else begin
      result = stage2_value;
    end
  end

  assign result_valid = stage2_valid;
  assign result_tag   = stage2_tag;

endmodule
