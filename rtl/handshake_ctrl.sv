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
  output logic                  record_valid,
  output logic [39:0]           record_identity,
  input  logic                  install_moved,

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
  localparam int CLIENT_LINK    = 2;
  localparam int CLIENT_DRAW    = 3;
  localparam int CLIENT_ENTROPY = 4;
  localparam int CLIENT_RESULT  = 5;
  localparam int CLIENT_SECRET  = 6;
  localparam int CLIENTS        = 7;

  logic [CLIENTS-1:0] stage_request;
  logic [CLIENTS-1:0] stage_grant;
  logic               check_return;
  logic               draw_return;
  logic               secret_return;

  // Read return register, placed mid-die between the staging banks in the
  // east and its readers in the west. Every reader samples it in the cycle
  // of return_valid.
  logic         return_valid;
  logic [2:0]   return_tag;
  logic [255:0] return_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= stage_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag  <= stage_read_tag;
    return_data <= stage_read_data;
  end

  assign check_return  = return_valid & (return_tag == 3'(CLIENT_CHECK));
  assign draw_return   = return_valid & (return_tag == 3'(CLIENT_DRAW));
  assign secret_return = return_valid & (return_tag == 3'(CLIENT_SECRET));

  // ==========================================================================
  // Session slots
  // ==========================================================================

  logic [63:0] slot_in_use;
  logic        allocate;
  logic [5:0]  allocate_slot;
  logic        slot_found;
  logic        release_reject;
  logic        release_install;

  // Per-slot progress. A slot that has one of S and TH sets half_joined,
  // and the other moves it on to derive_wait.
  logic [63:0] hello_wait;
  logic [63:0] reject_wait;
  logic [1:0]  reject_reason [64];
  logic [63:0] half_joined;
  logic [63:0] derive_wait;

  priority_encoder #(
    .WIDTH (64)
  ) u_free_slot (
    .request (~slot_in_use),
    .found   (slot_found),
    .index   (allocate_slot)
  );

  assign release_reject  = sent_valid & sent_reject;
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
        slot_in_use[kd_done_session] <= 1'b0;
      end
      sessions_in_use <= sessions_in_use + 7'(allocate) - 7'(release_reject) - 7'(release_install);
    end
  end

  // ==========================================================================
  // Rejects
  // ==========================================================================

  // Malformed, replayed and zero-secret sessions share one path into the
  // slot flags. Each source waits for its turn.
  logic       reject_rx;
  logic       reject_replay;
  logic       reject_zero;
  logic       reject_set;
  logic [5:0] reject_session;
  logic [1:0] reject_code;
  logic       grant_reject_rx;
  logic       grant_reject_replay;
  logic       grant_reject_zero;
  logic [5:0] rx_slot;
  logic [5:0] zero_session;

  assign grant_reject_rx     = reject_rx;
  assign grant_reject_replay = reject_replay & ~reject_rx;
  assign grant_reject_zero   = reject_zero & ~reject_rx & ~reject_replay;
  assign reject_set          = reject_rx | reject_replay | reject_zero;

  always_comb begin
    if (reject_rx) begin
      reject_session = rx_slot;
      reject_code    = REASON_MALFORMED;
    end else if (reject_replay) begin
      reject_session = nonce_result_session;
      reject_code    = REASON_REPLAY;
    end else begin
      reject_session = zero_session;
      reject_code    = REASON_ZERO;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_replay      <= 1'b0;
      event_malformed   <= 1'b0;
      event_zero_secret <= 1'b0;
    end else begin
      event_replay      <= grant_reject_replay;
      event_malformed   <= grant_reject_rx;
      event_zero_secret <= grant_reject_zero;
    end
  end

  assign event_install = install_moved;

  // ==========================================================================
  // ClientHello beats
  // ==========================================================================

  // A beat stays in stream_rx until each of its writes has been accepted.
  // The done flags clear when it moves on.
  logic rx_allocated;
  logic rx_word_done;
  logic rx_header_done;
  logic rx_u_done;
  logic rx_fingerprint_done;
  logic rx_finish_done;
  logic rx_go;
  logic need_word;
  logic need_u;
  logic need_fingerprint;
  logic word_request;
  logic header_request;
  logic u_request;
  logic fingerprint_request;
  logic link_request;
  logic rx_tw_request;
  logic rx_tw_accept;
  logic rx_stage_accept;
  logic check_append;
  logic rx_finish;
  logic pop;

  logic [5:0] check_head;
  logic [5:0] check_tail;
  logic [6:0] check_count;

  assign need_word        = (beat_index <= 4'd8);
  assign need_u           = (beat_index >= 4'd5) & (beat_index <= 4'd8);
  assign need_fingerprint = beat_end & ~beat_malformed;

  assign allocate = beat_valid & beat_start & ~rx_allocated;
  assign rx_go    = beat_valid & (~beat_start | rx_allocated);

  assign word_request        = rx_go & need_word & ~rx_word_done;
  assign header_request      = rx_go & beat_start & ~rx_header_done;
  assign u_request           = rx_go & need_u & ~rx_u_done;
  assign fingerprint_request = rx_go & need_fingerprint & ~rx_fingerprint_done;
  assign rx_tw_request       = word_request | header_request;

  // A passing ClientHello joins the check list after its fingerprint is
  // written. The list is linked through word 1 of each waiting slot's row 0.
  assign link_request  = rx_go & need_fingerprint & rx_fingerprint_done & ~rx_finish_done
                       & (check_count != '0);
  assign check_append  = rx_go & need_fingerprint & rx_fingerprint_done & ~rx_finish_done
                       & ((check_count == '0) | rx_stage_accept);
  assign reject_rx     = rx_go & beat_end & beat_malformed & ~rx_finish_done;
  assign rx_finish     = check_append | grant_reject_rx;

  assign stage_request[CLIENT_RX] = u_request | fingerprint_request | link_request;
  assign rx_stage_accept          = stage_grant[CLIENT_RX];

  assign beat_ready = beat_valid
                    & (~beat_start | (rx_allocated & rx_header_done))
                    & (~need_word | rx_word_done)
                    & (~need_u | rx_u_done)
                    & (~need_fingerprint | rx_fingerprint_done)
                    & (~beat_end | rx_finish_done);
  assign pop = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (rst || pop) begin
      rx_allocated        <= 1'b0;
      rx_word_done        <= 1'b0;
      rx_header_done      <= 1'b0;
      rx_u_done           <= 1'b0;
      rx_fingerprint_done <= 1'b0;
      rx_finish_done      <= 1'b0;
    end else begin
      if (allocate) begin
        rx_allocated <= 1'b1;
      end
      if (rx_tw_accept) begin
        if (word_request) begin
          rx_word_done <= 1'b1;
        end else begin
          rx_header_done <= 1'b1;
        end
      end
      if (rx_stage_accept) begin
        if (u_request) begin
          rx_u_done <= 1'b1;
        end else if (fingerprint_request) begin
          rx_fingerprint_done <= 1'b1;
        end
      end
      if (rx_finish) begin
        rx_finish_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      rx_slot <= allocate_slot;
    end
  end

  // ==========================================================================
  // Replay check
  // ==========================================================================

  // Checks keep the order in which ClientHellos ended. The head's row 0
  // returns its fingerprint in word 0 and the next slot in word 1.
  typedef enum logic [1:0] {
    CHECK_IDLE = 2'd0,
    CHECK_READ = 2'd1,
    CHECK_WAIT = 2'd2
  } check_state_t;

  check_state_t check_state;
  logic         check_follow;
  logic         check_pop;
  logic         check_offer;
  logic [63:0]  check_word;

  assign stage_request[CLIENT_CHECK] = (check_state == CHECK_READ);
  assign check_pop                   = stage_grant[CLIENT_CHECK];

  // The fingerprint is registered on its way from the staging banks to the
  // filter, so the check is offered the cycle after the return. The filter
  // is idle whenever check_ready is high and only this port can start it,
  // so the check is offered for exactly one cycle, and no new read starts
  // while it is out.
  assign check_valid       = check_offer;
  assign check_fingerprint = check_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_offer <= 1'b0;
    end else begin
      check_offer <= (check_state == CHECK_WAIT) & check_return;
    end
  end

  always_ff @(posedge clk) begin
    check_word <= return_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_state <= CHECK_IDLE;
      check_count <= '0;
    end else begin
      case (check_state)
        CHECK_IDLE: begin
          if (check_count != '0 && check_ready && !check_offer) begin
            check_state <= CHECK_READ;
          end
        end
        CHECK_READ: begin
          if (check_pop) begin
            check_state <= CHECK_WAIT;
          end
        end
        CHECK_WAIT: begin
          if (check_return) begin
            check_state <= CHECK_IDLE;
          end
        end
        default: begin
          check_state <= CHECK_IDLE;
        end
      endcase
      check_count <= check_count + 7'(check_append) - 7'(check_pop);
    end
  end

  // The head may be replaced by an append while its read is out, so the
  // session under check has its own register.
  always_ff @(posedge clk) begin
    if (check_pop) begin
      check_session <= check_head;
      check_follow  <= (check_count != 7'd1);
    end
    if (check_append) begin
      check_tail <= rx_slot;
    end
    if (check_append && check_count == '0) begin
      check_head <= rx_slot;
    end else if (check_state == CHECK_WAIT && check_return && check_follow) begin
      check_head <= return_data[69:64];
    end
  end

  // ==========================================================================
  // Entropy draw
  // ==========================================================================

  // Passing sessions draw in the order of their results, by a second list
  // linked through word 0 of row 0, which the check no longer needs.
  logic       draw_append;
  logic       link_accept;
  logic [5:0] draw_head;
  logic [5:0] draw_tail;
  logic [6:0] draw_count;
  logic       draw_follow;
  logic       draw_pop;

  assign reject_replay              = nonce_result_valid & nonce_result_replay;
  assign stage_request[CLIENT_LINK] = nonce_result_valid & ~nonce_result_replay & (draw_count != '0);
  assign link_accept                = stage_grant[CLIENT_LINK];
  assign draw_append                = nonce_result_valid & ~nonce_result_replay
                                    & ((draw_count == '0) | link_accept);
  assign nonce_result_ready         = draw_append | grant_reject_replay;

  typedef enum logic [2:0] {
    DRAW_IDLE  = 3'd0,
    DRAW_READ  = 3'd1,
    DRAW_WAIT  = 3'd2,
    DRAW_WORDS = 3'd3,
    DRAW_JOBS  = 3'd4
  } draw_state_t;

  draw_state_t draw_state;
  logic [5:0]  draw_slot;
  logic [2:0]  draw_word;
  logic        draw_stage_accept;
  logic        draw_nonce_request;
  logic        draw_nonce_accept;
  logic        draw_key_request;
  logic [63:0] clamped_word;

  assign stage_request[CLIENT_DRAW] = (draw_state == DRAW_READ);
  assign draw_pop                   = stage_grant[CLIENT_DRAW];

  // Words 0 to 3 are k, words 4 to 7 the server nonce
  assign draw_key_request              = (draw_state == DRAW_WORDS) & word_valid & ~draw_word[2];
  assign draw_nonce_request            = (draw_state == DRAW_WORDS) & word_valid & draw_word[2];
  assign stage_request[CLIENT_ENTROPY] = draw_key_request;
  assign draw_stage_accept             = stage_grant[CLIENT_ENTROPY];
  assign word_ready                    = draw_stage_accept | draw_nonce_accept;
  assign job_valid                     = (draw_state == DRAW_JOBS);
  assign job_session                   = draw_slot;

  // Clamp: byte 0 &= 248, byte 31 &= 127, byte 31 |= 64
  always_comb begin
    clamped_word = word_data;
    if (draw_word == 3'd0) begin
      clamped_word[2:0] = 3'b000;
    end
    if (draw_word == 3'd3) begin
      clamped_word[63] = 1'b0;
      clamped_word[62] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draw_state <= DRAW_IDLE;
      draw_count <= '0;
      draw_word  <= '0;
    end else begin
      case (draw_state)
        DRAW_IDLE: begin
          if (draw_count != '0) begin
            draw_state <= DRAW_READ;
          end
        end
        DRAW_READ: begin
          if (draw_pop) begin
            draw_state <= DRAW_WAIT;
          end
        end
        DRAW_WAIT: begin
          if (draw_return) begin
            draw_state <= DRAW_WORDS;
            draw_word  <= '0;
          end
        end
        DRAW_WORDS: begin
          if (word_ready) begin
            draw_word <= draw_word + 1'b1;
            if (draw_word == 3'd7) begin
              draw_state <= DRAW_JOBS;
            end
          end
        end
        DRAW_JOBS: begin
          if (job_ready) begin
            draw_state <= DRAW_IDLE;
          end
        end
        default: begin
          draw_state <= DRAW_IDLE;
        end
      endcase
      draw_count <= draw_count + 7'(draw_append) - 7'(draw_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (draw_pop) begin
      draw_slot   <= draw_head;
      draw_follow <= (draw_count != 7'd1);
    end
    if (draw_append) begin
      draw_tail <= nonce_result_session;
    end
    if (draw_append && draw_count == '0) begin
      draw_head <= nonce_result_session;
    end else if (draw_state == DRAW_WAIT && draw_return && draw_follow) begin
      draw_head <= return_data[5:0];
    end
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================

  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;

  // The lane holds its result until it sees ready, and it is acknowledged
  // once it has been written. The result is registered on its way from the
  // lanes to the hash unit and the staging banks, which stand on opposite
  // sides of the die, so RESULT_LOAD gives the register a cycle to fill.
  typedef enum logic [1:0] {
    RESULT_IDLE  = 2'd0,
    RESULT_LOAD  = 2'd1,
    RESULT_OFFER = 2'd2,
    RESULT_ACK   = 2'd3
  } result_state_t;

  result_state_t         result_state;
  logic                  lane_pick_valid;
  logic [LANE_WIDTH-1:0] lane_pick;
  logic [LANES-1:0]      lane_pick_select;
  logic                  lane_pick_take;
  logic [LANES-1:0]      result_lane;
  logic [5:0]            picked_session;
  logic                  picked_kind;
  logic [255:0]          picked_data;
  logic [5:0]            result_session;
  logic                  result_kind;
  logic [255:0]          result_data;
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

  // The pick is a cycle old, so its lane is checked again
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pick_select[lane] = (lane_pick == LANE_WIDTH'(lane));
    end
  end

  assign lane_pick_take = (result_state == RESULT_IDLE) & lane_pick_valid
                        & |(lane_pick_select & lane_result_valid);

  always_comb begin
    picked_session = '0;
    picked_kind    = 1'b0;
    picked_data    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_lane[lane]) begin
        picked_session = picked_session | lane_result_session[6*lane +: 6];
        picked_kind    = picked_kind | lane_result_kind[lane];
        picked_data    = picked_data | lane_result_data[256*lane +: 256];
      end
    end
  end

  always_ff @(posedge clk) begin
    result_session <= picked_session;
    result_kind    <= picked_kind;
    result_data    <= picked_data;
  end

  // K goes to the transcript, S to staging row 1
  assign kw_valid                     = (result_state == RESULT_OFFER) & ~result_kind;
  assign kw_session                   = result_session;
  assign kw_data                      = result_data;
  assign stage_request[CLIENT_RESULT] = (result_state == RESULT_OFFER) & result_kind;
  assign result_stage_accept          = stage_grant[CLIENT_RESULT];
  assign result_done                  = (kw_valid & kw_ready) | result_stage_accept;
  assign lane_result_ready            = (result_state == RESULT_ACK) ? result_lane : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_state <= RESULT_IDLE;
    end else begin
      case (result_state)
        RESULT_IDLE: begin
          if (lane_pick_take) begin
            result_state <= RESULT_LOAD;
          end
        end
        RESULT_LOAD: begin
          result_state <= RESULT_OFFER;
        end
        RESULT_OFFER: begin
          if (result_done) begin
            result_state <= RESULT_ACK;
          end
        end
        RESULT_ACK: begin
          result_state <= RESULT_IDLE;
        end
        default: begin
          result_state <= RESULT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (lane_pick_take) begin
      result_lane <= lane_pick_select;
    end
  end

  // ==========================================================================
  // Output packets
  // ==========================================================================

  // A pointer steps round the slots and rests on a waiting packet until it
  // moves. A ServerHello waits until the previous one has handed its
  // transcript hash to the hash unit.
  typedef enum logic [1:0] {
    TH_IDLE    = 2'd0,
    TH_HELLO   = 2'd1,
    TH_PENDING = 2'd2
  } th_state_t;

  th_state_t  th_state;
  logic [5:0] packet_slot;
  logic       packet_hello;
  logic       packet_take;

  assign packet_hello   = hello_wait[packet_slot];
  assign packet_reject  = reject_wait[packet_slot];
  assign packet_reason  = reject_reason[packet_slot];
  assign packet_session = packet_slot;
  assign packet_valid   = packet_reject | (packet_hello & (th_state == TH_IDLE));
  assign packet_take    = packet_valid & packet_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_slot <= '0;
    end else if (packet_take || !(packet_hello || packet_reject)) begin
      packet_slot <= packet_slot + 1'b1;
    end
  end

  // ==========================================================================
  // Transcript hash
  // ==========================================================================

  logic derive_claim;
  logic th_take;

  assign th_take = th_valid & th_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      th_state <= TH_IDLE;
      th_valid <= 1'b0;
    end else begin
      case (th_state)
        TH_IDLE: begin
          if (packet_take && !packet_reject) begin
            th_state <= TH_HELLO;
          end
        end
        TH_HELLO: begin
          if (sent_valid && !sent_reject) begin
            th_state <= TH_PENDING;
          end
        end
        TH_PENDING: begin
          if (th_take) begin
            th_state <= TH_IDLE;
          end
        end
        default: begin
          th_state <= TH_IDLE;
        end
      endcase
      if (th_take) begin
        th_valid <= 1'b0;
      end else if (th_state == TH_PENDING && !derive_claim) begin
        th_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_take && !packet_reject && th_state == TH_IDLE) begin
      th_session <= packet_slot;
    end
  end

  // ==========================================================================
  // Key derivation start
  // ==========================================================================

  // S is read twice, once for the zero check and once into the hash unit.
  // The unit commits to a derivation in the cycle kd_valid rises and takes S
  // two cycles later. A read returns five cycles after its grant, so
  // kd_valid rises in the third cycle of DERIVE_WAIT and the word comes back
  // in the take cycle. The read waits until th_ready shows the unit idle,
  // and from DERIVE_LOCK on no transcript hash is offered, so nothing else
  // can start it first.
  typedef enum logic [2:0] {
    DERIVE_IDLE   = 3'd0,
    DERIVE_CHECK  = 3'd1,
    DERIVE_VERIFY = 3'd2,
    DERIVE_DECIDE = 3'd3,
    DERIVE_REJECT = 3'd4,
    DERIVE_LOCK   = 3'd5,
    DERIVE_READ   = 3'd6,
    DERIVE_WAIT   = 3'd7
  } derive_state_t;

  derive_state_t derive_state;
  logic [5:0]    derive_slot;
  logic          derive_take;
  logic          derive_read_accept;
  logic [3:0]    secret_word_set;
  logic          secret_zero;
  logic [1:0]    secret_delay;

  assign derive_take                  = (derive_state == DERIVE_IDLE) & derive_wait[derive_slot];
  assign stage_request[CLIENT_SECRET] = (derive_state == DERIVE_CHECK) | (derive_state == DERIVE_READ);
  assign derive_read_accept           = stage_grant[CLIENT_SECRET];
  assign reject_zero                  = (derive_state == DERIVE_REJECT);
  assign zero_session                 = kd_session;
  assign kd_valid                     = (derive_state == DERIVE_WAIT) & (secret_delay == 2'd2);
  assign kd_secret                    = return_data;

  // A pending OKM keeps the hash unit from a new derivation, so no claim is
  // made then and transcript hashes go on.
  assign derive_claim = (derive_state == DERIVE_READ) | (derive_state == DERIVE_WAIT)
                      | ((derive_state == DERIVE_LOCK) & ~kd_done_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      derive_state <= DERIVE_IDLE;
      derive_slot  <= '0;
    end else begin
      case (derive_state)
        DERIVE_IDLE: begin
          if (derive_take) begin
            derive_state <= DERIVE_CHECK;
          end else begin
            derive_slot <= derive_slot + 1'b1;
          end
        end
        DERIVE_CHECK: begin
          if (derive_read_accept) begin
            derive_state <= DERIVE_VERIFY;
          end
        end
        DERIVE_VERIFY: begin
          if (secret_return) begin
            derive_state <= DERIVE_DECIDE;
          end
        end
        DERIVE_DECIDE: begin
          derive_state <= secret_zero ? DERIVE_REJECT : DERIVE_LOCK;
        end
        DERIVE_REJECT: begin
          if (grant_reject_zero) begin
            derive_state <= DERIVE_IDLE;
          end
        end
        DERIVE_LOCK: begin
          if (th_ready && !th_valid) begin
            derive_state <= DERIVE_READ;
          end
        end
        DERIVE_READ: begin
          if (derive_read_accept) begin
            derive_state <= DERIVE_WAIT;
          end
        end
        DERIVE_WAIT: begin
          if (secret_return) begin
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
      kd_session <= derive_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (derive_state != DERIVE_WAIT) begin
      secret_delay <= '0;
    end else if (secret_delay != 2'd2) begin
      secret_delay <= secret_delay + 2'd1;
    end
  end

  // Each 64-bit word of the returned row is reduced beside the banks, and
  // DERIVE_DECIDE joins the four flags in the cycle after the return.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      secret_word_set[word] <= |return_data[64*word +: 64];
    end
  end

  assign secret_zero = ~|secret_word_set;

  // ==========================================================================
  // Install record
  // ==========================================================================

  // The OKM stays in the hash unit until the record has left the install
  // port. A record is offered only after install_moved has shown the port
  // empty, so install_stage always takes it. Tag and handle come back from the ServerHello header, transcript
  // word 9, and go to record bits 487:472 and 471:448.
  typedef enum logic [1:0] {
    RECORD_IDLE    = 2'd0,
    RECORD_HEADER  = 2'd1,
    RECORD_WAIT    = 2'd2,
    RECORD_INSTALL = 2'd3
  } record_state_t;

  record_state_t record_state;

  assign header_valid    = (record_state == RECORD_HEADER);
  assign header_session  = kd_done_session;
  assign record_valid    = (record_state == RECORD_WAIT) & header_data_valid;
  assign record_identity = {header_data[31:16], header_data[55:32]};
  assign release_install = (record_state == RECORD_INSTALL) & install_moved;
  assign kd_done_ready   = release_install;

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
            record_state <= RECORD_INSTALL;
          end
        end
        RECORD_INSTALL: begin
          if (install_moved) begin
            record_state <= RECORD_IDLE;
          end
        end
        default: begin
          record_state <= RECORD_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Per-slot progress
  // ==========================================================================

  logic secret_staged;

  assign secret_staged = result_stage_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      hello_wait  <= '0;
      reject_wait <= '0;
      half_joined <= '0;
      derive_wait <= '0;
    end else begin
      if (reject_set) begin
        reject_wait[reject_session] <= 1'b1;
      end
      if (kw_valid && kw_ready) begin
        hello_wait[result_session] <= 1'b1;
      end
      if (packet_take) begin
        hello_wait[packet_slot]  <= 1'b0;
        reject_wait[packet_slot] <= 1'b0;
      end
      if (derive_take) begin
        derive_wait[derive_slot] <= 1'b0;
      end

      // Join of S and TH, in either order or together
      for (int slot = 0; slot < 64; slot++) begin
        logic secret_here;
        logic hash_here;
        secret_here = secret_staged & (result_session == 6'(slot));
        hash_here   = th_done & (th_done_session == 6'(slot));
        if (secret_here || hash_here) begin
          if ((secret_here && hash_here) || half_joined[slot]) begin
            half_joined[slot] <= 1'b0;
            derive_wait[slot] <= 1'b1;
          end else begin
            half_joined[slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reject_set) begin
      reject_reason[reject_session] <= reject_code;
    end
  end

  // ==========================================================================
  // Transcript writes
  // ==========================================================================

  // ServerHello header: type 0x02, reason 0, tag and handle copied, version 0x01
  logic [63:0] hello_header;
  logic        tw_draw;
  logic        tw_draw_held;

  // A draw word offered and not taken keeps the port, so that the word
  // does not change under a valid.
  assign hello_header      = {8'h01, beat_data[55:16], 8'h00, 8'h02};
  assign tw_draw           = draw_nonce_request & (~rx_tw_request | tw_draw_held);
  assign tw_valid          = rx_tw_request | draw_nonce_request;
  assign rx_tw_accept      = tw_ready & rx_tw_request & ~tw_draw;
  assign draw_nonce_accept = tw_ready & tw_draw;

  always_ff @(posedge clk) begin
    if (rst) begin
      tw_draw_held <= 1'b0;
    end else begin
      tw_draw_held <= tw_draw & ~tw_ready;
    end
  end

  always_comb begin
    if (tw_draw) begin
      tw_session = draw_slot;
      tw_word    = 4'd6 + {1'b0, draw_word};
      tw_data    = word_data;
    end else if (word_request) begin
      tw_session = rx_slot;
      tw_word    = beat_index;
      tw_data    = beat_data;
    end else begin
      tw_session = rx_slot;
      tw_word    = 4'd9;
      tw_data    = hello_header;
    end
  end

  // ==========================================================================
  // Staging requests
  // ==========================================================================

  // The granted request is registered mid-die on its way to the banks in the
  // east. install_stage takes a request in the cycle it arrives, so a grant
  // needs no ready.
  logic         request_write;
  logic [6:0]   request_row;
  logic [3:0]   request_mask;
  logic [255:0] request_data;
  logic [2:0]   request_tag;

  assign stage_grant = stage_request & (~stage_request + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= |stage_request;
    end
  end

  always_ff @(posedge clk) begin
    stage_write <= request_write;
    stage_row   <= request_row;
    stage_mask  <= request_mask;
    stage_data  <= request_data;
    stage_tag   <= request_tag;
  end

  always_comb begin
    logic [63:0] word;
    request_write = 1'b1;
    request_mask  = 4'b0001;
    request_tag   = '0;
    request_row   = '0;
    word          = word_data;
    if (stage_request[CLIENT_RX]) begin
      request_tag = 3'(CLIENT_RX);
      if (u_request) begin
        request_row  = {rx_slot, 1'b1};
        request_mask = 4'b0001 << (beat_index - 4'd5);
        word         = beat_data;
      end else if (fingerprint_request) begin
        request_row = {rx_slot, 1'b0};
        word        = beat_fingerprint;
      end else begin
        request_row  = {check_tail, 1'b0};
        request_mask = 4'b0010;
        word         = 64'(rx_slot);
      end
    end else if (stage_request[CLIENT_CHECK]) begin
      request_write = 1'b0;
      request_tag   = 3'(CLIENT_CHECK);
      request_row   = {check_head, 1'b0};
    end else if (stage_request[CLIENT_LINK]) begin
      request_tag = 3'(CLIENT_LINK);
      request_row = {draw_tail, 1'b0};
      word        = 64'(nonce_result_session);
    end else if (stage_request[CLIENT_DRAW]) begin
      request_write = 1'b0;
      request_tag   = 3'(CLIENT_DRAW);
      request_row   = {draw_head, 1'b0};
    end else if (stage_request[CLIENT_ENTROPY]) begin
      request_tag  = 3'(CLIENT_ENTROPY);
      request_row  = {draw_slot, 1'b0};
      request_mask = 4'b0001 << draw_word[1:0];
      word         = clamped_word;
    end else if (stage_request[CLIENT_RESULT]) begin
      request_tag  = 3'(CLIENT_RESULT);
      request_row  = {result_session, 1'b1};
      request_mask = 4'hF;
    end else begin
      request_write = 1'b0;
      request_tag   = 3'(CLIENT_SECRET);
      request_row   = {kd_session, 1'b1};
    end
    request_data = stage_grant[CLIENT_RESULT] ? result_data : {4{word}};
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  slot_available: assert property (@(posedge clk) disable iff (rst) !(allocate && !slot_found))
    else $error("handshake_ctrl: beat 0 taken with no free slot");

  hash_slot_in_use: assert property (@(posedge clk) disable iff (rst) !(th_done && !slot_in_use[th_done_session]))
    else $error("handshake_ctrl: transcript hash done for a free slot");

  derive_slot_in_use: assert property (@(posedge clk) disable iff (rst) !(kd_done_valid && !slot_in_use[kd_done_session]))
    else $error("handshake_ctrl: key derivation done for a free slot");

  one_answer: assert property (@(posedge clk) disable iff (rst) !(|(hello_wait & reject_wait)))
    else $error("handshake_ctrl: a slot waits for a ServerHello and a Reject");

  check_taken: assert property (@(posedge clk) disable iff (rst) check_valid |-> check_ready)
    else $error("handshake_ctrl: check offered while the nonce filter was busy");

  derive_taken: assert property (@(posedge clk) disable iff (rst) kd_ready == ((derive_state == DERIVE_WAIT) && secret_return))
    else $error("handshake_ctrl: S returned outside the hash unit's take cycle");

  hello_in_order: assert property (@(posedge clk) disable iff (rst)
                                   (sent_valid && !sent_reject) |-> (th_state == TH_HELLO && sent_session == th_session))
    else $error("handshake_ctrl: ServerHello sent out of turn");

  check_link: assert property (@(posedge clk) disable iff (rst)
                               (check_state == CHECK_WAIT && check_return && check_follow) |-> slot_in_use[return_data[69:64]])
    else $error("handshake_ctrl: check list links to a free slot");

  draw_link: assert property (@(posedge clk) disable iff (rst)
                              (draw_state == DRAW_WAIT && draw_return && draw_follow) |-> slot_in_use[return_data[5:0]])
    else $error("handshake_ctrl: draw list links to a free slot");

  request_taken: assert property (@(posedge clk) disable iff (rst) stage_valid |-> stage_ready)
    else $error("handshake_ctrl: staging request not taken on arrival");

  okm_for_record: assert property (@(posedge clk) disable iff (rst) (record_state != RECORD_IDLE) |-> kd_done_valid)
    else $error("handshake_ctrl: install record without a pending key derivation");

endmodule
