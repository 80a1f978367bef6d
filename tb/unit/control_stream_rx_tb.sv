// ============================================================================
// control_stream_rx_tb.sv : stream_rx framing, credit and malformed checks
// ============================================================================

module control_stream_rx_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PACKETS = 3000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        enable = 1'b0;
  logic [1:0]  slots_released = '0;
  logic [6:0]  sessions_in_use = '0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        beat_valid;
  logic        beat_ready = 1'b0;
  logic [63:0] beat_data;
  logic [3:0]  beat_index;
  logic        beat_start;
  logic        beat_end;
  logic        beat_malformed;
  logic [63:0] beat_fingerprint;

  always #370 clk = ~clk;

  stream_rx dut (.*);

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } beat_t;

  typedef struct {
    logic [63:0] data;
    logic [3:0]  index;
    logic        start;
    logic        last;
    logic        malformed;
    logic [63:0] fingerprint;
  } expect_t;

  beat_t   stimulus [$];
  expect_t expected [$];
  int      malformed_packets = 0;
  int      full_cycles = 0;

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Builds one packet and the beats that stream_rx should report for it
  task automatic make_packet(input logic single_beat);
    beat_t       beats [$];
    int          length;
    int          variant;
    logic        bad;
    logic [63:0] fingerprint;
    logic [63:0] header;

    header  = {8'h01, random_word()[39:0], 8'h00, 8'h01};
    variant = $urandom_range(0, 9);
    length  = 9;
    if (single_beat) variant = 1;
    if (variant == 1) length = single_beat ? 1 : $urandom_range(1, 8);
    if (variant == 2) length = $urandom_range(10, 14);
    if (variant == 3) header[7:0] = 8'h02;
    if (variant == 4) header[15:8] = 8'h01;
    if (variant == 5) header[63:56] = 8'h00;
    for (int n = 0; n < length; n++) begin
      beat_t beat;
      beat.data = (n == 0) ? header : random_word();
      beat.keep = 8'hFF;
      beat.last = (n == length - 1);
      beats.push_back(beat);
    end
    if (variant == 6) beats[$urandom_range(0, length - 1)].keep = 8'hF7;
    bad = (variant >= 1 && variant <= 6);
    if (bad) malformed_packets++;

    fingerprint = '0;
    for (int n = 0; n < length; n++) begin
      expect_t item;
      if (n >= 1 && n <= 4) fingerprint = fingerprint ^ beats[n].data;
      item.data        = beats[n].data;
      item.index       = (n > 9) ? 4'd9 : 4'(n);
      item.start       = (n == 0);
      item.last        = beats[n].last;
      item.malformed   = bad;
      item.fingerprint = fingerprint;
      expected.push_back(item);
      stimulus.push_back(beats[n]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Driver and slot model
  // --------------------------------------------------------------------------

  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;
  logic enable_before = 1'b0;
  logic [6:0] sessions_before = '0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > 2000000) $fatal(1, "control_stream_rx_tb: time-out");
    if (s_axis_tvalid && s_axis_tready) begin
      void'(stimulus.pop_front());
    end
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (!rst && stimulus.size() > 0 && $urandom_range(0, 3) != 0) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= stimulus[0].data;
        s_axis_tkeep  <= stimulus[0].keep;
        s_axis_tlast  <= stimulus[0].last;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata  <= random_word();
      end
    end
  end

  // Ready rules: low a cycle after ENABLE is 0 or every slot is taken
  always @(posedge clk) begin
    if (!rst && s_axis_tready && !enable_before) begin
      $display("cycle %0d: s_axis_tready high after ENABLE was 0", cycle);
      errors++;
    end
    if (!rst && s_axis_tready && sessions_before == 7'd64) begin
      $display("cycle %0d: s_axis_tready high with every slot taken", cycle);
      errors++;
    end
    enable_before   <= enable;
    sessions_before <= sessions_in_use;
  end

  // The consumer takes slots at beat 0 and frees up to two a cycle at random
  logic [1:0] release_now;

  always @(posedge clk) begin
    beat_ready <= ($urandom_range(0, 2) != 0);
    release_now = '0;
    if (sessions_in_use != 0 && $urandom_range(0, 30) == 0) release_now = 2'd1;
    if (sessions_in_use != 0 && expected.size() < 2 * PACKETS / 3 && $urandom_range(0, 3) == 0) release_now = 2'd1;
    if (sessions_in_use > 1 && $urandom_range(0, 200) == 0) release_now = 2'd2;
    slots_released <= release_now;
    if (beat_valid && beat_ready) begin
      expect_t item;
      checks++;
      if (expected.size() == 0) begin
        $display("cycle %0d: beat with nothing expected", cycle);
        errors++;
      end else begin
        item = expected.pop_front();
        if (beat_data !== item.data || beat_index !== item.index || beat_start !== item.start
            || beat_end !== item.last) begin
          $display("cycle %0d: beat %h index %0d start %b end %b, expected %h %0d %b %b", cycle,
                   beat_data, beat_index, beat_start, beat_end, item.data, item.index, item.start, item.last);
          errors++;
        end
        if (item.last && (beat_malformed !== item.malformed)) begin
          $display("cycle %0d: malformed %b, expected %b", cycle, beat_malformed, item.malformed);
          errors++;
        end
        if (item.last && !item.malformed && beat_fingerprint !== item.fingerprint) begin
          $display("cycle %0d: fingerprint %h, expected %h", cycle, beat_fingerprint, item.fingerprint);
          errors++;
        end
      end
      if (beat_start && sessions_in_use >= 7'd64) begin
        $display("cycle %0d: beat 0 with no free slot", cycle);
        errors++;
      end
    end
    sessions_in_use <= sessions_in_use + 7'(beat_valid && beat_ready && beat_start) - 7'(release_now);
    if (sessions_in_use == 7'd64) full_cycles++;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    // Full-length traffic, then a run of one-beat packets, which put two
    // beat 0s in flight at once
    for (int n = 0; n < PACKETS; n++) make_packet(1'b0);
    for (int n = 0; n < PACKETS; n++) make_packet(1'b1);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    enable <= 1'b1;
    while (expected.size() > 0 && cycle < 1000000) begin
      @(posedge clk);
      if ($urandom_range(0, 2000) == 0) begin
        enable <= 1'b0;
        repeat ($urandom_range(5, 60)) @(posedge clk);
        enable <= 1'b1;
      end
    end
    if (expected.size() != 0) begin
      $display("time-out with %0d beats outstanding", expected.size());
      errors++;
    end
    $display("control_stream_rx_tb: %0d beats, %0d malformed packets of %0d, %0d cycles with every slot taken",
             checks, malformed_packets, 2 * PACKETS, full_cycles);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) $fatal(1, "control_stream_rx_tb: %0d errors", errors);
    $finish;
  end

endmodule
