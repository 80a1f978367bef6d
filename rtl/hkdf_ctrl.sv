// ============================================================================
// hkdf_ctrl.sv : HKDF-SHA-384 sequencer for the round engine
// ============================================================================

module hkdf_ctrl (
  input  logic         clk,
  input  logic         rst,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic [5:0]   start_session,
  input  logic [255:0] start_secret,
  input  logic [383:0] start_salt,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [5:0]   done_session,
  output logic [447:0] okm,
  output logic         busy,

  output logic         th_read,
  output logic [5:0]   th_session,
  input  logic         th_capture,
  input  logic [255:0] th_row0,
  input  logic [127:0] th_row1,

  output logic         feed,
  output logic [255:0] feed_words,
  output logic         engine_start,
  output logic         engine_use_iv,
  output logic [511:0] engine_chain,
  input  logic         engine_done,
  input  logic [511:0] engine_digest
);

  // --------------------------------------------------------------------------
  // Byte order functions
  // --------------------------------------------------------------------------

  function automatic logic [63:0] byte_swap(input logic [63:0] x);
    logic [63:0] y;
    for (int i = 0; i < 8; i++) begin
      y[8*i +: 8] = x[8*(7-i) +: 8];
    end
    return y;
  endfunction

  localparam logic [63:0] INNER_PAD   = 64'h3636363636363636;
  localparam logic [63:0] OUTER_PAD   = 64'h5c5c5c5c5c5c5c5c;
  localparam logic [63:0] END_MARK    = 64'h8000000000000000;
  localparam logic [63:0] FIRST_MARK  = 64'h0180000000000000;
  localparam logic [63:0] SECOND_MARK = 64'h0280000000000000;

  // Message bit lengths, counting the 128-byte key block
  localparam logic [63:0] SECRET_BITS  = 64'd1280;
  localparam logic [63:0] DIGEST_BITS  = 64'd1408;
  localparam logic [63:0] FIRST_BITS   = 64'd1416;
  localparam logic [63:0] SECOND_BITS  = 64'd1800;

  // --------------------------------------------------------------------------
  // Step table
  // --------------------------------------------------------------------------

  // Step  Block                        Chain   Result kept
  //   0   salt ^ opad                  IV      outer
  //   1   salt ^ ipad                  IV
  //   2   S, padding                   engine
  //   3   inner digest, padding        outer   key (PRK)
  //   4   PRK ^ opad                   IV      outer
  //   5   PRK ^ ipad                   IV      inner
  //   6   TH, 0x01, padding            engine
  //   7   inner digest, padding        outer   OKM bytes 0 to 47
  //   8   T(1), TH, 0x02, padding      inner
  //   9   inner digest, padding        outer   OKM bytes 48 to 55
  typedef enum logic [2:0] {
    BLOCK_OUTER_KEY,
    BLOCK_INNER_KEY,
    BLOCK_SECRET,
    BLOCK_DIGEST,
    BLOCK_FIRST_INFO,
    BLOCK_SECOND_INFO
  } block_t;

  typedef enum logic [1:0] {
    CHAIN_IV,
    CHAIN_ENGINE,
    CHAIN_OUTER,
    CHAIN_INNER
  } chain_t;

  logic [3:0] step;
  block_t     block_kind;
  chain_t     chain_kind;

  always_comb begin
    case (step)
      4'd0:    block_kind = BLOCK_OUTER_KEY;
      4'd1:    block_kind = BLOCK_INNER_KEY;
      4'd2:    block_kind = BLOCK_SECRET;
      4'd4:    block_kind = BLOCK_OUTER_KEY;
      4'd5:    block_kind = BLOCK_INNER_KEY;
      4'd6:    block_kind = BLOCK_FIRST_INFO;
      4'd8:    block_kind = BLOCK_SECOND_INFO;
      default: block_kind = BLOCK_DIGEST;
    endcase
  end

  always_comb begin
    case (step)
      4'd0:    chain_kind = CHAIN_IV;
      4'd1:    chain_kind = CHAIN_IV;
      4'd2:    chain_kind = CHAIN_ENGINE;
      4'd4:    chain_kind = CHAIN_IV;
      4'd5:    chain_kind = CHAIN_IV;
      4'd6:    chain_kind = CHAIN_ENGINE;
      4'd8:    chain_kind = CHAIN_INNER;
      default: chain_kind = CHAIN_OUTER;
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    READ_TH,
    LOAD,
    SETTLE,
    START,
    WAIT
  } state_t;

  state_t     state;
  logic [1:0] group;
  logic       take;

  assign start_ready = (state == IDLE) & ~done_valid;
  assign take        = start_valid & start_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      step       <= '0;
      group      <= '0;
      done_valid <= 1'b0;
    end else begin
      if (done_valid & done_ready) begin
        done_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (take) begin
            state <= READ_TH;
          end
        end
        READ_TH: begin
          step  <= '0;
          group <= '0;
          state <= LOAD;
        end
        LOAD: begin
          group <= group + 2'd1;
          if (group == 2'd3) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= START;
        end
        START: begin
          state <= WAIT;
        end
        WAIT: begin
          if (engine_done) begin
            if (step == 4'd9) begin
              done_valid <= 1'b1;
              state      <= IDLE;
            end else begin
              step  <= step + 4'd1;
              state <= LOAD;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy         = (state != IDLE);
  assign th_read      = (state == READ_TH);
  assign feed         = (state == LOAD);
  assign engine_start = (state == START);

  // --------------------------------------------------------------------------
  // Job registers
  // --------------------------------------------------------------------------

  // Key, S, TH and the kept states are held as big-endian SHA words.
  logic [5:0]  session;
  logic [63:0] key [6];
  logic [63:0] secret [4];
  logic [63:0] th [6];
  logic [63:0] outer_state [8];
  logic [63:0] inner_state [8];
  logic [63:0] okm_word [7];

  always_ff @(posedge clk) begin
    if (take) begin
      session <= start_session;
      for (int i = 0; i < 6; i++) begin
        key[i] <= byte_swap(start_salt[64*i +: 64]);
      end
      for (int i = 0; i < 4; i++) begin
        secret[i] <= byte_swap(start_secret[64*i +: 64]);
      end
    end

    if (th_capture) begin
      for (int i = 0; i < 4; i++) begin
        th[i] <= th_row0[64*i +: 64];
      end
      th[4] <= th_row1[63:0];
      th[5] <= th_row1[127:64];
    end

    // Results of finished steps
    if (state == WAIT && engine_done) begin
      case (step)
        4'd0, 4'd4: begin
          for (int i = 0; i < 8; i++) begin
            outer_state[i] <= engine_digest[64*i +: 64];
          end
        end
        4'd3: begin
          for (int i = 0; i < 6; i++) begin
            key[i] <= engine_digest[64*i +: 64];
          end
        end
        4'd5: begin
          for (int i = 0; i < 8; i++) begin
            inner_state[i] <= engine_digest[64*i +: 64];
          end
        end
        4'd7: begin
          for (int i = 0; i < 6; i++) begin
            okm_word[i] <= byte_swap(engine_digest[64*i +: 64]);
          end
        end
        4'd9: begin
          okm_word[6] <= byte_swap(engine_digest[63:0]);
        end
        default: begin
        end
      endcase
    end
  end

  assign th_session   = session;
  assign done_session = session;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      okm[64*i +: 64] = okm_word[i];
    end
  end

  // --------------------------------------------------------------------------
  // Message blocks
  // --------------------------------------------------------------------------

  logic [63:0] block [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      block[i] = '0;
    end
    case (block_kind)
      BLOCK_OUTER_KEY: begin
        for (int i = 0; i < 16; i++) begin
          block[i] = OUTER_PAD;
        end
        for (int i = 0; i < 6; i++) begin
          block[i] = key[i] ^ OUTER_PAD;
        end
      end
      BLOCK_INNER_KEY: begin
        for (int i = 0; i < 16; i++) begin
          block[i] = INNER_PAD;
        end
        for (int i = 0; i < 6; i++) begin
          block[i] = key[i] ^ INNER_PAD;
        end
      end
      BLOCK_SECRET: begin
        for (int i = 0; i < 4; i++) begin
          block[i] = secret[i];
        end
        block[4]  = END_MARK;
        block[15] = SECRET_BITS;
      end
      BLOCK_FIRST_INFO: begin
        for (int i = 0; i < 6; i++) begin
          block[i] = th[i];
        end
        block[6]  = FIRST_MARK;
        block[15] = FIRST_BITS;
      end
      BLOCK_SECOND_INFO: begin
        for (int i = 0; i < 6; i++) begin
          block[i]   = byte_swap(okm_word[i]);
          block[6+i] = th[i];
        end
        block[12] = SECOND_MARK;
        block[15] = SECOND_BITS;
      end
      default: begin
        for (int i = 0; i < 6; i++) begin
          block[i] = engine_digest[64*i +: 64];
        end
        block[6]  = END_MARK;
        block[15] = DIGEST_BITS;
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      feed_words[64*i +: 64] = block[4*group + i];
    end
  end

  // --------------------------------------------------------------------------
  // Chaining value
  // --------------------------------------------------------------------------

  assign engine_use_iv = (chain_kind == CHAIN_IV);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (chain_kind)
        CHAIN_OUTER: engine_chain[64*i +: 64] = outer_state[i];
        CHAIN_INNER: engine_chain[64*i +: 64] = inner_state[i];
        default:     engine_chain[64*i +: 64] = engine_digest[64*i +: 64];
      endcase
    end
  end

endmodule
