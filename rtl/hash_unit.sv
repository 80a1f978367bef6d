// ============================================================================
// hash_unit.sv : transcript store, transcript hash and HKDF
// ============================================================================

module hash_unit (
  input  logic         clk,
  input  logic         rst,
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

  // Transcript bank w[1:0], address {s, w[3:2]}: word w of session s.
  //   words 0 to 8   ClientHello beats
  //   word 9         ServerHello header
  //   words 10 to 13 server nonce
  //   words 14, 15   K[63:0], K[127:64]
  //
  // State row s, 64-bit word i in bits 64i+63:64i:
  //   before TH   bank 1 words 0, 1 = K[191:128], K[255:192]
  //   after TH    bank 0 words 0 to 3 = H0 to H3, bank 1 words 0 to 3 = H4 to H7
  // H0 to H5 are TH as SHA-384 words (big endian), so TH byte 0 is H0[63:56].

  function automatic logic [63:0] byte_swap(input logic [63:0] x);
    logic [63:0] y;
    for (int i = 0; i < 8; i++) begin
      y[8*i +: 8] = x[8*(7-i) +: 8];
    end
    return y;
  endfunction

  // 144 bytes of transcript
  localparam logic [63:0] TRANSCRIPT_BITS = 64'd1152;
  localparam logic [63:0] END_MARK        = 64'h8000000000000000;

  // --------------------------------------------------------------------------
  // Transcript hash sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    READ_FIRST,
    START_FIRST,
    HASH_FIRST,
    READ_SECOND,
    START_SECOND,
    HASH_SECOND,
    WRITE,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    FEED_TRANSCRIPT,
    FEED_KEY_UPPER,
    FEED_ZERO,
    FEED_LENGTH
  } feed_t;

  state_t     state;
  logic [1:0] feed_count;
  logic [5:0] job_session;
  logic       prefer_kd;

  logic       engine_load;
  logic       engine_start;
  logic       engine_use_iv;
  logic       engine_busy;
  logic       engine_done;
  logic [511:0] engine_chain;
  logic [511:0] engine_digest;

  logic       feed_stage1_valid;
  feed_t      feed_stage1_kind;
  logic       feed_stage2_valid;
  feed_t      feed_stage2_kind;
  logic       feed_drained;

  logic       hkdf_start_valid;
  logic       hkdf_start_ready;
  logic       hkdf_busy;
  logic       hkdf_th_read;
  logic [5:0] hkdf_th_session;
  logic       hkdf_feed;
  logic [255:0] hkdf_feed_words;
  logic       hkdf_engine_start;
  logic       hkdf_engine_use_iv;
  logic [511:0] hkdf_engine_chain;

  logic       th_take;
  logic       kd_grant;
  logic       kd_take;
  logic       job_idle;
  logic       transcript_start;

  assign job_idle     = (state == IDLE) & ~hkdf_busy;
  assign feed_drained = ~feed_stage1_valid & ~feed_stage2_valid & ~engine_load;

  // Alternate between the two job kinds when both are waiting
  assign th_ready = job_idle & ~(prefer_kd & kd_valid & hkdf_start_ready);
  assign kd_grant = job_idle & ~(~prefer_kd & th_valid);
  assign kd_ready = kd_grant & hkdf_start_ready;
  assign th_take  = th_valid & th_ready;
  assign kd_take  = kd_valid & kd_ready;

  assign hkdf_start_valid = kd_valid & kd_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      feed_count <= '0;
      prefer_kd  <= 1'b0;
      th_done    <= 1'b0;
    end else begin
      th_done <= 1'b0;
      if (th_take) begin
        prefer_kd <= 1'b1;
      end
      if (kd_take) begin
        prefer_kd <= 1'b0;
      end
      case (state)
        IDLE: begin
          feed_count <= '0;
          if (th_take) begin
            state <= READ_FIRST;
          end
        end
        READ_FIRST: begin
          feed_count <= feed_count + 2'd1;
          if (feed_count == 2'd3) begin
            state <= START_FIRST;
          end
        end
        START_FIRST: begin
          if (feed_drained) begin
            state <= HASH_FIRST;
          end
        end
        HASH_FIRST: begin
          if (engine_done) begin
            state <= READ_SECOND;
          end
        end
        READ_SECOND: begin
          feed_count <= feed_count + 2'd1;
          if (feed_count == 2'd3) begin
            state <= START_SECOND;
          end
        end
        START_SECOND: begin
          if (feed_drained) begin
            state <= HASH_SECOND;
          end
        end
        HASH_SECOND: begin
          if (engine_done) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          state <= FINISH;
        end
        FINISH: begin
          th_done <= 1'b1;
          state   <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (th_take) begin
      job_session <= th_session;
    end
  end

  assign th_done_session  = job_session;
  assign transcript_start = ((state == START_FIRST) | (state == START_SECOND)) & feed_drained;

  // --------------------------------------------------------------------------
  // Bank access selection
  // --------------------------------------------------------------------------

  // The sequencers own the banks in these cycles, and the ports wait.
  logic engine_slot;
  logic read_first;
  logic read_key_upper;
  logic write_th;
  logic tw_take;
  logic kw_take;
  logic sh_take;

  assign read_first     = (state == READ_FIRST);
  assign read_key_upper = (state == READ_SECOND) & (feed_count == 2'd0);
  assign write_th       = (state == WRITE);
  assign engine_slot    = read_first | read_key_upper | write_th | hkdf_th_read;

  assign kw_ready = ~engine_slot;
  assign tw_ready = ~engine_slot & ~kw_valid;
  assign sh_ready = ~engine_slot & ~kw_valid & ~tw_valid;
  assign kw_take  = kw_valid & kw_ready;
  assign tw_take  = tw_valid & tw_ready;
  assign sh_take  = sh_valid & sh_ready;

  // ServerHello beats 0 to 6 are transcript words 9 to 15, beats 7 and 8 the
  // upper half of K in state bank 1.
  logic [3:0] sh_word;
  logic       sh_from_state;
  logic [2:0] sh_select;

  assign sh_word       = sh_index + 4'd9;
  assign sh_from_state = (sh_index >= 4'd7);
  assign sh_select     = sh_from_state ? {2'b10, sh_index == 4'd8} : {1'b0, sh_word[1:0]};

  // Next bank inputs
  logic         transcript_ce_next [4];
  logic         transcript_we_next [4];
  logic [7:0]   transcript_addr_next [4];
  logic [63:0]  transcript_wdata_next [4];
  logic         state_ce_next [2];
  logic         state_we_next [2];
  logic [5:0]   state_addr_next [2];
  logic [255:0] state_wdata_next [2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      transcript_ce_next[i]    = 1'b0;
      transcript_we_next[i]    = 1'b0;
      transcript_addr_next[i]  = {tw_session, tw_word[3:2]};
      transcript_wdata_next[i] = tw_data;
    end
    for (int i = 0; i < 2; i++) begin
      state_ce_next[i]    = 1'b0;
      state_we_next[i]    = 1'b0;
      state_addr_next[i]  = job_session;
      state_wdata_next[i] = engine_digest[256*i +: 256];
    end

    // Transcript block, four words a cycle
    if (read_first) begin
      for (int i = 0; i < 4; i++) begin
        transcript_ce_next[i]   = 1'b1;
        transcript_addr_next[i] = {job_session, feed_count};
      end
    end

    if (read_key_upper) begin
      state_ce_next[1] = 1'b1;
    end

    if (write_th) begin
      for (int i = 0; i < 2; i++) begin
        state_ce_next[i] = 1'b1;
        state_we_next[i] = 1'b1;
      end
    end

    if (hkdf_th_read) begin
      for (int i = 0; i < 2; i++) begin
        state_ce_next[i]   = 1'b1;
        state_addr_next[i] = hkdf_th_session;
      end
    end

    // Ports, one a cycle
    if (kw_take) begin
      transcript_ce_next[2]    = 1'b1;
      transcript_we_next[2]    = 1'b1;
      transcript_addr_next[2]  = {kw_session, 2'd3};
      transcript_wdata_next[2] = kw_data[63:0];
      transcript_ce_next[3]    = 1'b1;
      transcript_we_next[3]    = 1'b1;
      transcript_addr_next[3]  = {kw_session, 2'd3};
      transcript_wdata_next[3] = kw_data[127:64];
      state_ce_next[1]         = 1'b1;
      state_we_next[1]         = 1'b1;
      state_addr_next[1]       = kw_session;
      state_wdata_next[1]      = {128'd0, kw_data[255:128]};
    end

    if (tw_take) begin
      transcript_ce_next[tw_word[1:0]] = 1'b1;
      transcript_we_next[tw_word[1:0]] = 1'b1;
    end

    if (sh_take) begin
      if (sh_from_state) begin
        state_ce_next[1]   = 1'b1;
        state_addr_next[1] = sh_session;
      end else begin
        transcript_ce_next[sh_word[1:0]]   = 1'b1;
        transcript_addr_next[sh_word[1:0]] = {sh_session, sh_word[3:2]};
      end
    end
  end

  // Bank input registers, with nothing between them and the macro pins
  logic         transcript_ce [4];
  logic         transcript_we [4];
  logic [7:0]   transcript_addr [4];
  logic [63:0]  transcript_wdata [4];
  logic [63:0]  transcript_rdata [4];
  logic         state_ce [2];
  logic         state_we [2];
  logic [5:0]   state_addr [2];
  logic [255:0] state_wdata [2];
  logic [255:0] state_rdata [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        transcript_ce[i] <= 1'b0;
        transcript_we[i] <= 1'b0;
      end
      for (int i = 0; i < 2; i++) begin
        state_ce[i] <= 1'b0;
        state_we[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        transcript_ce[i] <= transcript_ce_next[i];
        transcript_we[i] <= transcript_we_next[i];
      end
      for (int i = 0; i < 2; i++) begin
        state_ce[i] <= state_ce_next[i];
        state_we[i] <= state_we_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      transcript_addr[i]  <= transcript_addr_next[i];
      transcript_wdata[i] <= transcript_wdata_next[i];
    end
    for (int i = 0; i < 2; i++) begin
      state_addr[i]  <= state_addr_next[i];
      state_wdata[i] <= state_wdata_next[i];
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  sram_256x64 u_transcript_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (transcript_ce[0]),
    .we        (transcript_we[0]),
    .addr      (transcript_addr[0]),
    .wdata     (transcript_wdata[0]),
    .rdata     (transcript_rdata[0])
  );

  sram_256x64 u_transcript_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (transcript_ce[1]),
    .we        (transcript_we[1]),
    .addr      (transcript_addr[1]),
    .wdata     (transcript_wdata[1]),
    .rdata     (transcript_rdata[1])
  );

  sram_256x64 u_transcript_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (transcript_ce[2]),
    .we        (transcript_we[2]),
    .addr      (transcript_addr[2]),
    .wdata     (transcript_wdata[2]),
    .rdata     (transcript_rdata[2])
  );

  sram_256x64 u_transcript_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (transcript_ce[3]),
    .we        (transcript_we[3]),
    .addr      (transcript_addr[3]),
    .wdata     (transcript_wdata[3]),
    .rdata     (transcript_rdata[3])
  );

  sram_64x256 u_state_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (state_ce[0]),
    .we        (state_we[0]),
    .addr      (state_addr[0]),
    .wdata     (state_wdata[0]),
    .rdata     (state_rdata[0])
  );

  sram_64x256 u_state_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (state_ce[1]),
    .we        (state_we[1]),
    .addr      (state_addr[1]),
    .wdata     (state_wdata[1]),
    .rdata     (state_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Read returns
  // --------------------------------------------------------------------------

  // Read data is valid in the second cycle after the request is taken.
  logic       sh_stage1_valid;
  logic [2:0] sh_stage1_select;
  logic       sh_stage2_valid;
  logic [2:0] sh_stage2_select;
  logic       th_stage1_valid;
  logic       th_stage2_valid;

  logic         load_valid;
  logic [255:0] load_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      sh_stage1_valid   <= 1'b0;
      sh_stage2_valid   <= 1'b0;
      sh_data_valid     <= 1'b0;
      th_stage1_valid   <= 1'b0;
      th_stage2_valid   <= 1'b0;
      feed_stage1_valid <= 1'b0;
      feed_stage2_valid <= 1'b0;
      load_valid        <= 1'b0;
    end else begin
      sh_stage1_valid   <= sh_take;
      sh_stage2_valid   <= sh_stage1_valid;
      sh_data_valid     <= sh_stage2_valid;
      th_stage1_valid   <= hkdf_th_read;
      th_stage2_valid   <= th_stage1_valid;
      feed_stage1_valid <= (state == READ_FIRST) | (state == READ_SECOND);
      feed_stage2_valid <= feed_stage1_valid;
      load_valid        <= feed_stage2_valid | hkdf_feed;
    end
  end

  always_ff @(posedge clk) begin
    sh_stage1_select <= sh_select;
    sh_stage2_select <= sh_stage1_select;

    if (state == READ_FIRST) begin
      feed_stage1_kind <= FEED_TRANSCRIPT;
    end else if (feed_count == 2'd0) begin
      feed_stage1_kind <= FEED_KEY_UPPER;
    end else if (feed_count == 2'd3) begin
      feed_stage1_kind <= FEED_LENGTH;
    end else begin
      feed_stage1_kind <= FEED_ZERO;
    end
    feed_stage2_kind <= feed_stage1_kind;

    if (sh_stage2_valid) begin
      case (sh_stage2_select)
        3'd0:    sh_data <= transcript_rdata[0];
        3'd1:    sh_data <= transcript_rdata[1];
        3'd2:    sh_data <= transcript_rdata[2];
        3'd3:    sh_data <= transcript_rdata[3];
        3'd4:    sh_data <= state_rdata[1][63:0];
        default: sh_data <= state_rdata[1][127:64];
      endcase
    end

    // Quarter blocks for the engine, as big-endian SHA words
    if (hkdf_feed) begin
      load_words <= hkdf_feed_words;
    end else if (feed_stage2_valid) begin
      case (feed_stage2_kind)
        FEED_TRANSCRIPT: begin
          for (int i = 0; i < 4; i++) begin
            load_words[64*i +: 64] <= byte_swap(transcript_rdata[i]);
          end
        end
        FEED_KEY_UPPER: begin
          load_words <= {64'd0, END_MARK, byte_swap(state_rdata[1][127:64]), byte_swap(state_rdata[1][63:0])};
        end
        FEED_LENGTH: begin
          load_words <= {TRANSCRIPT_BITS, 192'd0};
        end
        default: begin
          load_words <= '0;
        end
      endcase
    end
  end

  assign engine_load = load_valid;

  // --------------------------------------------------------------------------
  // Round engine and HKDF
  // --------------------------------------------------------------------------

  assign engine_start  = transcript_start | hkdf_engine_start;
  assign engine_use_iv = hkdf_busy ? hkdf_engine_use_iv : (state == START_FIRST);
  assign engine_chain  = hkdf_busy ? hkdf_engine_chain : engine_digest;

  sha512_round u_round (
    .clk        (clk),
    .rst        (rst),
    .load       (engine_load),
    .load_words (load_words),
    .start      (engine_start),
    .use_iv     (engine_use_iv),
    .chain      (engine_chain),
    .busy       (engine_busy),
    .done       (engine_done),
    .digest     (engine_digest)
  );

  hkdf_ctrl u_hkdf (
    .clk           (clk),
    .rst           (rst),
    .start_valid   (hkdf_start_valid),
    .start_ready   (hkdf_start_ready),
    .start_session (kd_session),
    .start_secret  (kd_secret),
    .start_salt    (kd_salt),
    .done_valid    (kd_done_valid),
    .done_ready    (kd_done_ready),
    .done_session  (kd_done_session),
    .okm           (kd_okm),
    .busy          (hkdf_busy),
    .th_read       (hkdf_th_read),
    .th_session    (hkdf_th_session),
    .th_capture    (th_stage2_valid),
    .th_row0       (state_rdata[0]),
    .th_row1       (state_rdata[1][127:0]),
    .feed          (hkdf_feed),
    .feed_words    (hkdf_feed_words),
    .engine_start  (hkdf_engine_start),
    .engine_use_iv (hkdf_engine_use_iv),
    .engine_chain  (hkdf_engine_chain),
    .engine_done   (engine_done),
    .engine_digest (engine_digest)
  );

  // --------------------------------------------------------------------------
  // Clock gate request
  // --------------------------------------------------------------------------

  // The port valids are included, because a gated unit could not take them.
  logic bank_busy;

  assign bank_busy = transcript_ce[0] | transcript_ce[1] | transcript_ce[2] | transcript_ce[3] | state_ce[0] | state_ce[1];

  assign active = (state != IDLE)
                | hkdf_busy
                | kd_done_valid
                | engine_busy
                | bank_busy
                | sh_stage1_valid
                | sh_stage2_valid
                | sh_data_valid
                | th_stage1_valid
                | th_stage2_valid
                | feed_stage1_valid
                | feed_stage2_valid
                | load_valid
                | th_done
                | tw_valid
                | kw_valid
                | sh_valid
                | th_valid
                | kd_valid;

endmodule
