// ============================================================================
// kex_engine.sv : X25519 key-exchange engine, top level
// ============================================================================

module kex_engine #(
  parameter int LANES = 3
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,

  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [63:0]  entropy_data,
  input  logic         entropy_valid,
  output logic         entropy_ready,

  output logic [511:0] install_data,
  output logic         install_valid,
  input  logic         install_ready,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic rst_fab;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  reset_sync u_fab_reset (
    .clk         (clk_fab),
    .rst_n_async (rst_fab_n),
    .test_mode   (test_mode),
    .rst         (rst_fab)
  );

  // handshake_ctrl, the scheduler, the nonce filter and the register file
  // enter the reset one edge after the rest and leave it on the same edge.
  // Their state then stays off the reset net that gates the port valids.
  logic rst_held;
  logic rst_state;

  always_ff @(posedge clk_core) begin
    rst_held <= rst;
  end

  assign rst_state = rst & rst_held;

  // ==========================================================================
  // Register interface
  // ==========================================================================

  logic               reg_valid;
  logic               reg_write;
  logic [9:0]         reg_addr;
  logic [31:0]        reg_wdata;
  logic [31:0]        reg_rdata;
  logic               irq_core;
  logic               enable;
  logic [383:0]       salt;
  logic               event_replay;
  logic               event_malformed;
  logic               event_zero_secret;
  logic               event_install;
  logic [6:0]         sessions_in_use;
  logic [1:0]         slots_released;
  logic [5*LANES-1:0] lane_busy_count;

  ahb_bridge u_ahb_bridge (
    .clk_fab       (clk_fab),
    .rst_fab       (rst_fab),
    .clk_core      (clk_core),
    .rst_core      (rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .irq_core      (irq_core)
  );

  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk               (clk_core),
    .rst               (rst_state),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .event_replay      (event_replay),
    .event_malformed   (event_malformed),
    .event_zero_secret (event_zero_secret),
    .event_install     (event_install),
    .sessions_in_use   (sessions_in_use),
    .lane_busy_count   (lane_busy_count),
    .enable            (enable),
    .salt              (salt),
    .irq               (irq_core)
  );

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [3:0]  beat_index;
  logic        beat_start;
  logic        beat_end;
  logic        beat_malformed;
  logic [63:0] beat_fingerprint;

  stream_rx u_stream_rx (
    .clk              (clk_core),
    .rst              (rst),
    .enable           (enable),
    .slots_released   (slots_released),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_start       (beat_start),
    .beat_end         (beat_end),
    .beat_malformed   (beat_malformed),
    .beat_fingerprint (beat_fingerprint)
  );

  logic        packet_valid;
  logic        packet_ready;
  logic [5:0]  packet_session;
  logic        packet_reject;
  logic [1:0]  packet_reason;
  logic        sent_valid;
  logic [5:0]  sent_session;
  logic        sent_reject;
  logic        header_valid;
  logic        header_ready;
  logic [5:0]  header_session;
  logic        header_data_valid;
  logic [63:0] header_data;
  logic        sh_valid;
  logic        sh_ready;
  logic [5:0]  sh_session;
  logic [3:0]  sh_index;
  logic        sh_data_valid;
  logic [63:0] sh_data;

  stream_tx u_stream_tx (
    .clk               (clk_core),
    .rst               (rst),
    .packet_valid      (packet_valid),
    .packet_ready      (packet_ready),
    .packet_session    (packet_session),
    .packet_reject     (packet_reject),
    .packet_reason     (packet_reason),
    .sent_valid        (sent_valid),
    .sent_session      (sent_session),
    .sent_reject       (sent_reject),
    .header_valid      (header_valid),
    .header_ready      (header_ready),
    .header_session    (header_session),
    .header_data_valid (header_data_valid),
    .header_data       (header_data),
    .sh_valid          (sh_valid),
    .sh_ready          (sh_ready),
    .sh_session        (sh_session),
    .sh_index          (sh_index),
    .sh_data_valid     (sh_data_valid),
    .sh_data           (sh_data),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready)
  );

  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;

  entropy_fifo u_entropy_fifo (
    .clk           (clk_core),
    .rst           (rst),
    .entropy_data  (entropy_data),
    .entropy_valid (entropy_valid),
    .entropy_ready (entropy_ready),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data)
  );

  // ==========================================================================
  // Replay check
  // ==========================================================================

  logic        check_valid;
  logic        check_ready;
  logic [5:0]  check_session;
  logic [63:0] check_fingerprint;
  logic        nonce_result_valid;
  logic        nonce_result_ready;
  logic [5:0]  nonce_result_session;
  logic        nonce_result_replay;

  nonce_filter u_nonce_filter (
    .clk               (clk_core),
    .rst               (rst_state),
    .test_mode         (test_mode),
    .check_valid       (check_valid),
    .check_ready       (check_ready),
    .check_session     (check_session),
    .check_fingerprint (check_fingerprint),
    .result_valid      (nonce_result_valid),
    .result_ready      (nonce_result_ready),
    .result_session    (nonce_result_session),
    .result_replay     (nonce_result_replay)
  );

  // ==========================================================================
  // Staging
  // ==========================================================================

  logic         stage_valid;
  logic         stage_ready;
  logic         stage_write;
  logic [6:0]   stage_row;
  logic [3:0]   stage_mask;
  logic [255:0] stage_data;
  logic [2:0]   stage_tag;
  logic         stage_read_valid;
  logic [2:0]   stage_read_tag;
  logic         scheduler_stage_valid;
  logic         scheduler_stage_ready;
  logic [6:0]   scheduler_stage_row;
  logic         scheduler_read_valid;
  logic [255:0] stage_read_data;
  logic         record_valid;
  logic         record_ready;
  logic [39:0]  record_identity;
  logic [447:0] kd_okm;
  logic         install_moved;

  install_stage u_install_stage (
    .clk                     (clk_core),
    .rst                     (rst),
    .test_mode               (test_mode),
    .control_valid           (stage_valid),
    .control_ready           (stage_ready),
    .control_write           (stage_write),
    .control_row             (stage_row),
    .control_mask            (stage_mask),
    .control_data            (stage_data),
    .control_tag             (stage_tag),
    .control_read_valid      (stage_read_valid),
    .control_read_tag        (stage_read_tag),
    .scheduler_valid         (scheduler_stage_valid),
    .scheduler_ready         (scheduler_stage_ready),
    .scheduler_row           (scheduler_stage_row),
    .scheduler_read_valid    (scheduler_read_valid),
    .read_data               (stage_read_data),
    .record_valid            (record_valid),
    .record_ready            (record_ready),
    .record_identity         (record_identity),
    .record_okm              (kd_okm),
    .install_moved           (install_moved),
    .install_data            (install_data),
    .install_valid           (install_valid),
    .install_ready           (install_ready)
  );

  // ==========================================================================
  // Hash unit
  // ==========================================================================

  logic         tw_valid;
  logic         tw_ready;
  logic [5:0]   tw_session;
  logic [3:0]   tw_word;
  logic [63:0]  tw_data;
  logic         kw_valid;
  logic         kw_ready;
  logic [5:0]   kw_session;
  logic [255:0] kw_data;
  logic         th_valid;
  logic         th_ready;
  logic [5:0]   th_session;
  logic         th_done;
  logic [5:0]   th_done_session;
  logic         kd_valid;
  logic         kd_ready;
  logic [5:0]   kd_session;
  logic [255:0] kd_secret;
  logic         kd_done_valid;
  logic         kd_done_ready;
  logic [5:0]   kd_done_session;
  logic         hash_active;
  logic         hash_active_held;
  logic         hash_enable;
  logic         hash_clk;

  // The gate's enable is taken from a register on the free-running clock,
  // because the unit's own registers launch a whole gated tree later than
  // the gate samples. The unit can only turn busy through one of its input
  // valids, which reach the gate directly. A valid can fall in the cycle
  // that the unit takes it, before active shows the new job, so the valids
  // also enter the held copy, which is then never a cycle too late.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      hash_active_held <= 1'b1;
    end else begin
      hash_active_held <= hash_active | tw_valid | kw_valid | sh_valid | th_valid | kd_valid;
    end
  end

  assign hash_enable = rst | tw_valid | kw_valid | sh_valid | th_valid | kd_valid | hash_active_held;

  clock_gate u_hash_gate (
    .clk         (clk_core),
    .enable      (hash_enable),
    .test_enable (scan_en),
    .gclk        (hash_clk)
  );

  hash_unit u_hash_unit (
    .clk             (hash_clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .free_clk        (clk_core),
    .clock_enable    (hash_enable),
    .scan_en         (scan_en),
    .tw_valid        (tw_valid),
    .tw_ready        (tw_ready),
    .tw_session      (tw_session),
    .tw_word         (tw_word),
    .tw_data         (tw_data),
    .kw_valid        (kw_valid),
    .kw_ready        (kw_ready),
    .kw_session      (kw_session),
    .kw_data         (kw_data),
    .sh_valid        (sh_valid),
    .sh_ready        (sh_ready),
    .sh_session      (sh_session),
    .sh_index        (sh_index),
    .sh_data_valid   (sh_data_valid),
    .sh_data         (sh_data),
    .th_valid        (th_valid),
    .th_ready        (th_ready),
    .th_session      (th_session),
    .th_done         (th_done),
    .th_done_session (th_done_session),
    .kd_valid        (kd_valid),
    .kd_ready        (kd_ready),
    .kd_session      (kd_session),
    .kd_secret       (kd_secret),
    .kd_salt         (salt),
    .kd_done_valid   (kd_done_valid),
    .kd_done_ready   (kd_done_ready),
    .kd_done_session (kd_done_session),
    .kd_okm          (kd_okm),
    .active          (hash_active)
  );

  // ==========================================================================
  // Scalar multiply lanes
  // ==========================================================================

  logic                 job_valid;
  logic                 job_ready;
  logic [5:0]           job_session;
  logic [16*LANES-1:0]  lane_context_busy;
  logic [LANES-1:0]     lane_start_valid;
  logic [LANES-1:0]     lane_start_ready;
  logic [3:0]           start_context;
  logic [5:0]           start_session;
  logic                 start_kind;
  logic [255:0]         start_scalar;
  logic [255:0]         start_point;
  logic [LANES-1:0]     lane_result_valid;
  logic [LANES-1:0]     lane_result_ready;
  logic [6*LANES-1:0]   lane_result_session;
  logic [LANES-1:0]     lane_result_kind;
  logic [256*LANES-1:0] lane_result_data;
  logic [LANES-1:0]     lane_active;

  session_scheduler #(
    .LANES (LANES)
  ) u_session_scheduler (
    .clk               (clk_core),
    .rst               (rst_state),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_session       (job_session),
    .lane_context_busy (lane_context_busy),
    .lane_start_valid  (lane_start_valid),
    .lane_start_ready  (lane_start_ready),
    .start_context     (start_context),
    .start_session     (start_session),
    .start_kind        (start_kind),
    .start_scalar      (start_scalar),
    .start_point       (start_point),
    .stage_valid       (scheduler_stage_valid),
    .stage_ready       (scheduler_stage_ready),
    .stage_row         (scheduler_stage_row),
    .stage_read_valid  (scheduler_read_valid),
    .stage_read_data   (stage_read_data),
    .lane_busy_count   (lane_busy_count)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_active_held;
    logic lane_enable;
    logic lane_clk;

    // Held on the free-running clock for the gate's timing, as for the hash
    // unit. A lane turns busy only through its start port.
    always_ff @(posedge clk_core) begin
      if (rst) begin
        lane_active_held <= 1'b1;
      end else begin
        lane_active_held <= lane_active[lane];
      end
    end

    assign lane_enable = rst | lane_start_valid[lane] | lane_active_held;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    field_lane u_field_lane (
      .clk            (lane_clk),
      .rst            (rst),
      .test_mode      (test_mode),
      .free_clk       (clk_core),
      .clock_enable   (lane_enable),
      .scan_en        (scan_en),
      .start_valid    (lane_start_valid[lane]),
      .start_ready    (lane_start_ready[lane]),
      .start_context  (start_context),
      .start_session  (start_session),
      .start_kind     (start_kind),
      .start_scalar   (start_scalar),
      .start_point    (start_point),
      .result_valid   (lane_result_valid[lane]),
      .result_ready   (lane_result_ready[lane]),
      .result_session (lane_result_session[6*lane +: 6]),
      .result_kind    (lane_result_kind[lane]),
      .result_data    (lane_result_data[256*lane +: 256]),
      .context_busy   (lane_context_busy[16*lane +: 16]),
      .active         (lane_active[lane])
    );
  end

  // ==========================================================================
  // Session control
  // ==========================================================================

  handshake_ctrl #(
    .LANES (LANES)
  ) u_handshake_ctrl (
    .clk                     (clk_core),
    .rst                     (rst_state),
    .beat_valid              (beat_valid),
    .beat_ready              (beat_ready),
    .beat_data               (beat_data),
    .beat_index              (beat_index),
    .beat_start              (beat_start),
    .beat_end                (beat_end),
    .beat_malformed          (beat_malformed),
    .beat_fingerprint        (beat_fingerprint),
    .sessions_in_use         (sessions_in_use),
    .slots_released          (slots_released),
    .tw_valid                (tw_valid),
    .tw_ready                (tw_ready),
    .tw_session              (tw_session),
    .tw_word                 (tw_word),
    .tw_data                 (tw_data),
    .kw_valid                (kw_valid),
    .kw_ready                (kw_ready),
    .kw_session              (kw_session),
    .kw_data                 (kw_data),
    .th_valid                (th_valid),
    .th_ready                (th_ready),
    .th_session              (th_session),
    .th_done                 (th_done),
    .th_done_session         (th_done_session),
    .kd_valid                (kd_valid),
    .kd_ready                (kd_ready),
    .kd_session              (kd_session),
    .kd_secret               (kd_secret),
    .kd_done_valid           (kd_done_valid),
    .kd_done_ready           (kd_done_ready),
    .kd_done_session         (kd_done_session),
    .check_valid             (check_valid),
    .check_ready             (check_ready),
    .check_session           (check_session),
    .check_fingerprint       (check_fingerprint),
    .nonce_result_valid      (nonce_result_valid),
    .nonce_result_ready      (nonce_result_ready),
    .nonce_result_session    (nonce_result_session),
    .nonce_result_replay     (nonce_result_replay),
    .word_valid              (word_valid),
    .word_ready              (word_ready),
    .word_data               (word_data),
    .job_valid               (job_valid),
    .job_ready               (job_ready),
    .job_session             (job_session),
    .lane_result_valid       (lane_result_valid),
    .lane_result_ready       (lane_result_ready),
    .lane_result_session     (lane_result_session),
    .lane_result_kind        (lane_result_kind),
    .lane_result_data        (lane_result_data),
    .packet_valid            (packet_valid),
    .packet_ready            (packet_ready),
    .packet_session          (packet_session),
    .packet_reject           (packet_reject),
    .packet_reason           (packet_reason),
    .sent_valid              (sent_valid),
    .sent_session            (sent_session),
    .sent_reject             (sent_reject),
    .header_valid            (header_valid),
    .header_ready            (header_ready),
    .header_session          (header_session),
    .header_data_valid       (header_data_valid),
    .header_data             (header_data),
    .stage_valid             (stage_valid),
    .stage_ready             (stage_ready),
    .stage_write             (stage_write),
    .stage_row               (stage_row),
    .stage_mask              (stage_mask),
    .stage_data              (stage_data),
    .stage_tag               (stage_tag),
    .stage_read_valid        (stage_read_valid),
    .stage_read_tag          (stage_read_tag),
    .stage_read_data         (stage_read_data),
    .record_valid            (record_valid),
    .record_identity         (record_identity),
    .install_moved           (install_moved),
    .event_replay            (event_replay),
    .event_malformed         (event_malformed),
    .event_zero_secret       (event_zero_secret),
    .event_install           (event_install)
  );

endmodule
