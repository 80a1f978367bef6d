// ============================================================================
// ladder_sequencer.sv : microcode and issue control of the field lane
// ============================================================================

module ladder_sequencer (
  input  logic        clk,
  input  logic        rst,

  input  logic        start_valid,
  input  logic [3:0]  start_context,
  output logic        start_ready,
  output logic        start_fire,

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
  localparam int ADDSUB_WRITE_OFFSET = 6;
  localparam int FIRST_DIGIT_OFFSET  = 5;
  localparam int MULTIPLY_TAIL       = 3;
  localparam int FULL_DIGITS         = 32;
  localparam int SHORT_DIGITS        = 3;

  // A request is formed one cycle before its grant, so it looks one entry
  // further ahead in the write table than the access it books.
  localparam int READ_LOOKUP  = READ_OFFSET + 1;
  localparam int WRITE_LOOKUP = ADDSUB_WRITE_OFFSET + 1;

  // Multiply writes wait here until they come within WRITE_LOOKUP cycles.
  // At most three are that far ahead: a multiply is granted only once the
  // accumulator frees within FIRST_DIGIT_OFFSET cycles, and full multiplies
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

  // An instruction waits until at most multiplies_open multiplies and
  // addsubs_open add-subtract operations of its context are outstanding.
  // Each unit retires in order, so this holds back exactly the results
  // that the instruction reads or overwrites; 3 does not wait.
  typedef struct packed {
    logic [2:0] operation;
    logic [3:0] target;
    logic [3:0] source_a;
    logic [3:0] source_b;
    logic [6:0] count;
    logic       loop_end;
    logic [1:0] multiplies_open;
    logic [1:0] addsubs_open;
  } instruction_t;

  localparam logic [5:0] LAST_ADDRESS = 6'd51;

  function automatic instruction_t microcode(input logic [5:0] address);
    case (address)
      // Ladder step
      6'd0:    return '{OPERATION_ADD,      A0,   X2,   Z2,   7'd1,  1'b0, 2'd1, 2'd3};
      6'd1:    return '{OPERATION_SUBTRACT, B0,   X2,   Z2,   7'd1,  1'b0, 2'd1, 2'd3};
      6'd2:    return '{OPERATION_ADD,      C0,   X3,   Z3,   7'd1,  1'b0, 2'd0, 2'd3};
      6'd3:    return '{OPERATION_SUBTRACT, D0,   X3,   Z3,   7'd1,  1'b0, 2'd0, 2'd3};
      6'd4:    return '{OPERATION_SELECT,   AS,   A0,   C0,   7'd1,  1'b0, 2'd3, 2'd1};
      6'd5:    return '{OPERATION_SELECT,   BS,   B0,   D0,   7'd1,  1'b0, 2'd3, 2'd1};
      6'd6:    return '{OPERATION_MULTIPLY, DA,   D0,   A0,   7'd1,  1'b0, 2'd3, 2'd2};
      6'd7:    return '{OPERATION_MULTIPLY, CB,   C0,   B0,   7'd1,  1'b0, 2'd3, 2'd3};
      6'd8:    return '{OPERATION_MULTIPLY, AA,   AS,   AS,   7'd1,  1'b0, 2'd3, 2'd1};
      6'd9:    return '{OPERATION_MULTIPLY, BB,   BS,   BS,   7'd1,  1'b0, 2'd3, 2'd0};
      6'd10:   return '{OPERATION_ADD,      SUM,  DA,   CB,   7'd1,  1'b0, 2'd2, 2'd1};
      6'd11:   return '{OPERATION_SUBTRACT, DIFF, DA,   CB,   7'd1,  1'b0, 2'd2, 2'd1};
      6'd12:   return '{OPERATION_MULTIPLY, X3,   SUM,  SUM,  7'd1,  1'b0, 2'd3, 2'd1};
      6'd13:   return '{OPERATION_MULTIPLY, S2,   DIFF, DIFF, 7'd1,  1'b0, 2'd3, 2'd0};
      6'd14:   return '{OPERATION_SUBTRACT, EE,   AA,   BB,   7'd1,  1'b0, 2'd2, 2'd3};
      6'd15:   return '{OPERATION_A24,      A24E, EE,   EE,   7'd1,  1'b0, 2'd3, 2'd0};
      6'd16:   return '{OPERATION_MULTIPLY, X2,   AA,   BB,   7'd1,  1'b0, 2'd3, 2'd3};
      6'd17:   return '{OPERATION_ADD,      UU,   AA,   A24E, 7'd1,  1'b0, 2'd1, 2'd2};
      6'd18:   return '{OPERATION_MULTIPLY, Z2,   EE,   UU,   7'd1,  1'b0, 2'd3, 2'd0};
      6'd19:   return '{OPERATION_MULTIPLY, Z3,   X1,   S2,   7'd1,  1'b1, 2'd3, 2'd3};

      // Final swap
      6'd20:   return '{OPERATION_SELECT,   XF,   X2,   X3,   7'd1,  1'b0, 2'd2, 2'd1};
      6'd21:   return '{OPERATION_SELECT,   ZF,   Z2,   Z3,   7'd1,  1'b0, 2'd0, 2'd3};

      // z^(p-2)
      6'd22:   return '{OPERATION_MULTIPLY, ZSQ,  ZF,   ZF,   7'd1,  1'b0, 2'd3, 2'd0};
      6'd23:   return '{OPERATION_MULTIPLY, TT,   ZSQ,  ZSQ,  7'd1,  1'b0, 2'd0, 2'd2};
      6'd24:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd1,  1'b0, 2'd0, 2'd3};
      6'd25:   return '{OPERATION_MULTIPLY, Z9,   TT,   ZF,   7'd1,  1'b0, 2'd0, 2'd0};
      6'd26:   return '{OPERATION_MULTIPLY, Z11,  Z9,   ZSQ,  7'd1,  1'b0, 2'd0, 2'd2};
      6'd27:   return '{OPERATION_MULTIPLY, TT,   Z11,  Z11,  7'd1,  1'b0, 2'd0, 2'd3};
      6'd28:   return '{OPERATION_MULTIPLY, Z5,   TT,   Z9,   7'd1,  1'b0, 2'd0, 2'd3};
      6'd29:   return '{OPERATION_MULTIPLY, TT,   Z5,   Z5,   7'd1,  1'b0, 2'd0, 2'd3};
      6'd30:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd4,  1'b0, 2'd0, 2'd3};
      6'd31:   return '{OPERATION_MULTIPLY, Z10,  TT,   Z5,   7'd1,  1'b0, 2'd0, 2'd3};
      6'd32:   return '{OPERATION_MULTIPLY, TT,   Z10,  Z10,  7'd1,  1'b0, 2'd0, 2'd3};
      6'd33:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd9,  1'b0, 2'd0, 2'd3};
      6'd34:   return '{OPERATION_MULTIPLY, Z20,  TT,   Z10,  7'd1,  1'b0, 2'd0, 2'd3};
      6'd35:   return '{OPERATION_MULTIPLY, TT,   Z20,  Z20,  7'd1,  1'b0, 2'd0, 2'd3};
      6'd36:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd19, 1'b0, 2'd0, 2'd3};
      6'd37:   return '{OPERATION_MULTIPLY, TT,   TT,   Z20,  7'd1,  1'b0, 2'd0, 2'd3};
      6'd38:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd10, 1'b0, 2'd0, 2'd3};
      6'd39:   return '{OPERATION_MULTIPLY, Z50,  TT,   Z10,  7'd1,  1'b0, 2'd0, 2'd3};
      6'd40:   return '{OPERATION_MULTIPLY, TT,   Z50,  Z50,  7'd1,  1'b0, 2'd0, 2'd3};
      6'd41:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd49, 1'b0, 2'd0, 2'd3};
      6'd42:   return '{OPERATION_MULTIPLY, Z100, TT,   Z50,  7'd1,  1'b0, 2'd0, 2'd3};
      6'd43:   return '{OPERATION_MULTIPLY, TT,   Z100, Z100, 7'd1,  1'b0, 2'd0, 2'd3};
      6'd44:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd99, 1'b0, 2'd0, 2'd3};
      6'd45:   return '{OPERATION_MULTIPLY, TT,   TT,   Z100, 7'd1,  1'b0, 2'd0, 2'd3};
      6'd46:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd50, 1'b0, 2'd0, 2'd3};
      6'd47:   return '{OPERATION_MULTIPLY, TT,   TT,   Z50,  7'd1,  1'b0, 2'd0, 2'd3};
      6'd48:   return '{OPERATION_MULTIPLY, TT,   TT,   TT,   7'd5,  1'b0, 2'd0, 2'd3};
      6'd49:   return '{OPERATION_MULTIPLY, TT,   TT,   Z11,  7'd1,  1'b0, 2'd0, 2'd3};

      // x2 / z2 and the result
      6'd50:   return '{OPERATION_MULTIPLY, RR,   XF,   TT,   7'd1,  1'b0, 2'd0, 2'd1};
      default: return '{OPERATION_OUTPUT,   RR,   RR,   RR,   7'd1,  1'b0, 2'd0, 2'd3};
    endcase
  endfunction

  localparam instruction_t FIRST = microcode(6'd0);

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

  localparam logic [1:0] KIND_ADDSUB   = 2'd0;
  localparam logic [1:0] KIND_MULTIPLY = 2'd1;
  localparam logic [1:0] KIND_SHORT    = 2'd2;
  localparam logic [1:0] KIND_OUTPUT   = 2'd3;

  function automatic logic [1:0] kind_of(input logic [2:0] operation);
    case (operation)
      OPERATION_MULTIPLY: return KIND_MULTIPLY;
      OPERATION_A24:      return KIND_SHORT;
      OPERATION_OUTPUT:   return KIND_OUTPUT;
      default:            return KIND_ADDSUB;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // The ladder step counts down in count and the inversion's repeats count
  // up in it, since the ladder's instructions are never repeated and the
  // ladder leaves the count at 0. kind and the two wait limits are those
  // of the instruction at the program counter.
  logic [15:0] running;
  logic [5:0]  program_counter [16];
  logic [7:0]  count           [16];
  logic [1:0]  kind            [16];
  logic [1:0]  multiplies_open [16];
  logic [1:0]  addsubs_open    [16];
  logic [1:0]  multiplies_out  [16];
  logic [1:0]  addsubs_out     [16];
  logic [3:0]  round_robin;
  logic        result_reserved;
  logic [2:0]  load_index;
  logic        load_finished;

  // Requests formed in the previous cycle
  logic [15:0] request;
  logic        load_request;

  // Bank written i cycles ahead, one-hot
  logic [3:0]  write_banks [READ_LOOKUP:WRITE_LOOKUP];

  // Multiply writes beyond the table, oldest first
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [6:0]  queue_count [QUEUE_DEPTH];
  logic [3:0]  queue_bank  [QUEUE_DEPTH];
  logic        queue_pop;

  // Cycles until the accumulator takes a new first digit. The multiplier
  // holds one set of operands, so a multiply is granted only when its first
  // digit can follow the last one in the accumulator.
  logic [6:0]  multiplier_free;

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // A read that meets a booked write in its bank cycle holds back every
  // request, whatever its banks. Writes are few, so this costs little.
  logic        reads_free;
  logic        write_free;
  logic [15:0] is_multiply;
  logic [15:0] is_output;
  logic [15:0] request_next;
  logic        load_request_next;
  logic        last_load;
  logic [15:0] grant_onehot;
  logic [15:0] refresh_onehot;

  always_comb begin
    reads_free = write_banks[READ_LOOKUP] == 4'b0000;
    write_free = write_banks[WRITE_LOOKUP] == 4'b0000;
    for (int c = 0; c < 16; c++) begin
      is_multiply[c]  = kind[c] == KIND_MULTIPLY || kind[c] == KIND_SHORT;
      is_output[c]    = kind[c] == KIND_OUTPUT;
      request_next[c] = running[c] && reads_free && (kind[c] != KIND_ADDSUB || write_free)
                        && multiplies_out[c] <= multiplies_open[c] && addsubs_out[c] <= addsubs_open[c];
    end
    load_request_next = start_valid && !start_ready && !load_finished && !last_load && load_index != 3'd6
                        && write_banks[LOAD_WRITE_OFFSET + 1] == 4'b0000;
  end

  // A context granted in this cycle or the last makes no request for the
  // next one, because its request was formed from its previous instruction.
  // The requests have no reset, to keep the reset net out of their long
  // paths. They are read only behind running and start_valid.
  always_ff @(posedge clk) begin
    request      <= request_next & ~grant_onehot & ~refresh_onehot;
    load_request <= load_request_next;
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // Starting loads go first, then the contexts in turn from round_robin.
  // The multiplier and result checks use this cycle's state, because a grant
  // in the previous cycle may have changed both.
  logic        multiplier_open;
  logic        multiplier_due;
  logic        grant_load;
  logic        grant_issue;
  logic        grant_multiply;
  logic        grant_short;
  logic        grant_output;
  logic [15:0] eligible;
  logic [15:0] eligible_multiply;
  logic [15:0] eligible_after;
  logic [15:0] pick_from;
  logic [3:0]  grant_context;
  logic [7:0]  grant_step;
  logic [5:0]  grant_counter;

  always_comb begin
    multiplier_open   = multiplier_free <= 7'(FIRST_DIGIT_OFFSET);
    multiplier_due    = multiplier_free == 7'(FIRST_DIGIT_OFFSET);
    grant_load        = load_request && start_valid && !start_ready;
    last_load         = grant_load && load_index == 3'd5;
    eligible          = request & running & ~(is_multiply & {16{!multiplier_open}}) & ~(is_output & {16{result_reserved}});
    eligible_multiply = eligible & is_multiply;

    // A multiply goes first in the cycle that keeps the accumulator busy
    if (multiplier_due && eligible_multiply != 16'd0) begin
      eligible = eligible_multiply;
    end
    if (grant_load) begin
      eligible = '0;
    end
    eligible_after = eligible & (16'hFFFF << round_robin);
    pick_from      = (eligible_after != 16'd0) ? eligible_after : eligible;
    grant_onehot   = pick_from & (~pick_from + 16'd1);
    grant_issue    = eligible != 16'd0;

    grant_context  = '0;
    grant_multiply = 1'b0;
    grant_short    = 1'b0;
    grant_output   = 1'b0;
    grant_step     = '0;
    grant_counter  = '0;
    for (int c = 0; c < 16; c++) begin
      grant_context  = grant_context | (4'(c) & {4{grant_onehot[c]}});
      grant_multiply = grant_multiply | (grant_onehot[c] && is_multiply[c]);
      grant_short    = grant_short | (grant_onehot[c] && kind[c] == KIND_SHORT);
      grant_output   = grant_output | (grant_onehot[c] && is_output[c]);
      grant_step     = grant_step | (count[c] & {8{grant_onehot[c]}});
      grant_counter  = grant_counter | (program_counter[c] & {6{grant_onehot[c]}});
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  // The granted instruction is read from the one ROM in the cycle after the
  // grant, and its context's next instruction from the same table.
  logic       issue_instruction;
  logic       issue_load;
  logic [5:0] issue_counter;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_instruction <= 1'b0;
      issue_load        <= 1'b0;
    end else begin
      issue_instruction <= grant_issue;
      issue_load        <= grant_load;
    end
  end

  // Loaded on every cycle and read only behind the valids
  always_ff @(posedge clk) begin
    issue_context <= grant_load ? start_context : grant_context;
    issue_counter <= grant_load ? 6'(load_index) : grant_counter;
    issue_step    <= grant_step;
  end

  instruction_t current;
  logic [3:0]   load_target;

  always_comb begin
    current = microcode(issue_counter);
    {load_target, issue_constant} = load_entry(issue_counter[2:0]);
    issue_valid     = issue_instruction || issue_load;
    issue_operation = issue_load ? OPERATION_LOAD : current.operation;
    issue_source_a  = current.source_a;
    issue_source_b  = current.source_b;
    issue_target    = issue_load ? load_target : current.target;
  end

  // --------------------------------------------------------------------------
  // Program counter and count
  // --------------------------------------------------------------------------

  logic         last_repeat;
  logic [5:0]   next_counter;
  logic [7:0]   next_count;
  instruction_t next;

  always_comb begin
    last_repeat  = current.count == 7'd1 || issue_step + 8'd1 == 8'(current.count);
    next_counter = issue_counter + 6'd1;
    next_count   = issue_step;
    if (!last_repeat) begin
      next_counter = issue_counter;
      next_count   = issue_step + 8'd1;
    end else if (current.loop_end && issue_step != 8'd1) begin
      next_counter = '0;
      next_count   = issue_step - 8'd1;
    end else if (current.loop_end || current.count != 7'd1) begin
      next_count   = '0;
    end
    next           = microcode(next_counter);
    refresh_onehot = {15'd0, issue_instruction} << issue_context;
  end

  // These are read only while the context runs, and a start sets them.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (start_fire && start_context == 4'(c)) begin
        program_counter[c] <= '0;
        count[c]           <= 8'd255;
        kind[c]            <= kind_of(FIRST.operation);
        multiplies_open[c] <= FIRST.multiplies_open;
        addsubs_open[c]    <= FIRST.addsubs_open;
      end else if (refresh_onehot[c]) begin
        program_counter[c] <= next_counter;
        count[c]           <= next_count;
        kind[c]            <= kind_of(next.operation);
        multiplies_open[c] <= next.multiplies_open;
        addsubs_open[c]    <= next.addsubs_open;
      end
    end
  end

  // The ladder's instructions are never repeated, so its step stays in count
  ladder_once: assert property (@(posedge clk) disable iff (rst)
    issue_instruction && issue_counter <= 6'd21 |-> current.count == 7'd1)
    else $error("ladder_sequencer: repeated ladder instruction");

  repeat_from_zero: assert property (@(posedge clk) disable iff (rst)
    issue_instruction && issue_counter > 6'd21 |-> issue_step < 8'(current.count))
    else $error("ladder_sequencer: repeat count out of range");

  program_range: assert property (@(posedge clk) disable iff (rst)
    issue_instruction |-> issue_counter <= LAST_ADDRESS)
    else $error("ladder_sequencer: program counter out of range");

  kind_current: assert property (@(posedge clk) disable iff (rst)
    issue_instruction |-> $past(grant_multiply) == (kind_of(current.operation) != KIND_ADDSUB && kind_of(current.operation) != KIND_OUTPUT))
    else $error("ladder_sequencer: granted kind differs from the instruction");

  // --------------------------------------------------------------------------
  // Write bookings
  // --------------------------------------------------------------------------

  // Bookings are made from the instruction, one cycle after the grant. Load
  // writes are not booked: nothing granted later can reach their cycle.
  logic       book_addsub;
  logic       book_multiply;
  logic [6:0] multiply_write_offset;

  always_comb begin
    book_addsub   = issue_instruction && kind_of(current.operation) == KIND_ADDSUB;
    book_multiply = issue_instruction && (current.operation == OPERATION_MULTIPLY || current.operation == OPERATION_A24);
    if (current.operation == OPERATION_A24) begin
      multiply_write_offset = 7'(FIRST_DIGIT_OFFSET + SHORT_DIGITS + MULTIPLY_TAIL);
    end else begin
      multiply_write_offset = 7'(FIRST_DIGIT_OFFSET + FULL_DIGITS + MULTIPLY_TAIL);
    end
  end

  assign queue_pop = queue_valid[0] && queue_count[0] == 7'(WRITE_LOOKUP + 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = READ_LOOKUP; i <= WRITE_LOOKUP; i++) begin
        write_banks[i] <= 4'b0000;
      end
    end else begin
      for (int i = READ_LOOKUP; i < WRITE_LOOKUP; i++) begin
        if (book_addsub && i == ADDSUB_WRITE_OFFSET - 2) begin
          write_banks[i] <= write_banks[i + 1] | bank_of(current.target);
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
      logic [6:0]             count_left [QUEUE_DEPTH];
      logic [3:0]             bank       [QUEUE_DEPTH];
      logic [QUEUE_DEPTH-1:0] append;

      // Head into the table
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_pop) begin
          valid[i]      = (i + 1 < QUEUE_DEPTH) ? queue_valid[(i + 1) % QUEUE_DEPTH] : 1'b0;
          count_left[i] = queue_count[(i + 1) % QUEUE_DEPTH] - 7'd1;
          bank[i]       = queue_bank[(i + 1) % QUEUE_DEPTH];
        end else begin
          valid[i]      = queue_valid[i];
          count_left[i] = queue_count[i] - 7'd1;
          bank[i]       = queue_bank[i];
        end
      end

      // New multiply at the tail
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        append[i] = book_multiply && !valid[i] && (i == 0 || valid[(i + QUEUE_DEPTH - 1) % QUEUE_DEPTH]);
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (append[i]) begin
          valid[i]      = 1'b1;
          count_left[i] = multiply_write_offset - 7'd2;
          bank[i]       = bank_of(current.target);
        end
      end

      queue_valid <= valid;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_count[i] <= count_left[i];
        queue_bank[i]  <= bank[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      multiplier_free <= '0;
    end else if (grant_multiply) begin
      if (grant_short) begin
        multiplier_free <= 7'(FIRST_DIGIT_OFFSET + SHORT_DIGITS - 1);
      end else begin
        multiplier_free <= 7'(FIRST_DIGIT_OFFSET + FULL_DIGITS - 1);
      end
    end else if (multiplier_free != 0) begin
      multiplier_free <= multiplier_free - 7'd1;
    end
  end

  // Booking checks
  queue_room: assert property (@(posedge clk) disable iff (rst)
    book_multiply |-> !queue_valid[QUEUE_DEPTH - 1] || queue_pop)
    else $error("ladder_sequencer: multiply write queue full");

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_order
    queue_order: assert property (@(posedge clk) disable iff (rst)
      book_multiply && queue_valid[i] |-> multiply_write_offset - 7'd1 > queue_count[i])
      else $error("ladder_sequencer: multiply write booked out of order");
  end

  queue_head: assert property (@(posedge clk) disable iff (rst)
    queue_valid[0] |-> queue_count[0] > 7'(WRITE_LOOKUP))
    else $error("ladder_sequencer: multiply write missed the table");

  // A multiply retires three cycles ahead of its bank write and an
  // add-subtract two, which the lane checks, so each write has been booked
  multiply_write_booked: assert property (@(posedge clk) disable iff (rst)
    multiplier_retire_valid |-> (write_banks[READ_LOOKUP] & bank_of(multiplier_retire_tag[3:0])) != 4'b0000)
    else $error("ladder_sequencer: multiply write not booked");

  addsub_write_booked: assert property (@(posedge clk) disable iff (rst)
    addsub_retire_valid |-> ($past(write_banks[READ_LOOKUP]) & bank_of(addsub_retire_tag[3:0])) != 4'b0000)
    else $error("ladder_sequencer: add-subtract write not booked");

  addsub_write_free: assert property (@(posedge clk) disable iff (rst)
    book_addsub |-> write_banks[ADDSUB_WRITE_OFFSET - 1] == 4'b0000)
    else $error("ladder_sequencer: add-subtract write slot taken");

  // --------------------------------------------------------------------------
  // Contexts
  // --------------------------------------------------------------------------

  // The start port holds its fields until start_ready, so the starting
  // loads take the context and the data from it. The last load takes its
  // data from the port one cycle after its grant, so start_ready follows a
  // cycle later.
  assign start_fire = start_valid && start_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      running         <= '0;
      context_busy    <= '0;
      round_robin     <= '0;
      result_reserved <= 1'b0;
      start_ready     <= 1'b0;
      start_pending   <= 1'b0;
      load_finished   <= 1'b0;
      load_index      <= '0;
    end else begin

      // Starting loads
      load_finished <= last_load;
      start_ready   <= load_finished;
      if (grant_load) begin
        start_pending <= 1'b1;
        load_index    <= load_index + 3'd1;
      end

      // Job start
      if (start_fire) begin
        start_pending               <= 1'b0;
        load_index                  <= '0;
        running[start_context]      <= 1'b1;
        context_busy[start_context] <= 1'b1;
      end

      // Issue from a context
      if (grant_issue) begin
        round_robin <= grant_context + 4'd1;
      end
      if (grant_output) begin
        result_reserved        <= 1'b1;
        running[grant_context] <= 1'b0;
      end

      // Result moved
      if (result_taken) begin
        context_busy[result_context] <= 1'b0;
        result_reserved              <= 1'b0;
      end
    end
  end

  // Results outstanding, by unit. A context's counts are back at zero when
  // its output is granted.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 16; c++) begin
        multiplies_out[c] <= '0;
        addsubs_out[c]    <= '0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        multiplies_out[c] <= multiplies_out[c] + 2'(grant_onehot[c] && is_multiply[c])
                             - 2'(multiplier_retire_valid && multiplier_retire_tag[7:4] == 4'(c));
        addsubs_out[c]    <= addsubs_out[c] + 2'(grant_onehot[c] && kind[c] == KIND_ADDSUB)
                             - 2'(addsub_retire_valid && addsub_retire_tag[7:4] == 4'(c));
      end
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_context_check
    multiplies_room: assert property (@(posedge clk) disable iff (rst)
      grant_onehot[c] && is_multiply[c] |-> multiplies_out[c] != 2'd3 || (multiplier_retire_valid && multiplier_retire_tag[7:4] == 4'(c)))
      else $error("ladder_sequencer: context %0d has four multiplies outstanding", c);

    addsubs_room: assert property (@(posedge clk) disable iff (rst)
      grant_onehot[c] && kind[c] == KIND_ADDSUB |-> addsubs_out[c] != 2'd3 || (addsub_retire_valid && addsub_retire_tag[7:4] == 4'(c)))
      else $error("ladder_sequencer: context %0d has four add-subtract operations outstanding", c);

    output_clear: assert property (@(posedge clk) disable iff (rst)
      grant_onehot[c] && is_output[c] |-> multiplies_out[c] == 2'd0 && addsubs_out[c] == 2'd0)
      else $error("ladder_sequencer: context %0d ends with results outstanding", c);
  end

  load_while_free: assert property (@(posedge clk) disable iff (rst)
    grant_load |-> !context_busy[start_context])
    else $error("ladder_sequencer: starting load into a busy context");

endmodule
