// ============================================================================
// control_stream_tx_tb.sv : stream_tx packets, header reads and output port
// ============================================================================

module control_stream_tx_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PACKETS = 2000;
  localparam int HEADERS = 300;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        packet_valid = 1'b0;
  logic        packet_ready;
  logic [5:0]  packet_session = '0;
  logic        packet_reject = 1'b0;
  logic [1:0]  packet_reason = '0;
  logic        sent_valid;
  logic [5:0]  sent_session;
  logic        sent_reject;
  logic        header_valid = 1'b0;
  logic        header_ready;
  logic [5:0]  header_session = '0;
  logic        header_data_valid;
  logic [63:0] header_data;
  logic        sh_valid;
  logic        sh_ready = 1'b0;
  logic [5:0]  sh_session;
  logic [3:0]  sh_index;
  logic        sh_data_valid = 1'b0;
  logic [63:0] sh_data = '0;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  always #370 clk = ~clk;

  stream_tx dut (.*);

  // Transcript word that the hash unit returns for a session and index
  function automatic logic [63:0] stored_word(input logic [5:0] session, input logic [3:0] index);
    logic [63:0] word;
    word = {session, index, 54'h25_5A5A_F00D_1234} ^ {4{10'(session) * 16'd977 + 16'(index)}};
    if (index == 4'd0) begin
      word[7:0]   = 8'h02;
      word[15:8]  = 8'h00;
      word[63:56] = 8'h01;
    end
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Hash unit read port model: fixed latency of three cycles, in order
  // --------------------------------------------------------------------------

  logic        read_pipe_valid [3];
  logic [63:0] read_pipe_data  [3];

  always @(posedge clk) begin
    sh_ready <= ($urandom_range(0, 3) != 0);
    read_pipe_valid[0] <= sh_valid & sh_ready;
    read_pipe_data[0]  <= stored_word(sh_session, sh_index);
    for (int n = 1; n < 3; n++) begin
      read_pipe_valid[n] <= read_pipe_valid[n-1];
      read_pipe_data[n]  <= read_pipe_data[n-1];
    end
    sh_data_valid <= read_pipe_valid[2];
    sh_data       <= read_pipe_data[2];
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  typedef struct {
    logic [5:0] session;
    logic       reject;
    logic [1:0] reason;
  } packet_t;

  packet_t requested [$];
  packet_t in_flight [$];
  logic [5:0] header_requests [$];
  logic [5:0] header_outstanding [$];
  int cycle = 0;
  int errors = 0;
  int packets_seen = 0;
  int headers_seen = 0;

  always @(posedge clk) begin
    cycle++;
    if (packet_valid && packet_ready) begin
      in_flight.push_back(requested.pop_front());
    end
    if (!(packet_valid && !packet_ready)) begin
      if (!rst && requested.size() > 0 && $urandom_range(0, 2) != 0) begin
        packet_valid   <= 1'b1;
        packet_session <= requested[0].session;
        packet_reject  <= requested[0].reject;
        packet_reason  <= requested[0].reason;
      end else begin
        packet_valid <= 1'b0;
      end
    end

    if (header_valid && header_ready) begin
      header_outstanding.push_back(header_requests.pop_front());
    end
    if (!(header_valid && !header_ready)) begin
      if (!rst && header_requests.size() > 0 && $urandom_range(0, 20) == 0) begin
        header_valid   <= 1'b1;
        header_session <= header_requests[0];
      end else begin
        header_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [63:0] beats [$];
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  packet_t     sent_expected [$];

  always @(posedge clk) begin
    m_axis_tready <= ($urandom_range(0, 4) != 0);

    // Valid holds with its data until the beat moves
    if (held_valid && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tlast !== held_last)) begin
      $display("cycle %0d: m_axis beat changed before it moved", cycle);
      errors++;
    end
    held_valid <= m_axis_tvalid & ~m_axis_tready;
    held_data  <= m_axis_tdata;
    held_last  <= m_axis_tlast;

    if (m_axis_tvalid && m_axis_tkeep !== 8'hFF) begin
      $display("cycle %0d: tkeep %h", cycle, m_axis_tkeep);
      errors++;
    end

    if (m_axis_tvalid && m_axis_tready) begin
      beats.push_back(m_axis_tdata);
      if (m_axis_tlast) begin
        packet_t item;
        int      length;
        item = in_flight.pop_front();
        length = item.reject ? 1 : 9;
        if (beats.size() != length) begin
          $display("cycle %0d: packet of %0d beats, expected %0d", cycle, beats.size(), length);
          errors++;
        end else begin
          for (int n = 0; n < length; n++) begin
            logic [63:0] want;
            want = stored_word(item.session, 4'(n));
            if (item.reject) begin
              want[7:0]  = 8'h03;
              want[15:8] = {6'd0, item.reason};
            end
            if (beats[n] !== want) begin
              $display("cycle %0d: session %0d beat %0d is %h, expected %h", cycle, item.session, n, beats[n], want);
              errors++;
            end
          end
        end
        beats.delete();
        sent_expected.push_back(item);
        packets_seen++;
      end
    end

    if (sent_valid) begin
      packet_t item;
      item = sent_expected.pop_front();
      if (sent_session !== item.session || sent_reject !== item.reject) begin
        $display("cycle %0d: sent report %0d %b, expected %0d %b", cycle, sent_session, sent_reject, item.session, item.reject);
        errors++;
      end
    end

    if (header_data_valid) begin
      logic [5:0] session;
      session = header_outstanding.pop_front();
      if (header_data !== stored_word(session, 4'd0)) begin
        $display("cycle %0d: header %h, expected %h", cycle, header_data, stored_word(session, 4'd0));
        errors++;
      end
      headers_seen++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    for (int n = 0; n < PACKETS; n++) begin
      packet_t item;
      item.session = 6'($urandom());
      item.reject  = ($urandom_range(0, 2) == 0);
      item.reason  = item.reject ? 2'($urandom_range(1, 3)) : 2'd0;
      requested.push_back(item);
    end
    for (int n = 0; n < HEADERS; n++) begin
      header_requests.push_back(6'($urandom()));
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while ((packets_seen < PACKETS || headers_seen < HEADERS) && cycle < 200000) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (packets_seen != PACKETS || headers_seen != HEADERS || sent_expected.size() != 0) begin
      $display("incomplete: %0d packets, %0d headers, %0d sent reports missing", packets_seen, headers_seen, sent_expected.size());
      errors++;
    end
    $display("control_stream_tx_tb: %0d packets, %0d header reads", packets_seen, headers_seen);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) $fatal(1, "control_stream_tx_tb: %0d errors", errors);
    $finish;
  end

endmodule
