// ============================================================================
// field_multiplier.sv : digit-serial multiplier modulo 2^255 - 19
// ============================================================================

module field_multiplier #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 free_clk,
  input  logic                 clock_enable,
  input  logic                 scan_en,

  input  logic                 load_valid,
  input  logic                 load_short,
  input  logic [TAG_WIDTH-1:0] load_tag,
  input  logic [255:0]         load_a,
  input  logic [255:0]         load_b,
  output logic                 load_ready,

  output logic                 accumulate_valid,
  output logic                 retire_valid,
  output logic [TAG_WIDTH-1:0] retire_tag,
  output logic                 result_valid,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic [255:0]         result
);

  localparam int ROW_WIDTH    = 264;
  localparam int FULL_DIGITS  = 32;
  localparam int SHORT_DIGITS = 3;

  typedef struct packed {
    logic [ROW_WIDTH-1:0] sum;
    logic [ROW_WIDTH-1:0] carry;
  } carry_save_t;

  // Bit 264 of a carry row is dropped. No row of any tree below can reach
  // 2^264, because every row is non-negative and the rows of a tree add up
  // to less than 2^264.
  function automatic carry_save_t compress(
    input logic [ROW_WIDTH-1:0] x,
    input logic [ROW_WIDTH-1:0] y,
    input logic [ROW_WIDTH-1:0] z
  );
    carry_save_t out;
    out.sum   = x ^ y ^ z;
    out.carry = ((x & y) | (x & z) | (y & z)) << 1;
    return out;
  endfunction

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  // One set of operands. The sequencer loads the next multiply in the cycle
  // of the current one's last digit at the earliest, so A is held for the
  // digits and B shifts on every cycle.
  logic [254:0]         multiplicand;
  logic [255:0]         digits;
  logic [5:0]           digits_left;
  logic                 digit_valid;
  logic                 digit_first;
  logic                 digit_last;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic [7:0]           digit;

  assign digit_last = digits_left == 6'd1;
  assign load_ready = !digit_valid || digit_last;
  assign digit      = digits[255:248];

  always_ff @(posedge clk) begin
    if (rst) begin
      digit_valid <= 1'b0;
    end else begin
      digit_valid <= load_valid || (digit_valid && !digit_last);
    end
  end

  // A and its tag need no hold multiplexer on a gate of their own. The gate
  // stands beside the lane's gate on the free-running clock, because the tree
  // builder does not balance a gate nested inside another gate's branch.
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (free_clk),
    .enable      (load_valid && clock_enable),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    multiplicand <= load_a[254:0];
    operand_tag  <= load_tag;
  end

  // Digits leave B from the top, most significant first
  always_ff @(posedge clk) begin
    digit_first <= load_valid;
    if (load_valid) begin
      digits      <= load_b;
      digits_left <= load_short ? 6'(SHORT_DIGITS) : 6'(FULL_DIGITS);
    end else begin
      digits      <= digits << 8;
      digits_left <= digits_left - 6'd1;
    end
  end

  operands_free: assert property (@(posedge clk) disable iff (rst)
    load_valid |-> load_ready)
    else $error("field_multiplier: operands loaded before the last digit");

  // --------------------------------------------------------------------------
  // Multiplicand times digit
  // --------------------------------------------------------------------------

  logic [ROW_WIDTH-1:0] partial_rows [8];
  carry_save_t          partial_level1 [2];
  carry_save_t          partial_level2 [2];
  carry_save_t          partial_level3;
  carry_save_t          partial_level4;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      partial_rows[j] = digit[j] ? (ROW_WIDTH'(multiplicand) << j) : '0;
    end
    partial_level1[0] = compress(partial_rows[0], partial_rows[1], partial_rows[2]);
    partial_level1[1] = compress(partial_rows[3], partial_rows[4], partial_rows[5]);
    partial_level2[0] = compress(partial_level1[0].sum, partial_level1[0].carry, partial_level1[1].sum);
    partial_level2[1] = compress(partial_level1[1].carry, partial_rows[6], partial_rows[7]);
    partial_level3    = compress(partial_level2[0].sum, partial_level2[0].carry, partial_level2[1].sum);
    partial_level4    = compress(partial_level3.sum, partial_level3.carry, partial_level2[1].carry);
  end

  // A d is below 2^263, so the carry row of the product never reaches bit
  // 263 and the sum row never reaches bit 263.
  logic                 product_valid;
  logic                 product_first;
  logic                 product_last;
  logic [TAG_WIDTH-1:0] product_tag;
  logic [262:0]         product_sum;
  logic [262:1]         product_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= digit_valid;
    end
  end

  // Datapath registers from here on load on every cycle, which keeps load
  // enables out of the long paths. Each is read only behind its valid.
  always_ff @(posedge clk) begin
    product_first <= digit_first;
    product_last  <= digit_last;
    product_tag   <= operand_tag;
    product_sum   <= partial_level4.sum[262:0];
    product_carry <= partial_level4.carry[262:1];
  end

  product_range: assert property (@(posedge clk) disable iff (rst)
    digit_valid |-> partial_level4.sum[263] == 1'b0 && partial_level4.carry[263] == 1'b0)
    else $error("field_multiplier: digit product above 2^263");

  // --------------------------------------------------------------------------
  // Accumulate and fold
  // --------------------------------------------------------------------------

  // The accumulator value V is kept as two rows below 2^264. Each digit
  // gives 2^8 V + A d, with the part of 2^8 V above 2^255 folded back as
  // 19 times bits 263:247. The new value is below
  //   2^256 (low parts shifted) + 2 * 19 * 2^17 (folds) + 2^263 (A d) < 2^264,
  // so the rows stay within 264 bits whatever the digits are.
  logic [263:0]         accumulator_sum;
  logic [263:1]         accumulator_carry;
  logic [ROW_WIDTH-1:0] accumulator_carry_row;
  logic [16:0]          sum_high;
  logic [16:0]          carry_high;
  logic [ROW_WIDTH-1:0] accumulate_rows [10];
  carry_save_t          accumulate_level1 [3];
  carry_save_t          accumulate_level2 [2];
  carry_save_t          accumulate_level3;
  carry_save_t          accumulate_level4;
  carry_save_t          accumulate_level5;

  always_comb begin
    accumulator_carry_row = {accumulator_carry, 1'b0};
    sum_high   = accumulator_sum[263:247];
    carry_high = accumulator_carry_row[263:247];

    // Rows of the one tree
    accumulate_rows[0] = ROW_WIDTH'({accumulator_sum[246:0], 8'd0});
    accumulate_rows[1] = ROW_WIDTH'({accumulator_carry_row[246:0], 8'd0});
    accumulate_rows[2] = ROW_WIDTH'(product_sum);
    accumulate_rows[3] = ROW_WIDTH'({product_carry, 1'b0});
    accumulate_rows[4] = ROW_WIDTH'(sum_high);
    accumulate_rows[5] = ROW_WIDTH'(sum_high) << 1;
    accumulate_rows[6] = ROW_WIDTH'(sum_high) << 4;
    accumulate_rows[7] = ROW_WIDTH'(carry_high);
    accumulate_rows[8] = ROW_WIDTH'(carry_high) << 1;
    accumulate_rows[9] = ROW_WIDTH'(carry_high) << 4;

    // Ten rows to two in five levels. The six fold rows are narrow, so they
    // are brought down apart from the four wide rows and join them late,
    // which leaves the upper bits with two full adders and one half adder.
    accumulate_level1[0] = compress(accumulate_rows[0], accumulate_rows[1], accumulate_rows[2]);
    accumulate_level1[1] = compress(accumulate_rows[4], accumulate_rows[5], accumulate_rows[6]);
    accumulate_level1[2] = compress(accumulate_rows[7], accumulate_rows[8], accumulate_rows[9]);
    accumulate_level2[0] = compress(accumulate_level1[0].sum, accumulate_level1[0].carry, accumulate_rows[3]);
    accumulate_level2[1] = compress(accumulate_level1[1].sum, accumulate_level1[1].carry, accumulate_level1[2].sum);
    accumulate_level3    = compress(accumulate_level2[1].sum, accumulate_level2[1].carry, accumulate_level1[2].carry);
    accumulate_level4    = compress(accumulate_level2[0].sum, accumulate_level3.sum, accumulate_level3.carry);
    accumulate_level5    = compress(accumulate_level4.sum, accumulate_level4.carry, accumulate_level2[0].carry);
  end

  logic                 accumulate_done;
  logic [TAG_WIDTH-1:0] accumulate_tag;

  assign accumulate_valid = product_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_done <= 1'b0;
    end else begin
      accumulate_done <= product_valid && product_last;
    end
  end

  // A first digit replaces the accumulator rather than clearing its outputs,
  // so the select sits at the end of the loop, away from the tree's inputs.
  always_ff @(posedge clk) begin
    if (product_first) begin
      accumulator_sum   <= 264'(product_sum);
      accumulator_carry <= 263'(product_carry);
    end else begin
      accumulator_sum   <= accumulate_level5.sum;
      accumulator_carry <= accumulate_level5.carry[263:1];
    end
    accumulate_tag <= product_tag;
  end

  assign retire_valid = accumulate_done;
  assign retire_tag   = accumulate_tag;

  // --------------------------------------------------------------------------
  // Final fold
  // --------------------------------------------------------------------------

  // Bits 263:255 of both rows fold back as 19 times their value, and the low
  // parts of the two rows are added beside the fold. The fold goes into the
  // low bits in the next cycle, which splits the long carry from the fold.
  logic [9:0]           final_high;
  logic                 fold_valid;
  logic [TAG_WIDTH-1:0] fold_tag;
  logic [255:0]         low_sum;
  logic [14:0]          fold_value;

  assign final_high = 10'(accumulator_sum[263:255]) + 10'(accumulator_carry_row[263:255]);

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= accumulate_done;
    end
  end

  always_ff @(posedge clk) begin
    fold_tag   <= accumulate_tag;
    low_sum    <= 256'(accumulator_sum[254:0]) + 256'(accumulator_carry_row[254:0]);
    fold_value <= 15'(final_high) * 15'd19;
  end

  // --------------------------------------------------------------------------
  // Carry propagation
  // --------------------------------------------------------------------------

  // The two rows add up to less than 2^256 + 2 * 19 * 2^9, so the fold
  // carries into the upper bits as an increment.
  logic                 total_valid;
  logic [TAG_WIDTH-1:0] total_tag;
  logic [256:0]         total;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= fold_valid;
    end
  end

  always_ff @(posedge clk) begin
    total_tag <= fold_tag;
    total     <= 257'(low_sum) + 257'(fold_value);
  end

  // --------------------------------------------------------------------------
  // Final reduction
  // --------------------------------------------------------------------------

  // total is below 2^256 + 2^15 < 3p, so q = [total >= p] + [total >= 2p]
  // multiples of p come off, and total - qp = total[254:0] + 19q modulo
  // 2^255. Both comparisons are runs of ones against the constants
  // p = {250 ones, 5'd13} and 2p = {250 ones, 6'd26}, so q is ready early
  // and enters only the low bits of the last addition. The result goes
  // straight to the lane's write register.
  logic       above_p;
  logic       above_2p;
  logic [5:0] multiple_19;

  always_comb begin
    above_p     = total[256] || total[255] || (&total[254:5] && total[4:0] >= 5'd13);
    above_2p    = total[256] || (&total[255:6] && total[5:0] >= 6'd26);
    multiple_19 = above_2p ? 6'd38 : (above_p ? 6'd19 : 6'd0);
    result      = {1'b0, total[254:0] + 255'(multiple_19)};
  end

  assign result_valid = total_valid;
  assign result_tag   = total_tag;

endmodule
