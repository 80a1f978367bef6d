// ============================================================================
// handshake_ctrl.sv : session slots and word routing between units
// ============================================================================

module handshake_ctrl #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // ClientHello beats
  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [63:0]           beat_data,
  input  logic [3:0]            beat_index,
  input  logic                  beat_start,
  input  logic                  beat_end,
  input  logic                  beat_malformed,
  input  logic [63:0]           beat_fingerprint,
  output logic [6:0]            sessions_in_use,
  output logic [1:0]            slots_released,

  // Transcript and hashes
  output logic                  tw_valid,
  input  logic                  tw_ready,
  output logic [5:0]            tw_session,
  output logic [3:0]            tw_word,
  output logic [63:0]           tw_data,
  output logic                  kw_valid,
  input  logic                  kw_ready,
  output logic [5:0]            kw_session,
  output logic [255:0]          kw_data,
  output logic                  th_valid,
  input  logic                  th_ready,
  output logic [5:0]            th_session,
  input  logic                  th_done,
  input  logic [5:0]            th_done_session,
  output logic                  kd_valid,
  input  logic                  kd_ready,
  output logic [5:0]            kd_session,
  output logic [255:0]          kd_secret,
  input  logic                  kd_done_valid,
  output logic                  kd_done_ready,
  input  logic [5:0]            kd_done_session,
  input  logic [447:0]          kd_okm,

  // Replay check
  output logic                  check_valid,
  input  logic                  check_ready,
  output logic [5:0]            check_session,
  output logic [63:0]           check_fingerprint,
  input  logic                  nonce_result_valid,
  output logic                  nonce_result_ready,
  input  logic [5:0]            nonce_result_session,
  input  logic                  nonce_result_replay,

  // Entropy words
  input  logic                  word_valid,
  output logic                  word_ready,
  input  logic [63:0]           word_data,

  // Scalar multiply jobs and results
  output logic                  job_valid,
  input  logic                  job_ready,
  output logic [5:0]            job_session,
  input  logic [LANES-1:0]      lane_result_valid,
  output logic [LANES-1:0]      lane_result_ready,
  input  logic [6*LANES-1:0]    lane_result_session,
  input  logic [LANES-1:0]      lane_result_kind,
  input  logic [256*LANES-1:0]  lane_result_data,

  // Output packets
  output logic                  packet_valid,
  input  logic                  packet_ready,
  output logic [5:0]            packet_session,
  output logic                  packet_reject,
  output logic [1:0]            packet_reason,
  input  logic                  sent_valid,
  input  logic [5:0]            sent_session,
  input  logic                  sent_reject,
  output logic                  header_valid,
  input  logic                  header_ready,
  output logic [5:0]            header_session,
  input  logic                  header_data_valid,
  input  logic [63:0]           header_data,

  // Staging banks
  output logic                  stage_valid,
  input  logic                  stage_ready,
  output logic                  stage_write,
  output logic [6:0]            stage_row,
  output logic [3:0]            stage_mask,
  output logic [255:0]          stage_data,
  output logic [2:0]            stage_tag,
  input  logic                  stage_read_valid,
  input  logic [2:0]            stage_read_tag,
  input  logic [255:0]          stage_read_data,

  // Install port
  output logic                  install_request_valid,
  input  logic                  install_request_ready,
  output logic [5:0]            install_request_session,
  input  logic                  install_moved,
  input  logic [5:0]            install_moved_session,

  // Register file
  output logic                  event_replay,
  output logic                  event_malformed,
  output logic                  event_zero_secret,
  output logic                  event_install
);

  localparam logic [1:0] REASON_REPLAY    = 2'd1;
  localparam logic [1:0] REASON_MALFORMED = 2'd2;
  localparam logic [1:0] REASON_ZERO      = 2'd3;

  // Staging clients in order of precedence. A read returns with its client
  // number as the tag.
  localparam int CLIENT_RX      = 0;
  localparam int CLIENT_CHECK   = 1;
  localparam int CLIENT_ENTROPY = 2;
  localparam int CLIENT_RESULT  = 3;
  localparam int CLIENT_SECRET  = 4;
  localparam int CLIENT_RECORD  = 5;
  localparam int CLIENTS        = 6;

  // ==========================================================================
  // Session slots
  // ==========================================================================

  logic [63:0] slot_in_use;
  logic        allocate;
  logic [5:0]  allocate_slot;
  logic        slot_found;
  logic        release_reject;
  logic        release_install;

  // Per-slot progress
  logic [63:0] hello_wait;
  logic [63:0] reject_wait;
  logic [1:0]  reject_reason [64];
  logic [63:0] hash_wait;
  logic [63:0] hash_done;
  logic [63:0] secret_present;
  logic [63:0] derive_taken;
  logic [63:0] install_wait;

  priority_encoder #(
    .WIDTH (64)
  ) u_free_slot (
    .request (~slot_in_use),
    .found   (slot_found),
    .index   (allocate_slot)
  );

  assign release_reject  = sent_valid & sent_reject;
  assign release_install = install_moved;
  assign slots_released  = 2'(release_reject) + 2'(release_install);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_in_use     <= '0;
      sessions_in_use <= '0;
    end else begin
      if (allocate) begin
        slot_in_use[allocate_slot] <= 1'b1;
      end
      if (release_reject) begin
        slot_in_use[sent_session] <= 1'b0;
      end
      if (release_install) begin
        slot_in_use[install_moved_session] <= 1'b0;
      end
      sessions_in_use <= sessions_in_use + 7'(allocate) - 7'(release_reject) - 7'(release_install);
    end
  end

  // ==========================================================================
  // ClientHello beats
  // ==========================================================================

  logic        rx_valid;
  logic [63:0] rx_data;
  logic [3:0]  rx_index;
  logic        rx_malformed;
  logic [63:0] rx_fingerprint;
  logic [5:0]  rx_slot;
  logic        rx_need_word;
  logic        rx_need_header;
  logic        rx_need_u;
  logic        rx_need_fingerprint;
  logic        rx_need_finish;
  logic        rx_take;
  logic        rx_word_request;
  logic        rx_word_accept;
  logic        rx_stage_request;
  logic        rx_stage_accept;
  logic        rx_finish;
  logic        rx_check_push;
  logic        check_queue_ready;

  assign beat_ready = ~rx_valid;
  assign rx_take    = beat_valid & beat_ready;
  assign allocate   = rx_take & beat_start;

  // Beats 0 to 8 go to the transcript, beat 0 also as the ServerHello header
  assign rx_word_request  = rx_valid & (rx_need_word | rx_need_header);
  assign rx_stage_request = rx_valid & (rx_need_u | rx_need_fingerprint);

  // The end is handled once every write of the packet has been accepted
  assign rx_finish     = rx_valid & rx_need_finish & ~rx_need_word & ~rx_need_header
                       & ~rx_need_u & ~rx_need_fingerprint
                       & (rx_malformed | check_queue_ready);
  assign rx_check_push = rx_finish & ~rx_malformed;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid            <= 1'b0;
      rx_need_word        <= 1'b0;
      rx_need_header      <= 1'b0;
      rx_need_u           <= 1'b0;
      rx_need_fingerprint <= 1'b0;
      rx_need_finish      <= 1'b0;
    end else if (rx_take) begin
      rx_valid            <= 1'b1;
      rx_need_word        <= (beat_index <= 4'd8);
      rx_need_header      <= beat_start;
      rx_need_u           <= (beat_index >= 4'd5) & (beat_index <= 4'd8);
      rx_need_fingerprint <= beat_end & ~beat_malformed;
      rx_need_finish      <= beat_end;
    end else begin
      if (rx_word_accept) begin
        if (rx_need_word) begin
          rx_need_word <= 1'b0;
        end else begin
          rx_need_header <= 1'b0;
        end
      end
      if (rx_stage_accept) begin
        if (rx_need_u) begin
          rx_need_u <= 1'b0;
        end else begin
          rx_need_fingerprint <= 1'b0;
        end
      end
      if (rx_finish) begin
        rx_need_finish <= 1'b0;
      end
      if (rx_valid
          && !(rx_need_word && !rx_word_accept)
          && !(rx_need_header && !(rx_word_accept && !rx_need_word))
          && !(rx_need_u && !rx_stage_accept)
          && !(rx_need_fingerprint && !(rx_stage_accept && !rx_need_u))
          && !(rx_need_finish && !rx_finish)) begin
        rx_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_take) begin
      rx_data        <= beat_data;
      rx_index       <= beat_index;
      rx_malformed   <= beat_malformed;
      rx_fingerprint <= beat_fingerprint;
      if (beat_start) begin
        rx_slot <= allocate_slot;
      end
    end
  end

  // ==========================================================================
  // Replay check
  // ==========================================================================

  logic       check_pending;
  logic [5:0] check_head;
  logic       check_pop;

  flop_queue #(
    .WIDTH (6),
    .DEPTH (64)
  ) u_check_queue (
    .clk        (clk),
    .rst        (rst),
    .push_valid (rx_check_push),
    .push_ready (check_queue_ready),
    .push_data  (rx_slot),
    .pop_valid  (check_pending),
    .pop_ready  (check_pop),
    .pop_data   (check_head),
    .count      ()
  );

  // The fingerprint waits in staging row 0, word 0, until k is written there
  typedef enum logic [1:0] {
    CHECK_IDLE  = 2'd0,
    CHECK_READ  = 2'd1,
    CHECK_WAIT  = 2'd2,
    CHECK_OFFER = 2'd3
  } check_state_t;

  check_state_t check_state;
  logic         check_stage_request;
  logic         check_stage_accept;
  logic         check_read_return;

  assign check_pop           = (check_state == CHECK_IDLE) & check_pending;
  assign check_stage_request = (check_state == CHECK_READ);
  assign check_read_return   = stage_read_valid & (stage_read_tag == 3'(CLIENT_CHECK));
  assign check_valid         = (check_state == CHECK_OFFER);

  always_ff @(posedge clk) begin
    if (rst) begin
      check_state <= CHECK_IDLE;
    end else begin
      case (check_state)
        CHECK_IDLE: begin
          if (check_pop) begin
            check_state <= CHECK_READ;
          end
        end
        CHECK_READ: begin
          if (check_stage_accept) begin
            check_state <= CHECK_WAIT;
          end
        end
        CHECK_WAIT: begin
          if (check_read_return) begin
            check_state <= CHECK_OFFER;
          end
        end
        CHECK_OFFER: begin
          if (check_ready) begin
            check_state <= CHECK_IDLE;
          end
        end
        default: begin
          check_state <= CHECK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (check_pop) begin
      check_session <= check_head;
    end
    if (check_state == CHECK_WAIT && check_read_return) begin
      check_fingerprint <= stage_read_data[63:0];
    end
  end

  // Check results
  logic       entropy_queue_ready;
  logic       nonce_result_take;
  logic       draw_push;

  assign nonce_result_ready = entropy_queue_ready;
  assign nonce_result_take  = nonce_result_valid & nonce_result_ready;
  assign draw_push          = nonce_result_take & ~nonce_result_replay;

  // ==========================================================================
  // Entropy draw
  // ==========================================================================

  logic       draw_pending;
  logic [5:0] draw_slot;
  logic       draw_pop;

  flop_queue #(
    .WIDTH (6),
    .DEPTH (64)
  ) u_draw_queue (
    .clk        (clk),
    .rst        (rst),
    .push_valid (draw_push),
    .push_ready (entropy_queue_ready),
    .push_data  (nonce_result_session),
    .pop_valid  (draw_pending),
    .pop_ready  (draw_pop),
    .pop_data   (draw_slot),
    .count      ()
  );

  // Words 0 to 3 are k, words 4 to 7 the server nonce
  logic        draw_word_valid;
  logic [63:0] draw_word;
  logic [2:0]  draw_count;
  logic        draw_jobs;
  logic        draw_word_take;
  logic        draw_stage_request;
  logic        draw_stage_accept;
  logic        draw_nonce_request;
  logic        draw_nonce_accept;
  logic [63:0] clamped_word;

  assign word_ready         = draw_pending & ~draw_word_valid & ~draw_jobs;
  assign draw_word_take     = word_valid & word_ready;
  assign draw_stage_request = draw_word_valid & ~draw_count[2];
  assign draw_nonce_request = draw_word_valid & draw_count[2];
  assign job_valid          = draw_jobs;
  assign job_session        = draw_slot;
  assign draw_pop           = draw_jobs & job_ready;

  // Clamp: byte 0 &= 248, byte 31 &= 127, byte 31 |= 64
  always_comb begin
    clamped_word = draw_word;
    if (draw_count == 3'd0) begin
      clamped_word[2:0] = 3'b000;
    end
    if (draw_count == 3'd3) begin
      clamped_word[63] = 1'b0;
      clamped_word[62] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draw_word_valid <= 1'b0;
      draw_count      <= '0;
      draw_jobs       <= 1'b0;
    end else begin
      if (draw_word_take) begin
        draw_word_valid <= 1'b1;
      end else if (draw_stage_accept || draw_nonce_accept) begin
        draw_word_valid <= 1'b0;
        draw_count      <= draw_count + 1'b1;
        if (draw_count == 3'd7) begin
          draw_jobs <= 1'b1;
        end
      end
      if (draw_pop) begin
        draw_jobs <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (draw_word_take) begin
      draw_word <= word_data;
    end
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================

  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;

  logic                  result_valid;
  logic [5:0]            result_session;
  logic                  result_kind;
  logic [255:0]          result_data;
  logic                  lane_pick_valid;
  logic [LANE_WIDTH-1:0] lane_pick;
  logic [LANES-1:0]      lane_pick_select;
  logic                  lane_pick_take;
  logic                  result_moved;
  logic [5:0]            moved_session;
  logic                  moved_kind;
  logic [255:0]          moved_data;
  logic                  result_stage_request;
  logic                  result_stage_accept;
  logic                  result_done;

  round_robin_picker #(
    .WIDTH (LANES)
  ) u_lane_picker (
    .clk        (clk),
    .rst        (rst),
    .request    (lane_result_valid),
    .take       (lane_pick_take),
    .pick_valid (lane_pick_valid),
    .pick_index (lane_pick)
  );

  // One lane at a time is offered a registered ready. The pick is a cycle
  // old and its lane may have moved its result since, so it is checked.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pick_select[lane] = (lane_pick == LANE_WIDTH'(lane));
    end
  end

  assign lane_pick_take = ~result_valid & ~|lane_result_ready & lane_pick_valid
                        & |(lane_pick_select & lane_result_valid);
  assign result_moved   = |(lane_result_ready & lane_result_valid);

  always_comb begin
    moved_session = '0;
    moved_kind    = 1'b0;
    moved_data    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_result_ready[lane]) begin
        moved_session = moved_session | lane_result_session[6*lane +: 6];
        moved_kind    = moved_kind | lane_result_kind[lane];
        moved_data    = moved_data | lane_result_data[256*lane +: 256];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_result_ready <= '0;
      result_valid      <= 1'b0;
    end else begin
      if (lane_pick_take) begin
        lane_result_ready <= lane_pick_select;
      end
      if (result_moved) begin
        lane_result_ready <= '0;
        result_valid      <= 1'b1;
      end else if (result_done) begin
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_moved) begin
      result_session <= moved_session;
      result_kind    <= moved_kind;
      result_data    <= moved_data;
    end
  end

  // K goes to the transcript, S to staging row 1
  assign kw_valid             = result_valid & ~result_kind;
  assign kw_session           = result_session;
  assign kw_data              = result_data;
  assign result_stage_request = result_valid & result_kind;
  assign result_done          = (kw_valid & kw_ready) | result_stage_accept;

  // ==========================================================================
  // Output packets
  // ==========================================================================

  logic       packet_pick_valid;
  logic [5:0] packet_pick;
  logic       packet_load;
  logic       packet_take;

  assign packet_load = ~packet_valid | packet_ready;
  assign packet_take = packet_load & packet_pick_valid;

  round_robin_picker #(
    .WIDTH (64)
  ) u_packet_picker (
    .clk        (clk),
    .rst        (rst),
    .request    (hello_wait | reject_wait),
    .take       (packet_take),
    .pick_valid (packet_pick_valid),
    .pick_index (packet_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_valid <= 1'b0;
    end else if (packet_load) begin
      packet_valid <= packet_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_take) begin
      packet_session <= packet_pick;
      packet_reject  <= ~hello_wait[packet_pick];
      packet_reason  <= reject_reason[packet_pick];
    end
  end

  // ==========================================================================
  // Transcript hash
  // ==========================================================================

  logic       hash_pick_valid;
  logic [5:0] hash_pick;
  logic       hash_load;
  logic       hash_take;

  assign hash_load = ~th_valid | th_ready;
  assign hash_take = hash_load & hash_pick_valid;

  round_robin_picker #(
    .WIDTH (64)
  ) u_hash_picker (
    .clk        (clk),
    .rst        (rst),
    .request    (hash_wait),
    .take       (hash_take),
    .pick_valid (hash_pick_valid),
    .pick_index (hash_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      th_valid <= 1'b0;
    end else if (hash_load) begin
      th_valid <= hash_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_take) begin
      th_session <= hash_pick;
    end
  end

  // ==========================================================================
  // Key derivation start
  // ==========================================================================

  // HKDF may start once both S and TH are present, in either order
  typedef enum logic [2:0] {
    DERIVE_IDLE  = 3'd0,
    DERIVE_READ  = 3'd1,
    DERIVE_WAIT  = 3'd2,
    DERIVE_CHECK = 3'd3,
    DERIVE_OFFER = 3'd4
  } derive_state_t;

  derive_state_t derive_state;
  logic          derive_pick_valid;
  logic [5:0]    derive_pick;
  logic          derive_take;
  logic          derive_stage_request;
  logic          derive_stage_accept;
  logic          derive_read_return;
  logic          secret_zero;
  logic          derive_zero;

  assign derive_take          = (derive_state == DERIVE_IDLE) & derive_pick_valid;
  assign derive_stage_request = (derive_state == DERIVE_READ);
  assign derive_read_return   = stage_read_valid & (stage_read_tag == 3'(CLIENT_SECRET));
  assign secret_zero          = ~|kd_secret;
  assign derive_zero          = (derive_state == DERIVE_CHECK) & secret_zero;
  assign kd_valid             = (derive_state == DERIVE_OFFER);

  round_robin_picker #(
    .WIDTH (64)
  ) u_derive_picker (
    .clk        (clk),
    .rst        (rst),
    .request    (secret_present & hash_done & ~derive_taken),
    .take       (derive_take),
    .pick_valid (derive_pick_valid),
    .pick_index (derive_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      derive_state <= DERIVE_IDLE;
    end else begin
      case (derive_state)
        DERIVE_IDLE: begin
          if (derive_take) begin
            derive_state <= DERIVE_READ;
          end
        end
        DERIVE_READ: begin
          if (derive_stage_accept) begin
            derive_state <= DERIVE_WAIT;
          end
        end
        DERIVE_WAIT: begin
          if (derive_read_return) begin
            derive_state <= DERIVE_CHECK;
          end
        end
        DERIVE_CHECK: begin
          derive_state <= secret_zero ? DERIVE_IDLE : DERIVE_OFFER;
        end
        DERIVE_OFFER: begin
          if (kd_ready) begin
            derive_state <= DERIVE_IDLE;
          end
        end
        default: begin
          derive_state <= DERIVE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (derive_take) begin
      kd_session <= derive_pick;
    end
    if (derive_state == DERIVE_WAIT && derive_read_return) begin
      kd_secret <= stage_read_data;
    end
  end

  // ==========================================================================
  // Install record
  // ==========================================================================

  // Tag and handle come back from the ServerHello header, transcript word 9
  typedef enum logic [2:0] {
    RECORD_IDLE   = 3'd0,
    RECORD_HEADER = 3'd1,
    RECORD_WAIT   = 3'd2,
    RECORD_LOW    = 3'd3,
    RECORD_HIGH   = 3'd4,
    RECORD_DONE   = 3'd5
  } record_state_t;

  record_state_t record_state;
  logic [5:0]    record_slot;
  logic [39:0]   record_identity;
  logic          record_stage_request;
  logic          record_stage_accept;

  assign header_valid         = (record_state == RECORD_HEADER);
  assign header_session       = record_slot;
  assign record_stage_request = (record_state == RECORD_LOW) | (record_state == RECORD_HIGH);
  assign kd_done_ready        = (record_state == RECORD_DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_state <= RECORD_IDLE;
    end else begin
      case (record_state)
        RECORD_IDLE: begin
          if (kd_done_valid) begin
            record_state <= RECORD_HEADER;
          end
        end
        RECORD_HEADER: begin
          if (header_ready) begin
            record_state <= RECORD_WAIT;
          end
        end
        RECORD_WAIT: begin
          if (header_data_valid) begin
            record_state <= RECORD_LOW;
          end
        end
        RECORD_LOW: begin
          if (record_stage_accept) begin
            record_state <= RECORD_HIGH;
          end
        end
        RECORD_HIGH: begin
          if (record_stage_accept) begin
            record_state <= RECORD_DONE;
          end
        end
        RECORD_DONE: begin
          record_state <= RECORD_IDLE;
        end
        default: begin
          record_state <= RECORD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (record_state == RECORD_IDLE && kd_done_valid) begin
      record_slot <= kd_done_session;
    end
    if (record_state == RECORD_WAIT && header_data_valid) begin
      record_identity <= header_data[55:16];
    end
  end

  // Install port
  logic       install_pick_valid;
  logic [5:0] install_pick;
  logic       install_load;
  logic       install_take;

  assign install_load = ~install_request_valid | install_request_ready;
  assign install_take = install_load & install_pick_valid;

  round_robin_picker #(
    .WIDTH (64)
  ) u_install_picker (
    .clk        (clk),
    .rst        (rst),
    .request    (install_wait),
    .take       (install_take),
    .pick_valid (install_pick_valid),
    .pick_index (install_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      install_request_valid <= 1'b0;
    end else if (install_load) begin
      install_request_valid <= install_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (install_take) begin
      install_request_session <= install_pick;
    end
  end

  // ==========================================================================
  // Per-slot progress
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      hello_wait     <= '0;
      reject_wait    <= '0;
      hash_wait      <= '0;
      hash_done      <= '0;
      secret_present <= '0;
      derive_taken   <= '0;
      install_wait   <= '0;
    end else begin
      // Sets
      if (rx_finish && rx_malformed) begin
        reject_wait[rx_slot] <= 1'b1;
      end
      if (nonce_result_take && nonce_result_replay) begin
        reject_wait[nonce_result_session] <= 1'b1;
      end
      if (derive_zero) begin
        reject_wait[kd_session] <= 1'b1;
      end
      if (kw_valid && kw_ready) begin
        hello_wait[result_session] <= 1'b1;
      end
      if (result_stage_accept) begin
        secret_present[result_session] <= 1'b1;
      end
      if (sent_valid && !sent_reject) begin
        hash_wait[sent_session] <= 1'b1;
      end
      if (th_done) begin
        hash_done[th_done_session] <= 1'b1;
      end
      if (derive_take) begin
        derive_taken[derive_pick] <= 1'b1;
      end
      if (record_state == RECORD_DONE) begin
        install_wait[record_slot] <= 1'b1;
      end

      // Hand-overs
      // A slot never waits for a ServerHello and a Reject at once
      if (packet_take) begin
        hello_wait[packet_pick]  <= 1'b0;
        reject_wait[packet_pick] <= 1'b0;
      end
      if (hash_take) begin
        hash_wait[hash_pick] <= 1'b0;
      end
      if (install_take) begin
        install_wait[install_pick] <= 1'b0;
      end

      // Release
      if (release_reject) begin
        hash_done[sent_session]      <= 1'b0;
        secret_present[sent_session] <= 1'b0;
        derive_taken[sent_session]   <= 1'b0;
      end
      if (release_install) begin
        hash_done[install_moved_session]      <= 1'b0;
        secret_present[install_moved_session] <= 1'b0;
        derive_taken[install_moved_session]   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_finish && rx_malformed) begin
      reject_reason[rx_slot] <= REASON_MALFORMED;
    end
    if (nonce_result_take && nonce_result_replay) begin
      reject_reason[nonce_result_session] <= REASON_REPLAY;
    end
    if (derive_zero) begin
      reject_reason[kd_session] <= REASON_ZERO;
    end
  end

  // ==========================================================================
  // Transcript writes
  // ==========================================================================

  // ServerHello header: type 0x02, reason 0, tag and handle copied, version 0x01
  logic [63:0] hello_header;
  logic        word_load;
  logic        word_from_rx;
  logic        word_from_draw;

  assign hello_header   = {8'h01, rx_data[55:16], 8'h00, 8'h02};
  assign word_load      = ~tw_valid | tw_ready;
  assign word_from_rx   = word_load & rx_word_request;
  assign word_from_draw = word_load & ~rx_word_request & draw_nonce_request;
  assign rx_word_accept    = word_from_rx;
  assign draw_nonce_accept = word_from_draw;

  always_ff @(posedge clk) begin
    if (rst) begin
      tw_valid <= 1'b0;
    end else if (word_load) begin
      tw_valid <= rx_word_request | draw_nonce_request;
    end
  end

  always_ff @(posedge clk) begin
    if (word_from_rx) begin
      tw_session <= rx_slot;
      tw_word    <= rx_need_word ? rx_index : 4'd9;
      tw_data    <= rx_need_word ? rx_data : hello_header;
    end else if (word_from_draw) begin
      tw_session <= draw_slot;
      tw_word    <= 4'd6 + {1'b0, draw_count};
      tw_data    <= draw_word;
    end
  end

  // ==========================================================================
  // Staging requests
  // ==========================================================================

  logic [CLIENTS-1:0] stage_request;
  logic [CLIENTS-1:0] stage_grant;
  logic               stage_load;

  assign stage_request[CLIENT_RX]      = rx_stage_request;
  assign stage_request[CLIENT_CHECK]   = check_stage_request;
  assign stage_request[CLIENT_ENTROPY] = draw_stage_request;
  assign stage_request[CLIENT_RESULT]  = result_stage_request;
  assign stage_request[CLIENT_SECRET]  = derive_stage_request;
  assign stage_request[CLIENT_RECORD]  = record_stage_request;

  assign stage_load  = ~stage_valid | stage_ready;
  assign stage_grant = stage_load ? (stage_request & (~stage_request + 1'b1)) : '0;

  assign rx_stage_accept     = stage_grant[CLIENT_RX];
  assign check_stage_accept  = stage_grant[CLIENT_CHECK];
  assign draw_stage_accept   = stage_grant[CLIENT_ENTROPY];
  assign result_stage_accept = stage_grant[CLIENT_RESULT];
  assign derive_stage_accept = stage_grant[CLIENT_SECRET];
  assign record_stage_accept = stage_grant[CLIENT_RECORD];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= |stage_request;
    end
  end

  // Install record: OKM in bits 447:0, handle in 471:448, tag in 487:472
  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_write <= 1'b1;
      stage_mask  <= 4'hF;
      stage_tag   <= '0;
      if (stage_request[CLIENT_RX]) begin
        stage_tag <= 3'(CLIENT_RX);
        if (rx_need_u) begin
          stage_row  <= {rx_slot, 1'b1};
          stage_mask <= 4'b0001 << (rx_index - 4'd5);
          stage_data <= {4{rx_data}};
        end else begin
          stage_row  <= {rx_slot, 1'b0};
          stage_mask <= 4'b0001;
          stage_data <= {4{rx_fingerprint}};
        end
      end else if (stage_request[CLIENT_CHECK]) begin
        stage_write <= 1'b0;
        stage_tag   <= 3'(CLIENT_CHECK);
        stage_row   <= {check_session, 1'b0};
      end else if (stage_request[CLIENT_ENTROPY]) begin
        stage_tag  <= 3'(CLIENT_ENTROPY);
        stage_row  <= {draw_slot, 1'b0};
        stage_mask <= 4'b0001 << draw_count[1:0];
        stage_data <= {4{clamped_word}};
      end else if (stage_request[CLIENT_RESULT]) begin
        stage_tag  <= 3'(CLIENT_RESULT);
        stage_row  <= {result_session, 1'b1};
        stage_data <= result_data;
      end else if (stage_request[CLIENT_SECRET]) begin
        stage_write <= 1'b0;
        stage_tag   <= 3'(CLIENT_SECRET);
        stage_row   <= {kd_session, 1'b1};
      end else if (stage_request[CLIENT_RECORD]) begin
        stage_tag <= 3'(CLIENT_RECORD);
        if (record_state == RECORD_LOW) begin
          stage_row  <= {record_slot, 1'b0};
          stage_data <= kd_okm[255:0];
        end else begin
          stage_row  <= {record_slot, 1'b1};
          stage_data <= {24'd0, record_identity[15:0], record_identity[39:16], kd_okm[447:256]};
        end
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      event_replay      <= 1'b0;
      event_malformed   <= 1'b0;
      event_zero_secret <= 1'b0;
    end else begin
      event_replay      <= nonce_result_take & nonce_result_replay;
      event_malformed   <= rx_finish & rx_malformed;
      event_zero_secret <= derive_zero;
    end
  end

  assign event_install = install_moved;

  // ==========================================================================
  // Checks
  // ==========================================================================

  slot_available: assert property (@(posedge clk) disable iff (rst) !(allocate && !slot_found))
    else $error("handshake_ctrl: beat 0 taken with no free slot");

  hash_slot_in_use: assert property (@(posedge clk) disable iff (rst) !(th_done && !slot_in_use[th_done_session]))
    else $error("handshake_ctrl: transcript hash done for a free slot");

  derive_slot_in_use: assert property (@(posedge clk) disable iff (rst) !(kd_done_valid && record_state == RECORD_IDLE && !slot_in_use[kd_done_session]))
    else $error("handshake_ctrl: key derivation done for a free slot");

  one_answer: assert property (@(posedge clk) disable iff (rst) !(|(hello_wait & reject_wait)))
    else $error("handshake_ctrl: a slot waits for a ServerHello and a Reject");

endmodule
