// ============================================================================
// stream_tx.sv : ServerHello and Reject output port
// ============================================================================

module stream_tx (
  input  logic        clk,
  input  logic        rst,

  input  logic        packet_valid,
  output logic        packet_ready,
  input  logic [5:0]  packet_session,
  input  logic        packet_reject,
  input  logic [1:0]  packet_reason,

  output logic        sent_valid,
  output logic [5:0]  sent_session,
  output logic        sent_reject,

  input  logic        header_valid,
  output logic        header_ready,
  input  logic [5:0]  header_session,
  output logic        header_data_valid,
  output logic [63:0] header_data,

  output logic        sh_valid,
  input  logic        sh_ready,
  output logic [5:0]  sh_session,
  output logic [3:0]  sh_index,
  input  logic        sh_data_valid,
  input  logic [63:0] sh_data,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int BEAT_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Packet in progress
  // --------------------------------------------------------------------------

  logic       packet_active;
  logic [5:0] active_session;
  logic       active_reject;
  logic [1:0] active_reason;
  logic [3:0] next_index;
  logic       reads_done;

  assign packet_ready = ~packet_active;

  // --------------------------------------------------------------------------
  // Read request register
  // --------------------------------------------------------------------------

  // Reads for the packet are limited by the room left in the beat buffer, so
  // that every returned word can be stored without a ready.
  logic       request_load;
  logic       take_header;
  logic       take_beat;
  logic       request_header;
  logic       request_last;
  logic [2:0] beats_reserved;
  logic [2:0] beat_count;
  logic       beat_room;

  assign beat_room     = ({1'b0, beats_reserved} + {1'b0, beat_count}) < 4'(BEAT_DEPTH);
  assign request_load  = ~sh_valid | sh_ready;
  assign take_header   = request_load & header_valid;
  assign take_beat     = request_load & ~header_valid & packet_active & ~reads_done & beat_room;
  assign header_ready  = take_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      sh_valid <= 1'b0;
    end else if (request_load) begin
      sh_valid <= take_header | take_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      sh_session     <= header_session;
      sh_index       <= 4'd0;
      request_header <= 1'b1;
      request_last   <= 1'b1;
    end else if (take_beat) begin
      sh_session     <= active_session;
      sh_index       <= next_index;
      request_header <= 1'b0;
      request_last   <= active_reject | (next_index == 4'd8);
    end
  end

  // --------------------------------------------------------------------------
  // Order of outstanding reads
  // --------------------------------------------------------------------------

  logic       owner_push_ready;
  logic       owner_valid;
  logic [1:0] owner_head;
  logic       returned_header;
  logic       returned_beat;

  flop_queue #(
    .WIDTH (2),
    .DEPTH (8)
  ) u_owner (
    .clk        (clk),
    .rst        (rst),
    .push_valid (sh_valid & sh_ready),
    .push_ready (owner_push_ready),
    .push_data  ({request_header, request_last}),
    .pop_valid  (owner_valid),
    .pop_ready  (sh_data_valid),
    .pop_data   (owner_head),
    .count      ()
  );

  assign returned_header   = sh_data_valid & owner_head[1];
  assign returned_beat     = sh_data_valid & ~owner_head[1];
  assign header_data_valid = returned_header;
  assign header_data       = sh_data;

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  logic beat_sent;
  logic last_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_active  <= 1'b0;
      reads_done     <= 1'b0;
      next_index     <= '0;
      beats_reserved <= '0;
    end else begin
      if (packet_valid && packet_ready) begin
        packet_active <= 1'b1;
        reads_done    <= 1'b0;
        next_index    <= '0;
      end else if (last_sent) begin
        packet_active <= 1'b0;
      end

      if (take_beat) begin
        next_index <= next_index + 1'b1;
        if (active_reject || next_index == 4'd8) begin
          reads_done <= 1'b1;
        end
      end

      if (take_beat && !returned_beat) begin
        beats_reserved <= beats_reserved + 1'b1;
      end else if (!take_beat && returned_beat) begin
        beats_reserved <= beats_reserved - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid && packet_ready) begin
      active_session <= packet_session;
      active_reject  <= packet_reject;
      active_reason  <= packet_reason;
    end
  end

  // --------------------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------------------

  logic [63:0] beat_word;
  logic        buffer_push_ready;
  logic        buffer_valid;
  logic [64:0] buffer_head;
  logic        output_load;

  // A Reject is the ServerHello header with its type and reason replaced
  assign beat_word = active_reject ? {sh_data[63:16], 6'd0, active_reason, 8'h03} : sh_data;

  flop_queue #(
    .WIDTH (65),
    .DEPTH (BEAT_DEPTH)
  ) u_beats (
    .clk        (clk),
    .rst        (rst),
    .push_valid (returned_beat),
    .push_ready (buffer_push_ready),
    .push_data  ({owner_head[0], beat_word}),
    .pop_valid  (buffer_valid),
    .pop_ready  (output_load),
    .pop_data   (buffer_head),
    .count      (beat_count)
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic output_valid;

  assign output_load   = buffer_valid & (~output_valid | m_axis_tready);
  assign beat_sent     = output_valid & m_axis_tready;
  assign last_sent     = beat_sent & m_axis_tlast;
  assign m_axis_tvalid = output_valid & ~rst;
  assign m_axis_tkeep  = 8'hFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= 1'b1;
    end else if (beat_sent) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      m_axis_tdata <= buffer_head[63:0];
    end
  end

  // tlast is a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (output_load) begin
      m_axis_tlast <= buffer_head[64];
    end
  end

  // Sent report
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= last_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (last_sent) begin
      sent_session <= active_session;
      sent_reject  <= active_reject;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  reads_bounded: assert property (@(posedge clk) disable iff (rst) !(sh_valid && sh_ready && !owner_push_ready))
    else $error("stream_tx: too many reads outstanding");

  no_overflow: assert property (@(posedge clk) disable iff (rst) !(returned_beat && !buffer_push_ready))
    else $error("stream_tx: beat buffer overflow");

  data_requested: assert property (@(posedge clk) disable iff (rst) !(sh_data_valid && !owner_valid))
    else $error("stream_tx: read data without a request");

endmodule
