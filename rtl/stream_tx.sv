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
  // Read requests
  // --------------------------------------------------------------------------

  // One read is outstanding at a time. A beat is read only while the output
  // register is empty, so that the returned word always finds room there.
  logic read_open;
  logic read_header;
  logic output_valid;
  logic take_header;
  logic take_beat;
  logic returned_header;
  logic returned_beat;

  assign take_header  = ~read_open & header_valid;
  assign take_beat    = ~read_open & ~header_valid & packet_active & ~reads_done & ~output_valid;
  assign header_ready = take_header;

  assign returned_header   = sh_data_valid & read_header;
  assign returned_beat     = sh_data_valid & ~read_header;
  assign header_data_valid = returned_header;
  assign header_data       = sh_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      sh_valid  <= 1'b0;
      read_open <= 1'b0;
    end else begin
      if (take_header || take_beat) begin
        sh_valid  <= 1'b1;
        read_open <= 1'b1;
      end else if (sh_ready) begin
        sh_valid <= 1'b0;
      end
      if (sh_data_valid) begin
        read_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      sh_session  <= header_session;
      sh_index    <= 4'd0;
      read_header <= 1'b1;
    end else if (take_beat) begin
      sh_session  <= active_session;
      sh_index    <= next_index;
      read_header <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  logic beat_sent;
  logic last_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_active <= 1'b0;
      reads_done    <= 1'b0;
      next_index    <= '0;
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
  // Output register
  // --------------------------------------------------------------------------

  // A Reject is the ServerHello header with its type and reason replaced
  logic [63:0] beat_word;

  assign beat_word     = active_reject ? {sh_data[63:16], 6'd0, active_reason, 8'h03} : sh_data;
  assign beat_sent     = output_valid & m_axis_tready;
  assign last_sent     = beat_sent & m_axis_tlast;
  assign m_axis_tvalid = output_valid & ~rst;
  assign m_axis_tkeep  = 8'hFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (returned_beat) begin
      output_valid <= 1'b1;
    end else if (beat_sent) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (returned_beat) begin
      m_axis_tdata <= beat_word;
    end
  end

  // tlast is a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (returned_beat) begin
      m_axis_tlast <= reads_done;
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

  data_requested: assert property (@(posedge clk) disable iff (rst) !(sh_data_valid && !read_open))
    else $error("stream_tx: read data without a request");

  output_free: assert property (@(posedge clk) disable iff (rst) !(returned_beat && output_valid))
    else $error("stream_tx: beat returned into a full output register");

endmodule
