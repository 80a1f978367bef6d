// ============================================================================
// ladder_sequencer.sv : microcode and issue control of the field lane
// ============================================================================

module ladder_sequencer (
  input  logic        clk,
  input  logic        rst,

  input  logic        start_valid,
  input  logic [3:0]  start_context,
  output logic        start_ready,

  input  logic        multiplier_retire_valid,
  input  logic [7:0]  multiplier_retire_tag,
  input  logic        addsub_retire_valid,
  input  logic [7:0]  addsub_retire_tag,
  input  logic        result_taken,
  input  logic [3:0]  result_context,

  output logic        issue_valid,
  output logic [2:0]  issue_operation,
  output logic [3:0]  issue_context,
  output logic [3:0]  issue_source_a,
  output logic [3:0]  issue_source_b,
  output logic [3:0]  issue_target,
  output logic [7:0]  issue_step,
  output logic [1:0]  issue_constant,

  output logic [15:0] context_busy,
  output logic        start_pending
);

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------

  localparam logic [2:0] OPERATION_ADD      = 3'd0;
  localparam logic [2:0] OPERATION_SUBTRACT = 3'd1;
  localparam logic [2:0] OPERATION_SELECT   = 3'd2;
  localparam logic [2:0] OPERATION_MULTIPLY = 3'd3;
  localparam logic [2:0] OPERATION_A24      = 3'd4;
  localparam logic [2:0] OPERATION_OUTPUT   = 3'd5;
  localparam logic [2:0] OPERATION_LOAD     = 3'd6;

  localparam logic [1:0] CONSTANT_ZERO  = 2'd0;
  localparam logic [1:0] CONSTANT_ONE   = 2'd1;
  localparam logic [1:0] CONSTANT_POINT = 2'd2;
  localparam logic [1:0] CONSTANT_KEY   = 2'd3;

  // Cycles from the issue decision to each bank access
  localparam int READ_OFFSET         = 2;
  localparam int LOAD_WRITE_OFFSET   = 2;
  localparam int ADDSUB_WRITE_OFFSET = 7;
  localparam int FIRST_DIGIT_OFFSET  = 5;
  localparam int MULTIPLY_TAIL       = 3;
  localparam int FULL_DIGITS         = 32;
  localparam int SHORT_DIGITS        = 3;
  localparam int HORIZON             = 80;

  // --------------------------------------------------------------------------
  // Elements
  // --------------------------------------------------------------------------

  // Element e of a context lies in bank e[3:2], word 4c + e[1:0]. The two
  // operands of every operation sit in different banks, and the key in a
  // third bank from both select operands.
  localparam logic [3:0] X2   = 4'd0;
  localparam logic [3:0] Z3   = 4'd1;
  localparam logic [3:0] C0   = 4'd2;
  localparam logic [3:0] D0   = 4'd3;
  localparam logic [3:0] Z2   = 4'd4;
  localparam logic [3:0] X3   = 4'd5;
  localparam logic [3:0] AS   = 4'd6;
  localparam logic [3:0] BS   = 4'd7;
  localparam logic [3:0] KEY  = 4'd8;
  localparam logic [3:0] DA   = 4'd9;
  localparam logic [3:0] AA   = 4'd10;
  localparam logic [3:0] X1   = 4'd12;
  localparam logic [3:0] A0   = 4'd13;
  localparam logic [3:0] B0   = 4'd14;
  localparam logic [3:0] CB   = 4'd15;

  // Later values of the same words
  localparam logic [3:0] BB   = A0;
  localparam logic [3:0] SUM  = AS;
  localparam logic [3:0] DIFF = BS;
  localparam logic [3:0] EE   = C0;
  localparam logic [3:0] S2   = D0;
  localparam logic [3:0] A24E = CB;
  localparam logic [3:0] UU   = AS;

  // Inversion
  localparam logic [3:0] XF   = C0;
  localparam logic [3:0] ZF   = D0;
  localparam logic [3:0] ZSQ  = AS;
  localparam logic [3:0] Z9   = DA;
  localparam logic [3:0] Z11  = AA;
  localparam logic [3:0] Z5   = 4'd11;
  localparam logic [3:0] Z10  = BS;
  localparam logic [3:0] Z20  = Z3;
  localparam logic [3:0] Z50  = X2;
  localparam logic [3:0] Z100 = Z2;
  localparam logic [3:0] TT   = A0;
  localparam logic [3:0] RR   = B0;

  // --------------------------------------------------------------------------
  // Microcode
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0] operation;
    logic [3:0] target;
    logic [3:0] source_a;
    logic [3:0] source_b;
    logic [6:0] count;
    logic       loop_end;
  } instruction_t;

  localparam logic [5:0] LAST_ADDRESS = 6'd51;

  function automatic instruction_t microcode(input logic [5:0] address);
    case (address)
      // Ladder step
      6'd0:    return '{OPERATION_ADD,      A0,   X2,   Z2,   7'd1,  1'b0};
      6'd1:    return '{OPERATION_SUBTRACT, B0,   X2,   Z2,   7'd1,  1'b0};
      6'd2:    return '{OPERATION_ADD,      C0,   X3,   Z3,   7'd1,  1'b0};
      6'd3:    return '{OPERATION_SUBTRACT, D0,   X3,   Z3,   7'd1,  1'b0};
      6'd4:    return '{OPERATION_SELECT,   AS,   A0,   C0,   7'd1,  1'b0};
      6'd5:    return '{OPERATION_SELECT,   BS,   B0,   D0,   7'd1,  1'b0};
      6'd6:    return '{OPERATION_MULTIPLY, DA,   D0,   A0,   7'd1,  1'b0};
      6'd7:    return '{OPERATION_MULTIPLY, CB,   C0,   B0,   7'd1,  1'b0};
      6'd8:    return '{OPERATION_MULTIPLY, AA,   AS,   AS,   7'd1,  1'b0};
      6'd9:    return '{OPERATION_MULTIPLY, BB,   BS,   BS,   7'd1,  1'b0};
      6'd10:   return '{OPERATION_ADD,      SUM,  DA,   CB,   7'd1,  1'b0};
      6'd11:   return '{OPERATION_SUBTRACT, DIFF, DA,   CB,   7'd1,  1'b0};
      6'd12:   return '{OPERATION_MULTIPLY, X3,   SUM,  SUM,  7'd1,  1'b0};
      6'd13:   return '{OPERATION_MULTIPLY, S2,   DIFF, DIFF, 7'd1,  1'b0};
      6'd14:   return '{OPERATION_SUBTRACT, EE,   AA,   BB,   7'd1,  1'b0};
      6'd15:   return '{OPERATION_A24,      A24E, EE,   EE,   7'd1,  1'b0};
      6'd16:   return '{OPERATION_MULTIPLY, X2,   AA,   BB,   7'd1,  1'b0};
      6'd17:   return '{OPERATION_ADD,      UU,   AA,   A24E, 7'd1,  1'b0};
      6'd18:   return '{OPERATION_MULTIPLY, Z2,   EE,   UU,   7'd1,  1'b0};
      6'd19:   return '{OPERATION_MULTIPLY, Z3,   X1,   S2,   7'd1,  1'b1};

      // Final swap
      6'd20:   return '{OPERATION_SELECT,   XF,   X2,   X3,   7'd1,  1'b0};
      6'd21:   return '{OPERATION_SELECT,   ZF,   Z2,   Z3,   7'd1,  1'b0};

      // z^(p-2)
      6'd22:   return '{OPERATION_MULTIPLY, ZSQ,  ZF,   ZF,   7'd1,  1'b0};
      6'd23:   return '{OPERATION_MULTIPLY, TT,   ZSQ,  ZSQ,  7'd1,  1'b0};
      6'd24:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd1,  1'b0};
      6'd25:   return '{OPERATION_MULTIPLY, Z9,   TT,   ZF,   7'd1,  1'b0};
      6'd26:   return '{OPERATION_MULTIPLY, Z11,  Z9,   ZSQ,  7'd1,  1'b0};
      6'd27:   return '{OPERATION_MULTIPLY, TT,   Z11,  Z11,  7'd1,  1'b0};
      6'd28:   return '{OPERATION_MULTIPLY, Z5,   TT,   Z9,   7'd1,  1'b0};
      6'd29:   return '{OPERATION_MULTIPLY, TT,   Z5,   Z5,   7'd1,  1'b0};
      6'd30:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd4,  1'b0};
      6'd31:   return '{OPERATION_MULTIPLY, Z10,  TT,   Z5,   7'd1,  1'b0};
      6'd32:   return '{OPERATION_MULTIPLY, TT,   Z10,  Z10,  7'd1,  1'b0};
      6'd33:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd9,  1'b0};
      6'd34:   return '{OPERATION_MULTIPLY, Z20,  TT,   Z10,  7'd1,  1'b0};
      6'd35:   return '{OPERATION_MULTIPLY, TT,   Z20,  Z20,  7'd1,  1'b0};
      6'd36:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd19, 1'b0};
      6'd37:   return '{OPERATION_MULTIPLY, TT,   TT,   Z20,  7'd1,  1'b0};
      6'd38:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd10, 1'b0};
      6'd39:   return '{OPERATION_MULTIPLY, Z50,  TT,   Z10,  7'd1,  1'b0};
      6'd40:   return '{OPERATION_MULTIPLY, TT,   Z50,  Z50,  7'd1,  1'b0};
      6'd41:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd49, 1'b0};
      6'd42:   return '{OPERATION_MULTIPLY, Z100, TT,   Z50,  7'd1,  1'b0};
      6'd43:   return '{OPERATION_MULTIPLY, TT,   Z100, Z100, 7'd1,  1'b0};
      6'd44:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd99, 1'b0};
      6'd45:   return '{OPERATION_MULTIPLY, TT,   TT,   Z100, 7'd1,  1'b0};
      6'd46:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd50, 1'b0};
      6'd47:   return '{OPERATION_MULTIPLY, TT,   TT,   Z50,  7'd1,  1'b0};
      6'd48:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd5,  1'b0};
      6'd49:   return '{OPERATION_MULTIPLY, TT,   TT,   Z11,  7'd1,  1'b0};

      // x2 / z2 and the result
      6'd50:   return '{OPERATION_MULTIPLY, RR,   XF,   TT,   7'd1,  1'b0};
      default: return '{OPERATION_OUTPUT,   RR,   RR,   RR,   7'd1,  1'b0};
    endcase
  endfunction

  // Job start: the point, the key and the ladder's starting values
  function automatic logic [5:0] load_entry(input logic [2:0] index);
    case (index)
      3'd0:    return {X1, CONSTANT_POINT};
      3'd1:    return {X3, CONSTANT_POINT};
      3'd2:    return {KEY, CONSTANT_KEY};
      3'd3:    return {X2, CONSTANT_ONE};
      3'd4:    return {Z2, CONSTANT_ZERO};
      default: return {Z3, CONSTANT_ONE};
    endcase
  endfunction

  function automatic logic [3:0] bank_of(input logic [3:0] element);
    return 4'b0001 << element[3:2];
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [15:0] running;
  logic [5:0]  program_counter [16];
  logic [7:0]  step            [16];
  logic [6:0]  repeat_count    [16];
  logic [15:0] pending         [16];
  logic [3:0]  round_robin;
  logic        result_reserved;
  logic [3:0]  start_slot;
  logic [2:0]  load_index;

  // Bank and write-data bookings, entry i for i cycles ahead
  logic [3:0]  bank_booked  [HORIZON];
  logic        write_booked [HORIZON];

  // Accumulator timing: cycles until it takes a new first digit, and cycles
  // until the first digit of the last multiply issued
  logic [6:0]  multiplier_free;
  logic [6:0]  multiplier_last_start;

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  instruction_t instruction [16];
  logic [15:0]  request;
  logic [3:0]   read_banks [16];
  logic [6:0]   multiply_delay;
  logic [6:0]   full_write_offset;
  logic [6:0]   short_write_offset;
  logic         multiplier_open;
  logic [3:0]   full_write_free;
  logic [3:0]   short_write_free;
  logic [3:0]   addsub_write_free;
  logic [3:0]   read_free;
  logic [3:0]   load_target;
  logic [1:0]   load_constant;
  logic         load_request;

  always_comb begin
    multiply_delay     = (multiplier_free > 7'(FIRST_DIGIT_OFFSET)) ? multiplier_free : 7'(FIRST_DIGIT_OFFSET);
    full_write_offset  = multiply_delay + 7'(FULL_DIGITS + MULTIPLY_TAIL);
    short_write_offset = multiply_delay + 7'(SHORT_DIGITS + MULTIPLY_TAIL);
    multiplier_open    = multiplier_last_start <= 7'(FIRST_DIGIT_OFFSET);
    full_write_free    = 4'b1111;
    short_write_free   = 4'b1111;
    for (int i = 0; i < HORIZON; i++) begin
      if (full_write_offset == 7'(i)) begin
        full_write_free = ~bank_booked[i] & {4{~write_booked[i]}};
      end
      if (short_write_offset == 7'(i)) begin
        short_write_free = ~bank_booked[i] & {4{~write_booked[i]}};
      end
    end
    addsub_write_free  = ~bank_booked[ADDSUB_WRITE_OFFSET] & {4{~write_booked[ADDSUB_WRITE_OFFSET]}};
    read_free          = ~bank_booked[READ_OFFSET];

    {load_target, load_constant} = load_entry(load_index);
    load_request = start_pending && ((bank_of(load_target) & read_free) != 0) && !write_booked[LOAD_WRITE_OFFSET];

    for (int c = 0; c < 16; c++) begin
      logic operands_ready;
      logic write_ready;
      instruction[c] = microcode(program_counter[c]);
      read_banks[c]  = bank_of(instruction[c].source_a) | bank_of(instruction[c].source_b);
      operands_ready = !pending[c][instruction[c].source_a] && !pending[c][instruction[c].source_b] && !pending[c][instruction[c].target];
      case (instruction[c].operation)
        OPERATION_MULTIPLY: write_ready = multiplier_open && (full_write_free & bank_of(instruction[c].target)) != 0;
        OPERATION_A24:      write_ready = multiplier_open && (short_write_free & bank_of(instruction[c].target)) != 0;
        OPERATION_OUTPUT:   write_ready = !result_reserved;
        default:            write_ready = (addsub_write_free & bank_of(instruction[c].target)) != 0;
      endcase
      if (instruction[c].operation == OPERATION_SELECT) begin
        read_banks[c] = read_banks[c] | bank_of(KEY);
      end
      request[c] = running[c] && operands_ready && write_ready && ((read_banks[c] & ~read_free) == 0);
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // Starting loads go first, then the contexts in turn
  logic         grant_valid;
  logic         grant_load;
  logic [3:0]   grant_context;
  instruction_t grant_instruction;
  logic [3:0]   grant_read_banks;
  logic         grant_writes;
  logic [6:0]   grant_write_offset;

  always_comb begin
    grant_load    = load_request;
    grant_valid   = load_request;
    grant_context = start_slot;
    for (int i = 0; i < 16; i++) begin
      logic [3:0] candidate;
      candidate = round_robin + 4'(i);
      if (!grant_valid && request[candidate]) begin
        grant_valid   = 1'b1;
        grant_context = candidate;
      end
    end
    grant_instruction = instruction[grant_context];

    if (grant_load) begin
      grant_read_banks   = 4'b0000;
      grant_writes       = 1'b1;
      grant_write_offset = 7'(LOAD_WRITE_OFFSET);
    end else begin
      grant_read_banks = read_banks[grant_context];
      grant_writes     = grant_instruction.operation != OPERATION_OUTPUT;
      case (grant_instruction.operation)
        OPERATION_MULTIPLY: grant_write_offset = full_write_offset;
        OPERATION_A24:      grant_write_offset = short_write_offset;
        default:            grant_write_offset = 7'(ADDSUB_WRITE_OFFSET);
      endcase
    end
  end

  logic [3:0] grant_target;
  logic       grant_multiply;
  logic       grant_last_repeat;

  assign grant_target      = grant_load ? load_target : grant_instruction.target;
  assign grant_multiply    = grant_valid && !grant_load && (grant_instruction.operation == OPERATION_MULTIPLY || grant_instruction.operation == OPERATION_A24);
  assign grant_last_repeat = repeat_count[grant_context] + 7'd1 == grant_instruction.count;

  // --------------------------------------------------------------------------
  // Bookings
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < HORIZON; i++) begin
        bank_booked[i]  <= 4'b0000;
        write_booked[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < HORIZON; i++) begin
        logic [3:0] banks;
        logic       write;
        banks = (i + 1 < HORIZON) ? bank_booked[(i + 1) % HORIZON] : 4'b0000;
        write = (i + 1 < HORIZON) ? write_booked[(i + 1) % HORIZON] : 1'b0;
        if (grant_valid && i + 1 == READ_OFFSET) begin
          banks = banks | grant_read_banks;
        end
        if (grant_valid && grant_writes && i + 1 == int'(grant_write_offset)) begin
          banks = banks | bank_of(grant_target);
          write = 1'b1;
        end
        bank_booked[i]  <= banks;
        write_booked[i] <= write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      multiplier_free       <= '0;
      multiplier_last_start <= '0;
    end else if (grant_multiply) begin
      multiplier_last_start <= multiply_delay - 7'd1;
      if (grant_instruction.operation == OPERATION_A24) begin
        multiplier_free <= multiply_delay + 7'(SHORT_DIGITS - 1);
      end else begin
        multiplier_free <= multiply_delay + 7'(FULL_DIGITS - 1);
      end
    end else begin
      if (multiplier_free != 0) begin
        multiplier_free <= multiplier_free - 7'd1;
      end
      if (multiplier_last_start != 0) begin
        multiplier_last_start <= multiplier_last_start - 7'd1;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && grant_valid) begin
      assert (int'(grant_write_offset) < HORIZON)
        else $error("ladder_sequencer: write booked beyond the horizon");
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Contexts
  // --------------------------------------------------------------------------

  logic start_fire;

  assign start_ready = !start_pending;
  assign start_fire  = start_valid && start_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      running         <= '0;
      context_busy    <= '0;
      round_robin     <= '0;
      result_reserved <= 1'b0;
      start_pending   <= 1'b0;
      start_slot      <= '0;
      load_index      <= '0;
      for (int c = 0; c < 16; c++) begin
        program_counter[c] <= '0;
        step[c]            <= '0;
        repeat_count[c]    <= '0;
        pending[c]         <= '0;
      end
    end else begin

      // Job start
      if (start_fire) begin
        start_pending               <= 1'b1;
        start_slot                  <= start_context;
        load_index                  <= '0;
        context_busy[start_context] <= 1'b1;
        pending[start_context]      <= '0;
      end

      // Starting loads
      if (grant_load) begin
        load_index <= load_index + 3'd1;
        if (load_index == 3'd5) begin
          start_pending               <= 1'b0;
          running[start_slot]         <= 1'b1;
          program_counter[start_slot] <= '0;
          step[start_slot]            <= 8'd255;
          repeat_count[start_slot]    <= '0;
        end
      end

      // Issue from a context
      if (grant_valid && !grant_load) begin
        round_robin <= grant_context + 4'd1;
        if (grant_last_repeat) begin
          repeat_count[grant_context] <= '0;
          if (grant_instruction.loop_end && step[grant_context] != 8'd1) begin
            step[grant_context]            <= step[grant_context] - 8'd1;
            program_counter[grant_context] <= '0;
          end else begin
            if (grant_instruction.loop_end) begin
              step[grant_context] <= 8'd0;
            end
            program_counter[grant_context] <= program_counter[grant_context] + 6'd1;
          end
        end else begin
          repeat_count[grant_context] <= repeat_count[grant_context] + 7'd1;
        end
        if (grant_instruction.operation == OPERATION_OUTPUT) begin
          running[grant_context] <= 1'b0;
          result_reserved        <= 1'b1;
        end else begin
          pending[grant_context][grant_instruction.target] <= 1'b1;
        end
      end

      // Results on their way to the banks
      if (multiplier_retire_valid) begin
        pending[multiplier_retire_tag[7:4]][multiplier_retire_tag[3:0]] <= 1'b0;
      end
      if (addsub_retire_valid) begin
        pending[addsub_retire_tag[7:4]][addsub_retire_tag[3:0]] <= 1'b0;
      end

      // Result moved
      if (result_taken) begin
        context_busy[result_context] <= 1'b0;
        result_reserved              <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && grant_valid && !grant_load) begin
      assert (program_counter[grant_context] <= LAST_ADDRESS)
        else $error("ladder_sequencer: program counter out of range");
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      issue_operation <= grant_load ? OPERATION_LOAD : grant_instruction.operation;
      issue_context   <= grant_context;
      issue_source_a  <= grant_instruction.source_a;
      issue_source_b  <= grant_instruction.source_b;
      issue_target    <= grant_target;
      issue_step      <= step[grant_context];
      issue_constant  <= load_constant;
    end
  end

endmodule
