// ============================================================================
// hash_unit.sv : transcript store, transcript hash and HKDF
// ============================================================================

module hash_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         free_clk,
  input  logic         clock_enable,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         tw_valid,
  output logic         tw_ready,
  input  logic [5:0]   tw_session,
  input  logic [3:0]   tw_word,
  input  logic [63:0]  tw_data,

  input  logic         kw_valid,
  output logic         kw_ready,
  input  logic [5:0]   kw_session,
  input  logic [255:0] kw_data,

  input  logic         sh_valid,
  output logic         sh_ready,
  input  logic [5:0]   sh_session,
  input  logic [3:0]   sh_index,
  output logic         sh_data_valid,
  output logic [63:0]  sh_data,

  input  logic         th_valid,
  output logic         th_ready,
  input  logic [5:0]   th_session,
  output logic         th_done,
  output logic [5:0]   th_done_session,

  input  logic         kd_valid,
  output logic         kd_ready,
  input  logic [5:0]   kd_session,
  input  logic [255:0] kd_secret,
  input  logic [383:0] kd_salt,
  output logic         kd_done_valid,
  input  logic         kd_done_ready,
  output logic [5:0]   kd_done_session,
  output logic [447:0] kd_okm,

  output logic         active
);

  // --------------------------------------------------------------------------
  // Memory layout
  // --------------------------------------------------------------------------

  // Transcript bank w[1:0], address {s, w[3:2]}: word w of session s, rows
  // 0 to 3 of four words each.
  //   words 0 to 8   ClientHello beats
  //   word 9         ServerHello header, kept until the session ends
  //   words 10 to 13 server nonce
  //   words 14, 15   K[63:0], K[127:64]
  // State row s: bank 0 holds words 0 to 3, bank 1 words 4 to 7.
  //   before TH   bank 1 words 0, 1 = K[191:128], K[255:192]
  //   after TH    words 0 to 7 = H0 to H7, TH as SHA-384 words
  //
  // After its ServerHello has left, a session's transcript words other than
  // word 9 are scratch for its own jobs. Words written by a job are stored
  // byte swapped, as transcript words are, so that every word read from the
  // transcript banks is swapped on the way to the engine.
  //   pair    rows 1 and 3, an eight-word chaining value (six for a digest)
  //   th      row 0 and words 10, 11: TH, later T(1) of HKDF-Expand
  // During HKDF the state row holds the salt, then the outer HMAC states.
  //
  // Only words a to d of the engine reach the bank write data. Words e to h
  // are written after the engine has rotated them into a to d, which adds a
  // few cycles a store and saves a second write path.

  function automatic logic [63:0] byte_swap(input logic [63:0] x);
    logic [63:0] y;
    for (int i = 0; i < 8; i++) begin
      y[8*i +: 8] = x[8*(7-i) +: 8];
    end
    return y;
  endfunction

  // --------------------------------------------------------------------------
  // Step codes
  // --------------------------------------------------------------------------

  // A job is a list of steps. Each step issues one operation a cycle, which
  // reads or writes the banks in its first cycle, passes a word through the
  // feed register in its third and reaches the round engine in its fourth.
  localparam logic [3:0] STEP_FILL    = 4'd0;
  localparam logic [3:0] STEP_LOAD    = 4'd1;
  localparam logic [3:0] STEP_ADD     = 4'd2;
  localparam logic [3:0] STEP_RUN     = 4'd3;
  localparam logic [3:0] STEP_STORE   = 4'd4;
  localparam logic [3:0] STEP_ROTATE  = 4'd5;
  localparam logic [3:0] STEP_WAIT    = 4'd6;
  localparam logic [3:0] STEP_CAPTURE = 4'd7;
  localparam logic [3:0] STEP_END     = 4'd8;

  // Message blocks
  localparam logic [3:0] MSG_TRANSCRIPT  = 4'd0;
  localparam logic [3:0] MSG_KEY_UPPER   = 4'd1;
  localparam logic [3:0] MSG_SALT_INNER  = 4'd2;
  localparam logic [3:0] MSG_SALT_OUTER  = 4'd3;
  localparam logic [3:0] MSG_SECRET      = 4'd4;
  localparam logic [3:0] MSG_STORED      = 4'd5;
  localparam logic [3:0] MSG_PRK_OUTER   = 4'd6;
  localparam logic [3:0] MSG_PRK_INNER   = 4'd7;
  localparam logic [3:0] MSG_FIRST_INFO  = 4'd8;
  localparam logic [3:0] MSG_DIGEST      = 4'd9;
  localparam logic [3:0] MSG_SECOND_INFO = 4'd10;

  // Chaining values
  localparam logic [3:0] CHAIN_IV   = 4'd0;
  localparam logic [3:0] CHAIN_PAIR = 4'd1;
  localparam logic [3:0] CHAIN_ROW  = 4'd2;
  localparam logic [3:0] CHAIN_OKM  = 4'd3;

  // Store places, each written from words a to d
  localparam logic [3:0] PLACE_ROW0      = 4'd0;
  localparam logic [3:0] PLACE_ROW1      = 4'd1;
  localparam logic [3:0] PLACE_ROW3      = 4'd2;
  localparam logic [3:0] PLACE_ROW3_HALF = 4'd3;
  localparam logic [3:0] PLACE_ROW2_HIGH = 4'd4;
  localparam logic [3:0] PLACE_STATE0    = 4'd5;
  localparam logic [3:0] PLACE_STATE1    = 4'd6;
  localparam logic [3:0] PLACE_TH        = 4'd7;

  // Feed sources
  localparam logic [4:0] SOURCE_NONE       = 5'd0;
  localparam logic [4:0] SOURCE_TRANSCRIPT = 5'd1;
  localparam logic [4:0] SOURCE_STATE      = 5'd5;
  localparam logic [4:0] SOURCE_KEY        = 5'd13;
  localparam logic [4:0] SOURCE_ENGINE     = 5'd15;

  // Feed constants
  localparam logic [4:0] CONST_ZERO        = 5'd0;
  localparam logic [4:0] CONST_INNER_PAD   = 5'd1;
  localparam logic [4:0] CONST_OUTER_PAD   = 5'd2;
  localparam logic [4:0] CONST_END         = 5'd3;
  localparam logic [4:0] CONST_FIRST       = 5'd4;
  localparam logic [4:0] CONST_SECOND      = 5'd5;
  localparam logic [4:0] CONST_TH_BITS     = 5'd6;
  localparam logic [4:0] CONST_SECRET_BITS = 5'd7;
  localparam logic [4:0] CONST_DIGEST_BITS = 5'd8;
  localparam logic [4:0] CONST_FIRST_BITS  = 5'd9;
  localparam logic [4:0] CONST_SECOND_BITS = 5'd10;
  localparam logic [4:0] CONST_IV          = 5'd16;

  // Write data sources
  localparam logic [1:0] WRITE_PORT   = 2'd0;
  localparam logic [1:0] WRITE_SALT   = 2'd1;
  localparam logic [1:0] WRITE_SECRET = 2'd2;
  localparam logic [1:0] WRITE_ENGINE = 2'd3;

  function automatic logic [63:0] constant_word(input logic [4:0] code);
    logic [63:0] value;
    case (code)
      CONST_INNER_PAD:   value = 64'h3636363636363636;
      CONST_OUTER_PAD:   value = 64'h5c5c5c5c5c5c5c5c;
      CONST_END:         value = 64'h8000000000000000;
      CONST_FIRST:       value = 64'h0180000000000000;
      CONST_SECOND:      value = 64'h0280000000000000;
      CONST_TH_BITS:     value = 64'd1152;
      CONST_SECRET_BITS: value = 64'd1280;
      CONST_DIGEST_BITS: value = 64'd1408;
      CONST_FIRST_BITS:  value = 64'd1416;
      CONST_SECOND_BITS: value = 64'd1800;
      5'd16:             value = 64'hcbbb9d5dc1059ed8;
      5'd17:             value = 64'h629a292a367cd507;
      5'd18:             value = 64'h9159015a3070dd17;
      5'd19:             value = 64'h152fecd8f70e5939;
      5'd20:             value = 64'h67332667ffc00b31;
      5'd21:             value = 64'h8eb44a8768581511;
      5'd22:             value = 64'hdb0c2e0d64f98fa7;
      5'd23:             value = 64'h47b5481dbefa4fa4;
      default:           value = 64'd0;
    endcase
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Job programs
  // --------------------------------------------------------------------------

  // A store registers its words at issue, so it follows a fill, a wait of
  // two after an add, or a rotate and a wait of one, whose last shift is
  // still in flight. A fill that does not read the stored words goes
  // between an add and its store.

  // Transcript hash: two blocks, TH left in the state row and in the th place
  function automatic logic [7:0] th_program(input logic [6:0] index);
    logic [7:0] step;
    case (index)
      7'd0:    step = {STEP_FILL,   MSG_TRANSCRIPT};
      7'd1:    step = {STEP_LOAD,   CHAIN_IV};
      7'd2:    step = {STEP_RUN,    4'd0};
      7'd3:    step = {STEP_ADD,    CHAIN_IV};
      7'd4:    step = {STEP_FILL,   MSG_KEY_UPPER};
      7'd5:    step = {STEP_STORE,  PLACE_ROW1};
      7'd6:    step = {STEP_ROTATE, 4'd3};
      7'd7:    step = {STEP_WAIT,   4'd1};
      7'd8:    step = {STEP_STORE,  PLACE_ROW3};
      7'd9:    step = {STEP_ROTATE, 4'd3};
      7'd10:   step = {STEP_RUN,    4'd0};
      7'd11:   step = {STEP_ADD,    CHAIN_PAIR};
      7'd12:   step = {STEP_ROTATE, 4'd3};
      7'd13:   step = {STEP_WAIT,   4'd1};
      7'd14:   step = {STEP_STORE,  PLACE_STATE1};
      7'd15:   step = {STEP_ROTATE, 4'd1};
      7'd16:   step = {STEP_WAIT,   4'd1};
      7'd17:   step = {STEP_STORE,  PLACE_ROW2_HIGH};
      7'd18:   step = {STEP_ROTATE, 4'd1};
      7'd19:   step = {STEP_WAIT,   4'd1};
      7'd20:   step = {STEP_STORE,  PLACE_TH};
      default: step = {STEP_END,    4'd0};
    endcase
    return step;
  endfunction

  // HKDF: extract (blocks B, C, A, D), then expand (E to J)
  //   A  salt ^ opad              IV     outer salt state
  //   B  salt ^ ipad              IV     inner salt state
  //   C  S                        B      X
  //   D  X                        A      PRK
  //   E  PRK ^ opad               IV     outer PRK state
  //   F  PRK ^ ipad               IV     inner PRK state
  //   G  TH, 0x01                 F      Y
  //   H  Y                        E      T(1)
  //   I  T(1), TH, 0x02           F      Z
  //   J  Z                        E      T(2)
  // A chaining value that the next block starts from is rotated back into
  // place after it has been stored.
  function automatic logic [7:0] kd_program(input logic [6:0] index);
    logic [7:0] step;
    case (index)
      7'd0:    step = {STEP_CAPTURE, 4'd0};
      7'd1:    step = {STEP_FILL,    MSG_SALT_INNER};
      7'd2:    step = {STEP_LOAD,    CHAIN_IV};
      7'd3:    step = {STEP_RUN,     4'd0};
      7'd4:    step = {STEP_ADD,     CHAIN_IV};
      7'd5:    step = {STEP_FILL,    MSG_SECRET};
      7'd6:    step = {STEP_STORE,   PLACE_ROW1};
      7'd7:    step = {STEP_ROTATE,  4'd3};
      7'd8:    step = {STEP_WAIT,    4'd1};
      7'd9:    step = {STEP_STORE,   PLACE_ROW3};
      7'd10:   step = {STEP_ROTATE,  4'd3};
      7'd11:   step = {STEP_RUN,     4'd0};
      7'd12:   step = {STEP_ADD,     CHAIN_PAIR};
      7'd13:   step = {STEP_FILL,    MSG_SALT_OUTER};
      7'd14:   step = {STEP_STORE,   PLACE_ROW1};
      7'd15:   step = {STEP_ROTATE,  4'd3};
      7'd16:   step = {STEP_WAIT,    4'd1};
      7'd17:   step = {STEP_STORE,   PLACE_ROW3_HALF};
      7'd18:   step = {STEP_LOAD,    CHAIN_IV};
      7'd19:   step = {STEP_RUN,     4'd0};
      7'd20:   step = {STEP_ADD,     CHAIN_IV};
      7'd21:   step = {STEP_FILL,    MSG_STORED};
      7'd22:   step = {STEP_STORE,   PLACE_STATE0};
      7'd23:   step = {STEP_ROTATE,  4'd3};
      7'd24:   step = {STEP_WAIT,    4'd1};
      7'd25:   step = {STEP_STORE,   PLACE_STATE1};
      7'd26:   step = {STEP_ROTATE,  4'd3};
      7'd27:   step = {STEP_RUN,     4'd0};
      7'd28:   step = {STEP_ADD,     CHAIN_ROW};
      7'd29:   step = {STEP_WAIT,    4'd2};
      7'd30:   step = {STEP_STORE,   PLACE_ROW1};
      7'd31:   step = {STEP_ROTATE,  4'd3};
      7'd32:   step = {STEP_WAIT,    4'd1};
      7'd33:   step = {STEP_STORE,   PLACE_ROW3_HALF};
      7'd34:   step = {STEP_FILL,    MSG_PRK_OUTER};
      7'd35:   step = {STEP_LOAD,    CHAIN_IV};
      7'd36:   step = {STEP_RUN,     4'd0};
      7'd37:   step = {STEP_ADD,     CHAIN_IV};
      7'd38:   step = {STEP_FILL,    MSG_PRK_INNER};
      7'd39:   step = {STEP_STORE,   PLACE_STATE0};
      7'd40:   step = {STEP_ROTATE,  4'd3};
      7'd41:   step = {STEP_WAIT,    4'd1};
      7'd42:   step = {STEP_STORE,   PLACE_STATE1};
      7'd43:   step = {STEP_LOAD,    CHAIN_IV};
      7'd44:   step = {STEP_RUN,     4'd0};
      7'd45:   step = {STEP_ADD,     CHAIN_IV};
      7'd46:   step = {STEP_FILL,    MSG_FIRST_INFO};
      7'd47:   step = {STEP_STORE,   PLACE_ROW1};
      7'd48:   step = {STEP_ROTATE,  4'd3};
      7'd49:   step = {STEP_WAIT,    4'd1};
      7'd50:   step = {STEP_STORE,   PLACE_ROW3};
      7'd51:   step = {STEP_ROTATE,  4'd3};
      7'd52:   step = {STEP_RUN,     4'd0};
      7'd53:   step = {STEP_ADD,     CHAIN_PAIR};
      7'd54:   step = {STEP_WAIT,    4'd0};
      7'd55:   step = {STEP_FILL,    MSG_DIGEST};
      7'd56:   step = {STEP_LOAD,    CHAIN_ROW};
      7'd57:   step = {STEP_RUN,     4'd0};
      7'd58:   step = {STEP_ADD,     CHAIN_ROW};
      7'd59:   step = {STEP_WAIT,    4'd0};
      7'd60:   step = {STEP_FILL,    MSG_SECOND_INFO};
      7'd61:   step = {STEP_STORE,   PLACE_ROW0};
      7'd62:   step = {STEP_ROTATE,  4'd5};
      7'd63:   step = {STEP_WAIT,    4'd1};
      7'd64:   step = {STEP_STORE,   PLACE_ROW2_HIGH};
      7'd65:   step = {STEP_LOAD,    CHAIN_PAIR};
      7'd66:   step = {STEP_RUN,     4'd0};
      7'd67:   step = {STEP_ADD,     CHAIN_PAIR};
      7'd68:   step = {STEP_WAIT,    4'd0};
      7'd69:   step = {STEP_FILL,    MSG_DIGEST};
      7'd70:   step = {STEP_LOAD,    CHAIN_ROW};
      7'd71:   step = {STEP_RUN,     4'd0};
      7'd72:   step = {STEP_ADD,     CHAIN_ROW};
      7'd73:   step = {STEP_LOAD,    CHAIN_OKM};
      7'd74:   step = {STEP_WAIT,    4'd1};
      default: step = {STEP_END,     4'd0};
    endcase
    return step;
  endfunction

  // --------------------------------------------------------------------------
  // Word sources
  // --------------------------------------------------------------------------

  // A word source is {transcript banks, row, state banks, feed source, constant}.
  function automatic logic [17:0] transcript_word(input logic [1:0] row, input logic [1:0] bank);
    return {4'b0001 << bank, row, 2'b00, SOURCE_TRANSCRIPT + 5'(bank), CONST_ZERO};
  endfunction

  function automatic logic [17:0] state_word(input logic [2:0] word);
    return {4'b0000, 2'd0, 2'b01 << word[2], SOURCE_STATE + 5'(word), CONST_ZERO};
  endfunction

  function automatic logic [17:0] constant_only(input logic [4:0] code);
    return {4'b0000, 2'd0, 2'b00, SOURCE_NONE, code};
  endfunction

  function automatic logic [17:0] engine_word(input logic [2:0] word);
    return {4'b0000, 2'd0, 2'b00, SOURCE_ENGINE + 5'(word), CONST_ZERO};
  endfunction

  function automatic logic [17:0] pair_word(input logic [2:0] word);
    return transcript_word(word[2] ? 2'd3 : 2'd1, word[1:0]);
  endfunction

  function automatic logic [17:0] th_word(input logic [3:0] word);
    logic [17:0] source;
    if (word < 4'd4) begin
      source = transcript_word(2'd0, word[1:0]);
    end else begin
      source = transcript_word(2'd2, word[1:0] + 2'd2);
    end
    return source;
  endfunction

  function automatic logic [17:0] with_pad(input logic [17:0] source, input logic [4:0] pad);
    return {source[17:5], pad};
  endfunction

  function automatic logic [17:0] message_word(input logic [3:0] message, input logic [3:0] word);
    logic [17:0] source;
    source = constant_only(CONST_ZERO);
    case (message)
      MSG_TRANSCRIPT: begin
        source = transcript_word(word[3:2], word[1:0]);
      end
      MSG_KEY_UPPER: begin
        if (word < 4'd2) begin
          source = {4'b0000, 2'd0, 2'b10, SOURCE_KEY + 5'(word), CONST_ZERO};
        end else if (word == 4'd2) begin
          source = constant_only(CONST_END);
        end else if (word == 4'd15) begin
          source = constant_only(CONST_TH_BITS);
        end
      end
      MSG_SALT_INNER, MSG_SALT_OUTER: begin
        source = constant_only((message == MSG_SALT_INNER) ? CONST_INNER_PAD : CONST_OUTER_PAD);
        if (word < 4'd6) begin
          source = with_pad(state_word(word[2:0]), source[4:0]);
        end
      end
      MSG_SECRET: begin
        if (word < 4'd4) begin
          source = transcript_word(2'd1, word[1:0]);
        end else if (word == 4'd4) begin
          source = constant_only(CONST_END);
        end else if (word == 4'd15) begin
          source = constant_only(CONST_SECRET_BITS);
        end
      end
      MSG_STORED: begin
        if (word < 4'd6) begin
          source = pair_word(word[2:0]);
        end else if (word == 4'd6) begin
          source = constant_only(CONST_END);
        end else if (word == 4'd15) begin
          source = constant_only(CONST_DIGEST_BITS);
        end
      end
      MSG_PRK_OUTER, MSG_PRK_INNER: begin
        source = constant_only((message == MSG_PRK_INNER) ? CONST_INNER_PAD : CONST_OUTER_PAD);
        if (word < 4'd6) begin
          source = with_pad(pair_word(word[2:0]), source[4:0]);
        end
      end
      MSG_FIRST_INFO: begin
        if (word < 4'd6) begin
          source = th_word(word);
        end else if (word == 4'd6) begin
          source = constant_only(CONST_FIRST);
        end else if (word == 4'd15) begin
          source = constant_only(CONST_FIRST_BITS);
        end
      end
      MSG_DIGEST: begin
        if (word < 4'd6) begin
          source = engine_word(word[2:0]);
        end else if (word == 4'd6) begin
          source = constant_only(CONST_END);
        end else if (word == 4'd15) begin
          source = constant_only(CONST_DIGEST_BITS);
        end
      end
      MSG_SECOND_INFO: begin
        if (word < 4'd6) begin
          source = engine_word(word[2:0]);
        end else if (word < 4'd12) begin
          source = th_word(word - 4'd6);
        end else if (word == 4'd12) begin
          source = constant_only(CONST_SECOND);
        end else if (word == 4'd15) begin
          source = constant_only(CONST_SECOND_BITS);
        end
      end
      default: begin
      end
    endcase
    return source;
  endfunction

  function automatic logic [17:0] chain_word(input logic [3:0] chain, input logic [2:0] word);
    logic [17:0] source;
    case (chain)
      CHAIN_PAIR: source = pair_word(word);
      CHAIN_ROW:  source = state_word(word);
      CHAIN_OKM:  source = th_word({1'b0, word});
      default:    source = constant_only(CONST_IV + 5'(word));
    endcase
    return source;
  endfunction

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  logic       th_busy;
  logic [6:0] th_step;
  logic       kd_busy;
  logic [6:0] kd_step;
  logic       kd_start;
  logic       job_idle;
  logic       th_take;
  logic       prefer_kd;
  logic [5:0] job_session;

  assign job_idle = ~th_busy & ~kd_busy;
  assign th_ready = job_idle & ~(prefer_kd & kd_valid);
  assign th_take  = th_valid & th_ready;
  assign kd_start = job_idle & kd_valid & ~(~prefer_kd & th_valid);

  // Executor
  logic [7:0] step;
  logic [3:0] kind;
  logic [3:0] argument;
  logic [3:0] count;
  logic [3:0] last;
  logic       step_next;
  logic       engine_done;

  // The current step is kept in a register, so that the program tables stay
  // out of the paths to the port readies and the bank registers.
  always_ff @(posedge clk) begin
    if (th_take) begin
      step <= th_program(7'd0);
    end else if (kd_start) begin
      step <= kd_program(7'd0);
    end else if (step_next) begin
      step <= th_busy ? th_program(th_step + 7'd1) : kd_program(kd_step + 7'd1);
    end
  end

  assign kind     = (th_busy | kd_busy) ? step[7:4] : STEP_WAIT;
  assign argument = step[3:0];

  always_comb begin
    case (kind)
      STEP_FILL:   last = 4'd15;
      STEP_LOAD:   last = (argument == CHAIN_OKM) ? 4'd5 : 4'd7;
      STEP_ADD:    last = 4'd7;
      STEP_ROTATE: last = argument;
      STEP_WAIT:   last = argument;
      default:     last = 4'd0;
    endcase
  end

  always_comb begin
    case (kind)
      STEP_RUN: step_next = (count != 4'd0) & engine_done;
      STEP_END: step_next = 1'b0;
      default:  step_next = (th_busy | kd_busy) & (count == last);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      th_busy   <= 1'b0;
      th_step   <= '0;
      th_done   <= 1'b0;
      count     <= '0;
      prefer_kd <= 1'b0;
    end else begin
      th_done <= 1'b0;
      if (th_take) begin
        prefer_kd <= 1'b1;
      end
      if (kd_start) begin
        prefer_kd <= 1'b0;
      end

      if (th_take) begin
        th_busy <= 1'b1;
        th_step <= '0;
      end else if (th_busy && kind == STEP_END) begin
        th_busy <= 1'b0;
        th_done <= 1'b1;
      end else if (th_busy && step_next) begin
        th_step <= th_step + 7'd1;
      end

      if (th_take || kd_start || step_next) begin
        count <= '0;
      end else if (kind == STEP_RUN) begin
        count <= 4'd1;
      end else if ((th_busy || kd_busy) && kind != STEP_END) begin
        count <= count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (th_take) begin
      job_session <= th_session;
    end else if (kd_start) begin
      job_session <= kd_session;
    end
  end

  assign th_done_session = job_session;

  hkdf_ctrl u_hkdf (
    .clk        (clk),
    .rst        (rst),
    .start      (kd_start),
    .capture    (kind == STEP_CAPTURE),
    .step_next  (kd_busy & step_next),
    .finish     (kd_busy & (kind == STEP_END)),
    .step       (kd_step),
    .busy       (kd_busy),
    .take       (kd_ready),
    .done_valid (kd_done_valid),
    .done_ready (kd_done_ready)
  );

  assign kd_done_session = job_session;

  // --------------------------------------------------------------------------
  // Operation of this cycle
  // --------------------------------------------------------------------------

  logic [17:0] source;
  logic [3:0]  op_read;
  logic [3:0]  op_write;
  logic [1:0]  op_row;
  logic [1:0]  op_write_source;
  logic [1:0]  op_state_read;
  logic [1:0]  op_state_write;
  logic [4:0]  op_feed;
  logic [4:0]  op_constant;
  logic        op_fill;
  logic        op_shift;
  logic        op_add;
  logic        op_start;

  always_comb begin
    source          = constant_only(CONST_ZERO);
    op_write        = 4'b0000;
    op_state_write  = 2'b00;
    op_row          = 2'd0;
    op_write_source = WRITE_PORT;
    op_fill         = 1'b0;
    op_shift        = 1'b0;
    op_add          = 1'b0;
    op_start        = 1'b0;

    case (kind)
      STEP_FILL: begin
        source  = message_word(argument, count);
        op_fill = 1'b1;
      end
      STEP_LOAD, STEP_ADD: begin
        source   = chain_word(argument, ((argument == CHAIN_OKM) ? 3'd5 : 3'd7) - count[2:0]);
        op_shift = 1'b1;
        op_add   = (kind == STEP_ADD);
      end
      STEP_ROTATE: begin
        op_shift = 1'b1;
        op_add   = 1'b1;
      end
      STEP_RUN: begin
        op_start = (count == 4'd0);
      end
      STEP_STORE: begin
        op_write_source = WRITE_ENGINE;
        case (argument)
          PLACE_ROW0: begin
            op_write = 4'b1111;
          end
          PLACE_ROW1: begin
            op_row   = 2'd1;
            op_write = 4'b1111;
          end
          PLACE_ROW3: begin
            op_row   = 2'd3;
            op_write = 4'b1111;
          end
          PLACE_ROW3_HALF: begin
            op_row   = 2'd3;
            op_write = 4'b0011;
          end
          PLACE_ROW2_HIGH: begin
            op_row   = 2'd2;
            op_write = 4'b1100;
          end
          PLACE_STATE0: begin
            op_state_write = 2'b01;
          end
          PLACE_STATE1: begin
            op_state_write = 2'b10;
          end
          default: begin
            op_state_write = 2'b01;
            op_write       = 4'b1111;
          end
        endcase
      end
      STEP_CAPTURE: begin
        op_state_write  = 2'b11;
        op_write_source = WRITE_SALT;
      end
      default: begin
      end
    endcase

    // S is valid at the port only in the cycle in which kd_ready is high, the
    // first of the step after the capture, so its store is issued then. That
    // step reads no transcript bank in its first cycle.
    if (kd_ready) begin
      op_row          = 2'd1;
      op_write        = 4'b1111;
      op_write_source = WRITE_SECRET;
    end

    op_read       = source[17:14];
    op_state_read = source[11:10];
    op_feed       = source[9:5];
    op_constant   = source[4:0];
    if (op_read != 4'b0000) begin
      op_row = source[13:12];
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // The engine's operations never wait. A port write is chosen in a free
  // cycle, in which its data is registered, and taken in the next, in which
  // the macro samples it. A port read also needs the feed register, which
  // every fill or shift uses.
  logic slot_free;
  logic kw_waiting;
  logic tw_waiting;
  logic kw_serve;
  logic tw_serve;
  logic sh_take;

  assign slot_free  = (op_read == 4'b0000) & (op_write == 4'b0000) & (op_state_read == 2'b00) & (op_state_write == 2'b00);
  assign kw_waiting = kw_valid & ~kw_ready;
  assign tw_waiting = tw_valid & ~tw_ready;
  assign kw_serve   = slot_free & kw_waiting;
  assign tw_serve   = slot_free & tw_waiting & ~kw_waiting;
  assign sh_ready   = slot_free & ~op_fill & ~op_shift & ~kw_waiting & ~tw_waiting;
  assign sh_take    = sh_valid & sh_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      kw_ready <= 1'b0;
      tw_ready <= 1'b0;
    end else begin
      kw_ready <= kw_serve;
      tw_ready <= tw_serve;
    end
  end

  // ServerHello beats 0 to 6 are transcript words 9 to 15, beats 7 and 8 the
  // upper half of K in state bank 1. The read returns through the feed
  // register, byte swapped there and back.
  logic [3:0] sh_word;
  logic       sh_from_state;
  logic [4:0] sh_source;

  assign sh_word       = sh_index + 4'd9;
  assign sh_from_state = (sh_index >= 4'd7);
  assign sh_source     = sh_from_state ? SOURCE_KEY + 5'(sh_index == 4'd8) : SOURCE_TRANSCRIPT + 5'(sh_word[1:0]);

  // --------------------------------------------------------------------------
  // Bank input registers
  // --------------------------------------------------------------------------

  // Every macro input comes from a register beside the macros, loaded in
  // the cycle in which the access is issued.
  logic [3:0] transcript_ce;
  logic       transcript_we;
  logic [7:0] transcript_addr;
  logic [1:0] state_ce;
  logic       state_we;
  logic [5:0] state_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      transcript_ce <= '0;
      state_ce      <= '0;
    end else begin
      transcript_ce <= op_read | op_write;
      state_ce      <= op_state_read | op_state_write;
      if (kw_serve) begin
        transcript_ce <= 4'b1100;
        state_ce      <= 2'b10;
      end
      if (tw_serve) begin
        transcript_ce <= 4'b0001 << tw_word[1:0];
      end
      if (sh_take) begin
        if (sh_from_state) begin
          state_ce <= 2'b10;
        end else begin
          transcript_ce <= 4'b0001 << sh_word[1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    transcript_we   <= (op_write != 4'b0000);
    transcript_addr <= {job_session, op_row};
    state_we        <= (op_state_write != 2'b00);
    state_addr      <= job_session;
    if (kw_serve) begin
      transcript_we   <= 1'b1;
      transcript_addr <= {kw_session, 2'd3};
      state_we        <= 1'b1;
      state_addr      <= kw_session;
    end
    if (tw_serve) begin
      transcript_we   <= 1'b1;
      transcript_addr <= {tw_session, tw_word[3:2]};
    end
    if (sh_take) begin
      transcript_we   <= 1'b0;
      transcript_addr <= {sh_session, sh_word[3:2]};
      state_we        <= 1'b0;
      state_addr      <= sh_session;
    end
  end

  // Word i of the write register drives transcript bank i and, byte
  // swapped, word i of state bank 0. Words 0 and 1 of the register also
  // drive words 2 and 3 of state bank 1, whose words 0 and 1 have a register
  // of their own.
  logic [447:0] engine_state;
  logic [63:0]  transcript_rdata [4];
  logic [255:0] state_rdata [2];
  logic [63:0]  write_data [4];
  logic [255:0] write_data_swapped;
  logic [127:0] state_low_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_data_swapped[64*i +: 64] = byte_swap(write_data[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  sram_256x64 u_transcript_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (transcript_ce[0]),
    .we        (transcript_we),
    .addr      (transcript_addr),
    .wdata     (write_data[0]),
    .rdata     (transcript_rdata[0])
  );

  sram_256x64 u_transcript_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (transcript_ce[1]),
    .we        (transcript_we),
    .addr      (transcript_addr),
    .wdata     (write_data[1]),
    .rdata     (transcript_rdata[1])
  );

  sram_256x64 u_transcript_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (transcript_ce[2]),
    .we        (transcript_we),
    .addr      (transcript_addr),
    .wdata     (write_data[2]),
    .rdata     (transcript_rdata[2])
  );

  sram_256x64 u_transcript_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (transcript_ce[3]),
    .we        (transcript_we),
    .addr      (transcript_addr),
    .wdata     (write_data[3]),
    .rdata     (transcript_rdata[3])
  );

  sram_64x256 u_state_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (state_ce[0]),
    .we        (state_we),
    .addr      (state_addr),
    .wdata     (write_data_swapped),
    .rdata     (state_rdata[0])
  );

  sram_64x256 u_state_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (state_ce[1]),
    .we        (state_we),
    .addr      (state_addr),
    .wdata     ({write_data_swapped[127:0], state_low_data}),
    .rdata     (state_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Read returns
  // --------------------------------------------------------------------------

  // Read data stands at the macro outputs in the second cycle after the
  // request, and is taken into the feed register at its end. Port reads use
  // cycles in which the engine reads nothing, so they never meet there.
  logic       sh_stage1_valid;
  logic       sh_stage2_valid;
  logic [4:0] feed_stage1;
  logic [4:0] feed_stage2;
  logic [4:0] constant_stage1;
  logic [4:0] constant_stage2;
  logic [3:0] engine_stage1;
  logic [3:0] engine_stage2;
  logic [3:0] engine_stage3;
  logic [63:0] feed_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      sh_stage1_valid <= 1'b0;
      sh_stage2_valid <= 1'b0;
      sh_data_valid   <= 1'b0;
      engine_stage1   <= '0;
      engine_stage2   <= '0;
      engine_stage3   <= '0;
    end else begin
      sh_stage1_valid <= sh_take;
      sh_stage2_valid <= sh_stage1_valid;
      sh_data_valid   <= sh_stage2_valid;
      engine_stage1   <= {op_fill, op_shift, op_add, op_start};
      engine_stage2   <= engine_stage1;
      engine_stage3   <= engine_stage2;
    end
  end

  always_ff @(posedge clk) begin
    feed_stage1     <= sh_take ? sh_source : op_feed;
    feed_stage2     <= feed_stage1;
    constant_stage1 <= op_constant;
    constant_stage2 <= constant_stage1;
  end

  assign sh_data = byte_swap(feed_word);

  // Feed word: one source, XORed with a pad or replaced by a constant
  logic [63:0] feed_source_word;

  always_comb begin
    feed_source_word = '0;
    for (int i = 0; i < 4; i++) begin
      if (feed_stage2 == SOURCE_TRANSCRIPT + 5'(i)) begin
        feed_source_word = byte_swap(transcript_rdata[i]);
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (feed_stage2 == SOURCE_STATE + 5'(i)) begin
        feed_source_word = state_rdata[i/4][64*(i%4) +: 64];
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (feed_stage2 == SOURCE_KEY + 5'(i)) begin
        feed_source_word = byte_swap(state_rdata[1][64*i +: 64]);
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (feed_stage2 == SOURCE_ENGINE + 5'(i)) begin
        feed_source_word = engine_state[64*i +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    feed_word <= feed_source_word ^ constant_word(constant_stage2);
  end

  // --------------------------------------------------------------------------
  // Round engine
  // --------------------------------------------------------------------------

  logic         engine_busy;
  logic [63:0]  engine_h;

  sha512_round u_round (
    .clk          (clk),
    .rst          (rst),
    .free_clk     (free_clk),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .fill         (engine_stage3[3]),
    .shift   (engine_stage3[2]),
    .add     (engine_stage3[1]),
    .word    (feed_word),
    .start   (engine_stage3[0]),
    .busy    (engine_busy),
    .done    (engine_done),
    .state   (engine_state),
    .state_h (engine_h)
  );

  // The last step shifts T(1) into words a to f, which moves the first word
  // of T(2) to g. They stay while the result waits, since no job can start.
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      kd_okm[64*i +: 64] = byte_swap(engine_state[64*i +: 64]);
    end
  end

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  // No access writes two users of a shared word with different data. A key
  // write leaves words 0 and 1 of the register at zero for the upper half of
  // state bank 1, and S is written a cycle after the salt. The capture leaves
  // words 2 and 3 of state bank 1 undefined. The registers load in every
  // cycle, and only a cycle that issues a write needs them.
  //
  // A store registers words a to d as they will stand after the operation in
  // the last engine stage, which is at most a rotate and moves h into a.
  logic         pending_rotate;
  logic [255:0] store_words;
  logic [255:0] store_order;

  always_ff @(posedge clk) begin
    pending_rotate <= engine_stage2[2] & engine_stage2[1];
  end

  assign store_words = pending_rotate ? {engine_state[191:0], engine_h} : engine_state[255:0];
  assign store_order = (argument == PLACE_STATE1) ? {store_words[255:128], store_words[255:128]} : store_words;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      case (op_write_source)
        WRITE_SALT:   write_data[i] <= kd_salt[64*i +: 64];
        WRITE_SECRET: write_data[i] <= kd_secret[64*i +: 64];
        WRITE_ENGINE: write_data[i] <= byte_swap(store_order[64*i +: 64]);
        default:      write_data[i] <= kw_waiting ? ((i >= 2) ? kw_data[64*(i%2) +: 64] : 64'd0) : tw_data;
      endcase
    end

    case (op_write_source)
      WRITE_SALT:   state_low_data <= {byte_swap(kd_salt[383:320]), byte_swap(kd_salt[319:256])};
      WRITE_ENGINE: state_low_data <= store_words[127:0];
      default:      state_low_data <= kw_data[255:128];
    endcase
  end

  // --------------------------------------------------------------------------
  // Clock gate request
  // --------------------------------------------------------------------------

  // The port valids are not included: the top adds them to the gate enable.
  logic bank_busy;

  assign bank_busy = (transcript_ce != 4'b0000) | (state_ce != 2'b00);

  assign active = th_busy
                | kd_busy
                | th_done
                | bank_busy
                | kw_ready
                | tw_ready
                | sh_stage1_valid
                | sh_stage2_valid
                | sh_data_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  engine_in_job: assert property (@(posedge clk) disable iff (rst) !(job_idle && (engine_busy || engine_stage1 != 4'd0 || engine_stage2 != 4'd0 || engine_stage3 != 4'd0)))
    else $error("hash_unit: engine activity with no job");

  // A store registers words a to d at issue as they will stand a cycle
  // later, and a fill reads them two cycles after issue. A shift acts three
  // cycles after issue.
  store_after_shift: assert property (@(posedge clk) disable iff (rst)
    !(((op_write != 4'b0000) || (op_state_write != 2'b00)) && op_write_source == WRITE_ENGINE
      && (engine_stage1[2] || engine_stage2[2])))
    else $error("hash_unit: store issued before a shift has acted");

  store_predicted: assert property (@(posedge clk) disable iff (rst)
    !(((op_write != 4'b0000) || (op_state_write != 2'b00)) && op_write_source == WRITE_ENGINE
      && (engine_busy || (engine_stage3[2] && !(engine_stage3[1] && feed_word == 64'd0)))))
    else $error("hash_unit: store issued while the rounds, a load or an add change words a to d");

  secret_slot: assert property (@(posedge clk) disable iff (rst) !(kd_ready && (op_read != 4'b0000 || kind == STEP_STORE || kind == STEP_CAPTURE)))
    else $error("hash_unit: the store of S met a transcript access of the job");

  digest_after_shift: assert property (@(posedge clk) disable iff (rst)
    !(op_feed >= SOURCE_ENGINE && engine_stage1[2]))
    else $error("hash_unit: engine word read before a shift has acted");

  ports_hold: assert property (@(posedge clk) disable iff (rst) !((tw_ready && !tw_valid) || (kw_ready && !kw_valid) || (kd_ready && !kd_valid)))
    else $error("hash_unit: a write port dropped valid before its take");

  feed_shared: assert property (@(posedge clk) disable iff (rst) !(sh_stage2_valid && (engine_stage2[3] || engine_stage2[2])))
    else $error("hash_unit: port read and engine word in the feed register at once");

  one_port_a_cycle: assert property (@(posedge clk) disable iff (rst) !((kw_serve && tw_serve) || ((kw_serve || tw_serve) && sh_take)))
    else $error("hash_unit: two port accesses in one cycle");

  word9_kept: assert property (@(posedge clk) disable iff (rst) !(transcript_we && transcript_ce[1] && transcript_addr[1:0] == 2'd2 && !tw_ready))
    else $error("hash_unit: a job wrote transcript word 9");

endmodule
