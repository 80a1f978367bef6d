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

  // Cycles from the grant to each bank access
  localparam int READ_OFFSET         = 2;
  localparam int LOAD_WRITE_OFFSET   = 2;
  localparam int ADDSUB_WRITE_OFFSET = 7;
  localparam int FIRST_DIGIT_OFFSET  = 5;
  localparam int MULTIPLY_TAIL       = 3;
  localparam int FULL_DIGITS         = 32;
  localparam int SHORT_DIGITS        = 3;

  // A request is formed one cycle before its grant, so it looks one entry
  // further ahead in the write table than the access it books.
  localparam int READ_LOOKUP  = READ_OFFSET + 1;
  localparam int WRITE_LOOKUP = ADDSUB_WRITE_OFFSET + 1;

  // Multiply writes wait here until they come within WRITE_LOOKUP cycles.
  // At most three are that far ahead: a multiply is granted only while the
  // last one starts within FIRST_DIGIT_OFFSET cycles, and full multiplies
  // start 32 cycles apart.
  localparam int QUEUE_DEPTH = 3;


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

  // Requests formed in the previous cycle
  logic [15:0] request;
  logic [15:0] request_multiply;
  logic [15:0] request_output;
  logic        load_request;

  // Bank written i cycles ahead, one-hot. Reads need no entry: only one
  // grant is made a cycle, and every read is booked READ_OFFSET ahead.
  logic [3:0]  write_banks [READ_LOOKUP:WRITE_LOOKUP];

  // Multiply writes beyond the table, oldest first
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [6:0]  queue_count [QUEUE_DEPTH];
  logic [3:0]  queue_bank  [QUEUE_DEPTH];
  logic        queue_pop;

  // Accumulator timing: cycles until it takes a new first digit, and cycles
  // until the first digit of the last multiply granted
  logic [6:0]  multiplier_free;
  logic [6:0]  multiplier_last_start;

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  instruction_t instruction [16];
  logic [15:0]  last_repeat;
  logic [15:0]  request_next;
  logic [15:0]  request_multiply_next;
  logic [15:0]  request_output_next;
  logic         load_request_next;
  logic [15:0]  grant_onehot;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic [3:0] read_banks;
      logic       operands_ready;
      logic       reads_free;
      logic       write_free;
      instruction[c] = microcode(program_counter[c]);
      last_repeat[c] = repeat_count[c] + 7'd1 == instruction[c].count;
      read_banks     = bank_of(instruction[c].source_a) | bank_of(instruction[c].source_b);
      if (instruction[c].operation == OPERATION_SELECT) begin
        read_banks = read_banks | bank_of(KEY);
      end
      operands_ready = !pending[c][instruction[c].source_a] && !pending[c][instruction[c].source_b] && !pending[c][instruction[c].target];
      reads_free     = (read_banks & write_banks[READ_LOOKUP]) == 4'b0000;
      write_free     = write_banks[WRITE_LOOKUP] == 4'b0000;
      case (instruction[c].operation)
        OPERATION_MULTIPLY,
        OPERATION_A24,
        OPERATION_OUTPUT: request_next[c] = reads_free;
        default:          request_next[c] = reads_free && write_free;
      endcase
      request_next[c]          = request_next[c] && running[c] && operands_ready;
      request_multiply_next[c] = instruction[c].operation == OPERATION_MULTIPLY || instruction[c].operation == OPERATION_A24;
      request_output_next[c]   = instruction[c].operation == OPERATION_OUTPUT;
    end
    load_request_next = start_pending && write_banks[LOAD_WRITE_OFFSET + 1] == 4'b0000;
  end

  // A context granted in this cycle makes no request for the next one,
  // because its request was formed from its previous instruction. The
  // requests have no reset, to keep the reset net out of their long paths.
  // They are read only behind running and start_pending, which have one.
  always_ff @(posedge clk) begin
    request          <= request_next & ~grant_onehot;
    request_multiply <= request_multiply_next;
    request_output   <= request_output_next;
    load_request     <= load_request_next;
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // Starting loads go first, then the contexts in turn from round_robin.
  // The multiplier and result checks use this cycle's state, because a grant
  // in the previous cycle may have changed both.
  logic         multiplier_open;
  logic         grant_load;
  logic         grant_issue;
  logic         grant_valid;
  logic [15:0]  eligible;
  logic [15:0]  eligible_after;
  logic [15:0]  pick_from;
  logic [3:0]   grant_context;
  instruction_t grant_instruction;
  logic [7:0]   grant_step;

  always_comb begin
    multiplier_open = multiplier_last_start <= 7'(FIRST_DIGIT_OFFSET);
    grant_load      = load_request && start_pending;
    eligible        = request & running & ~(request_multiply & {16{!multiplier_open}}) & ~(request_output & {16{result_reserved}});
    if (grant_load) begin
      eligible = '0;
    end
    eligible_after = eligible & (16'hFFFF << round_robin);
    pick_from      = (eligible_after != 16'd0) ? eligible_after : eligible;
    grant_onehot   = pick_from & (~pick_from + 16'd1);
    grant_issue    = eligible != 16'd0;
    grant_valid    = grant_load || grant_issue;

    grant_context     = '0;
    grant_instruction = '0;
    grant_step        = '0;
    for (int c = 0; c < 16; c++) begin
      grant_context     = grant_context | (4'(c) & {4{grant_onehot[c]}});
      grant_instruction = grant_instruction | (instruction[c] & {$bits(instruction_t){grant_onehot[c]}});
      grant_step        = grant_step | (step[c] & {8{grant_onehot[c]}});
    end
  end

  logic [3:0] load_target;
  logic [1:0] load_constant;
  logic       grant_multiply;
  logic       grant_addsub;
  logic [6:0] multiply_delay;
  logic [6:0] multiply_write_offset;

  always_comb begin
    {load_target, load_constant} = load_entry(load_index);
    grant_multiply = grant_issue && (grant_instruction.operation == OPERATION_MULTIPLY || grant_instruction.operation == OPERATION_A24);
    grant_addsub   = grant_issue && (grant_instruction.operation == OPERATION_ADD || grant_instruction.operation == OPERATION_SUBTRACT
                                     || grant_instruction.operation == OPERATION_SELECT);
    multiply_delay = (multiplier_free > 7'(FIRST_DIGIT_OFFSET)) ? multiplier_free : 7'(FIRST_DIGIT_OFFSET);
    if (grant_instruction.operation == OPERATION_A24) begin
      multiply_write_offset = multiply_delay + 7'(SHORT_DIGITS + MULTIPLY_TAIL);
    end else begin
      multiply_write_offset = multiply_delay + 7'(FULL_DIGITS + MULTIPLY_TAIL);
    end
  end

  // --------------------------------------------------------------------------
  // Write bookings
  // --------------------------------------------------------------------------

  // Load writes are not booked: nothing granted later can reach their cycle.
  assign queue_pop = queue_valid[0] && queue_count[0] == 7'(WRITE_LOOKUP + 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = READ_LOOKUP; i <= WRITE_LOOKUP; i++) begin
        write_banks[i] <= 4'b0000;
      end
    end else begin
      for (int i = READ_LOOKUP; i < WRITE_LOOKUP; i++) begin
        if (grant_addsub && i == ADDSUB_WRITE_OFFSET - 1) begin
          write_banks[i] <= write_banks[i + 1] | bank_of(grant_instruction.target);
        end else begin
          write_banks[i] <= write_banks[i + 1];
        end
      end
      write_banks[WRITE_LOOKUP] <= queue_pop ? queue_bank[0] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      logic [QUEUE_DEPTH-1:0] valid;
      logic [6:0]             count [QUEUE_DEPTH];
      logic [3:0]             bank  [QUEUE_DEPTH];
      logic [QUEUE_DEPTH-1:0] append;

      // Head into the table
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_pop) begin
          valid[i] = (i + 1 < QUEUE_DEPTH) ? queue_valid[(i + 1) % QUEUE_DEPTH] : 1'b0;
          count[i] = queue_count[(i + 1) % QUEUE_DEPTH] - 7'd1;
          bank[i]  = queue_bank[(i + 1) % QUEUE_DEPTH];
        end else begin
          valid[i] = queue_valid[i];
          count[i] = queue_count[i] - 7'd1;
          bank[i]  = queue_bank[i];
        end
      end

      // New multiply at the tail
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        append[i] = grant_multiply && !valid[i] && (i == 0 || valid[(i + QUEUE_DEPTH - 1) % QUEUE_DEPTH]);
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (append[i]) begin
          valid[i] = 1'b1;
          count[i] = multiply_write_offset - 7'd1;
          bank[i]  = bank_of(grant_instruction.target);
        end
      end

      queue_valid <= valid;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_count[i] <= count[i];
        queue_bank[i]  <= bank[i];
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

  // Booking checks
  queue_room: assert property (@(posedge clk) disable iff (rst)
    grant_multiply |-> !queue_valid[QUEUE_DEPTH - 1] || queue_pop)
    else $error("ladder_sequencer: multiply write queue full");

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_order
    queue_order: assert property (@(posedge clk) disable iff (rst)
      grant_multiply && queue_valid[i] |-> multiply_write_offset > queue_count[i])
      else $error("ladder_sequencer: multiply write booked out of order");
  end

  queue_head: assert property (@(posedge clk) disable iff (rst)
    queue_valid[0] |-> queue_count[0] > 7'(WRITE_LOOKUP))
    else $error("ladder_sequencer: multiply write missed the table");

  addsub_write_free: assert property (@(posedge clk) disable iff (rst)
    grant_addsub |-> write_banks[ADDSUB_WRITE_OFFSET] == 4'b0000)
    else $error("ladder_sequencer: add-subtract write slot taken");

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
      if (grant_issue) begin
        round_robin <= grant_context + 4'd1;
        if (grant_instruction.operation == OPERATION_OUTPUT) begin
          result_reserved <= 1'b1;
        end
      end
      for (int c = 0; c < 16; c++) begin
        if (grant_onehot[c]) begin
          if (last_repeat[c]) begin
            repeat_count[c] <= '0;
            if (instruction[c].loop_end && step[c] != 8'd1) begin
              step[c]            <= step[c] - 8'd1;
              program_counter[c] <= '0;
            end else begin
              if (instruction[c].loop_end) begin
                step[c] <= 8'd0;
              end
              program_counter[c] <= program_counter[c] + 6'd1;
            end
          end else begin
            repeat_count[c] <= repeat_count[c] + 7'd1;
          end
          if (instruction[c].operation == OPERATION_OUTPUT) begin
            running[c] <= 1'b0;
          end else begin
            pending[c][instruction[c].target] <= 1'b1;
          end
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

  program_range: assert property (@(posedge clk) disable iff (rst)
    grant_issue |-> program_counter[grant_context] <= LAST_ADDRESS)
    else $error("ladder_sequencer: program counter out of range");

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
      issue_context   <= grant_load ? start_slot : grant_context;
      issue_source_a  <= grant_instruction.source_a;
      issue_source_b  <= grant_instruction.source_b;
      issue_target    <= grant_load ? load_target : grant_instruction.target;
      issue_step      <= grant_step;
      issue_constant  <= load_constant;
    end
  end

endmodule
