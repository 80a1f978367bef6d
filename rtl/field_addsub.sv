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

  // 2p - 2^255, which turns a - b + 2^255 into a - b + 2p
  localparam logic [255:0] DIFFERENCE_OFFSET = (256'd1 << 255) - 256'd38;

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  // The subtract flag is held in eight copies, each driving 32 bits of the
  // adder, to keep its fan-out off the carry path.
  logic                 operand_valid;
  logic [7:0]           operand_subtract;
  logic                 operand_select;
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
      operand_subtract  <= {8{load_operation == OPERATION_SUBTRACT}};
      operand_select    <= load_operation == OPERATION_SELECT;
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
  // A difference is formed as a + ~b + 1 = a - b + 2^255, so the adder has
  // two operands and a carry in. Stage 2 adds the rest of 2p.
  logic [256:0] key_extended;
  logic         swap;
  logic [254:0] addend;
  logic [255:0] arithmetic;
  logic [255:0] stage1_value;

  always_comb begin
    key_extended = {1'b0, operand_key, 1'b0};
    swap         = key_extended[9'(operand_step) + 9'd1] ^ key_extended[9'(operand_step)];
    for (int i = 0; i < 255; i++) begin
      addend[i] = operand_b[i] ^ operand_subtract[i / 32];
    end
    arithmetic = {1'b0, operand_a} + {1'b0, addend} + 256'(operand_subtract[0]);
    if (operand_select) begin
      stage1_value = swap ? {1'b0, operand_b} : {1'b0, operand_a};
    end else begin
      stage1_value = arithmetic;
    end
  end

  logic                 stage1_valid;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic                 stage1_subtract;
  logic [255:0]         stage1_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      stage1_tag      <= operand_tag;
      stage1_subtract <= operand_subtract[0];
      stage1_sum      <= stage1_value;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: fold bit 255
  // --------------------------------------------------------------------------

  // A sum or a selected value is below 2^256, and bit 255 folds back as 19.
  // A difference with bit 255 set is a - b itself. Without it, the value is
  // a - b + 2^255, and adding 2p - 2^255 gives a - b + 2p. Every value that
  // leaves this stage is below 2p.
  logic                 stage2_valid;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic [255:0]         stage2_value;
  logic [255:0]         correction;

  always_comb begin
    if (stage1_subtract) begin
      correction = stage1_sum[255] ? 256'd0 : DIFFERENCE_OFFSET;
    end else begin
      correction = stage1_sum[255] ? 256'd19 : 256'd0;
    end
  end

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
      stage2_value <= {1'b0, stage1_sum[254:0]} + correction;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: take off p once if needed
  // --------------------------------------------------------------------------

  // p is {250 ones, 5'd13}, so the comparison is a run of ones and is ready
  // before the carries of the last addition, which adds 19 to the low bits.
  logic above_p;

  always_comb begin
    above_p = stage2_value[255] || (&stage2_value[254:5] && stage2_value[4:0] >= 5'd13);
    result  = {1'b0, stage2_value[254:0] + (above_p ? 255'd19 : 255'd0)};
  end

  assign result_valid = stage2_valid;
  assign result_tag   = stage2_tag;

endmodule
