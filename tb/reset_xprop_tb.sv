// ============================================================================
// reset_xprop_tb.sv : reset from unknown state, first handshake
// ============================================================================

`timescale 1ns / 1ps

module reset_xprop_tb;

  import bench_pkg::*;

  localparam real CORE_PERIOD_NS = 0.7407;
  localparam real FAB_PERIOD_NS  = 2.0;

  // Minimum lengths of kex_engine: Interface, section 5
  localparam int POWER_UP_FAB_CYCLES = 8;

  // Outputs must be known once this many edges of their own clock have
  // passed with the resets low: two synchronizer stages, then the registers.
  localparam int SETTLE_EDGES = 3;

  localparam int ACCEPT_LIMIT = 4;
  localparam int ANSWER_LIMIT = 400_000;
  localparam int HELLO_BEATS  = 9;

  localparam logic [31:0] REG_CONTROL = 32'h004;

  localparam logic [15:0] SESSION_TAG = 16'h5A3C;
  localparam logic [23:0] HANDLE      = 24'h0B_1D_2E;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk_core;
  logic clk_fab;

  bench_clocks #(
    .CORE_PERIOD_NS (CORE_PERIOD_NS),
    .FAB_PERIOD_NS  (FAB_PERIOD_NS),
    .FAB_DELAY_NS   (0.318)
  ) u_clocks (
    .clk_core (clk_core),
    .clk_fab  (clk_fab)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         rst_core_n;
  logic         rst_fab_n;
  logic [63:0]  s_axis_tdata;
  logic [7:0]   s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [63:0]  entropy_data;
  logic         entropy_valid;
  logic         entropy_ready;
  logic [511:0] install_data;
  logic         install_valid;
  logic         install_ready;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  // Undefined bus signals are driven unknown, so that the design is seen
  // not to depend on them.
  bench_ahb_master #(
    .IDLE_UNKNOWN (1'b1)
  ) u_host (
    .clk_fab   (clk_fab),
    .rst_fab_n (rst_fab_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  kex_engine dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .entropy_data  (entropy_data),
    .entropy_valid (entropy_valid),
    .entropy_ready (entropy_ready),
    .install_data  (install_data),
    .install_valid (install_valid),
    .install_ready (install_ready),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $error("%0s", message);
  endfunction

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 10;

  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep", "entropy_ready",
    "install_valid", "scan_out", "ahb_hreadyout", "ahb_hresp", "ahb_irq"
  };

  // The first seven are sampled on clk_core, the rest on clk_fab
  localparam int FIRST_FAB_OUTPUT = 7;

  bit     watching;
  int     core_edges;
  int     fab_edges;
  longint core_cycle;
  longint unknown_edges [OUTPUTS];
  longint first_unknown [OUTPUTS];
  longint last_unknown  [OUTPUTS];

  function automatic bit [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(ahb_irq), $isunknown(ahb_hresp), $isunknown(ahb_hreadyout),
            $isunknown(scan_out), $isunknown(install_valid), $isunknown(entropy_ready),
            $isunknown(m_axis_tkeep), $isunknown(m_axis_tlast), $isunknown(m_axis_tvalid),
            $isunknown(s_axis_tready)};
  endfunction

  function automatic void count_unknown(int first, int last, int edge_count);
    bit [OUTPUTS-1:0] unknown;
    unknown = unknown_outputs();
    for (int index = first; index < last; index++) begin
      if (unknown[index]) begin
        if (unknown_edges[index] == 0) first_unknown[index] = edge_count;
        last_unknown[index] = edge_count;
        unknown_edges[index]++;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (watching) begin
      core_edges++;
      if (core_edges > SETTLE_EDGES) count_unknown(0, FIRST_FAB_OUTPUT, core_edges);
    end
  end

  always @(posedge clk_fab) begin
    if (watching) begin
      fab_edges++;
      if (fab_edges > SETTLE_EDGES) count_unknown(FIRST_FAB_OUTPUT, OUTPUTS, fab_edges);
    end
  end

  // Edges are counted on the output's own clock from the fall of the resets
  function automatic void report_unknown();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_edges[index] != 0)
        fail($sformatf("%0s unknown at %0d %0s edges, from edge %0d to edge %0d",
                       OUTPUT_NAMES[index], unknown_edges[index],
                       index < FIRST_FAB_OUTPUT ? "clk_core" : "clk_fab",
                       first_unknown[index], last_unknown[index]));
      else
        $display("known   %0s", OUTPUT_NAMES[index]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Values held in reset
  // --------------------------------------------------------------------------

  bit in_reset;

  always @(posedge clk_core) begin
    if (in_reset && core_edges > SETTLE_EDGES) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || entropy_ready !== 1'b0 || install_valid !== 1'b0)
        fail($sformatf("core edge %0d in reset: tready %b, m_axis_tvalid %b, entropy_ready %b, install_valid %b",
                       core_edges, s_axis_tready, m_axis_tvalid, entropy_ready, install_valid));
    end
  end

  always @(posedge clk_fab) begin
    if (in_reset && fab_edges > SETTLE_EDGES) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("fab edge %0d in reset: hreadyout %b, hresp %b", fab_edges, ahb_hreadyout, ahb_hresp));
    end
  end

  // --------------------------------------------------------------------------
  // Entropy source
  // --------------------------------------------------------------------------

  bit entropy_on;
  int entropy_moves;

  always @(posedge clk_core) begin
    if (!entropy_on) begin
      entropy_valid <= 1'b0;
    end else if (!entropy_valid || entropy_ready) begin
      if (entropy_valid) entropy_moves++;
      entropy_valid <= 1'b1;
      entropy_data  <= {$urandom, $urandom};
    end
  end

  // --------------------------------------------------------------------------
  // ClientHello source
  // --------------------------------------------------------------------------

  logic [63:0] hello [HELLO_BEATS];
  bit          offer;
  int          sent_beats;
  longint      offer_cycle;
  longint      accept_cycle;

  initial begin
    hello[0] = {8'h01, HANDLE, SESSION_TAG, 8'h00, 8'h01};
    for (int beat = 1; beat < HELLO_BEATS; beat++) hello[beat] = {$urandom, $urandom};
  end

  always @(posedge clk_core) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (sent_beats == 0) accept_cycle = core_cycle;
      sent_beats++;
    end
    if (offer && sent_beats < HELLO_BEATS) begin
      if (offer_cycle < 0) offer_cycle = core_cycle;
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= hello[sent_beats];
      s_axis_tkeep  <= 8'hFF;
      s_axis_tlast  <= sent_beats == HELLO_BEATS - 1;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= 'x;
      s_axis_tkeep  <= 'x;
      s_axis_tlast  <= 'x;
    end
  end

  // --------------------------------------------------------------------------
  // Answer monitor
  // --------------------------------------------------------------------------

  int         answer_beats;
  logic [7:0] answer_type;
  longint     answer_cycle;
  bit         answered;

  always @(posedge clk_core) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if ($isunknown(m_axis_tdata))
        fail($sformatf("answer beat %0d has unknown data %016h", answer_beats, m_axis_tdata));
      if (answer_beats == 0) begin
        answer_type = m_axis_tdata[7:0];
        answer_cycle = core_cycle;
        $display("answer header %016h at core cycle %0d", m_axis_tdata, core_cycle);
        if (m_axis_tdata[31:16] !== SESSION_TAG || m_axis_tdata[55:32] !== HANDLE || m_axis_tdata[63:56] !== 8'h01)
          fail($sformatf("answer header %016h does not echo tag %04h and handle %06h", m_axis_tdata, SESSION_TAG, HANDLE));
        if (answer_type !== 8'h02 && answer_type !== 8'h03)
          fail($sformatf("answer of type %02h, neither ServerHello nor Reject", answer_type));
        else if (answer_type === 8'h03)
          fail($sformatf("well-formed ClientHello rejected, reason %02h", m_axis_tdata[15:8]));
      end
      if (m_axis_tlast !== (answer_type === 8'h02 ? answer_beats == HELLO_BEATS - 1 : 1'b1))
        fail($sformatf("answer beat %0d has tlast %b", answer_beats, m_axis_tlast));
      answer_beats++;
      if (m_axis_tlast === 1'b1) answered = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  longint ready_low_cycles;
  bit     enable_sent;

  // The core performs the write before the bus sees its response, so the
  // check ends when the transfer is handed over, not when it completes.
  always @(posedge clk_core) begin
    if (watching && !enable_sent && core_edges > SETTLE_EDGES) begin
      ready_low_cycles++;
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b before CONTROL.ENABLE was written", s_axis_tready));
    end
  end

  initial begin : run
    logic [31:0] unused;
    int          response;

    // Assertions in the design are held off while its reset is unknown.
    $assertoff;

    errors = 0;
    core_cycle = 0;
    offer_cycle = -1;
    accept_cycle = -1;
    answer_cycle = -1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    in_reset = 1'b1;
    watching = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tlast = 'x;
    m_axis_tready = 1'b1;
    entropy_valid = 1'b0;
    entropy_data = 'x;
    install_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    // Power-up reset, both low together. The clocks' settling at time zero
    // can read as a falling edge, so the count starts after the first rising
    // one.
    @(posedge clk_fab);
    repeat (POWER_UP_FAB_CYCLES) @(negedge clk_fab);
    $asserton;
    in_reset = 1'b0;
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    entropy_on = 1'b1;
    $display("resets released at %0.3f ns, core cycle %0d", $realtime, core_cycle);

    // Enable, then the first ClientHello at once
    repeat (2) @(posedge clk_fab);
    enable_sent = 1'b1;
    u_host.transfer(1'b1, REG_CONTROL, 32'h1, 3'd2, unused, response);
    if (response != RESP_OKAY) fail($sformatf("CONTROL write ended with response %0d, not OKAY", response));
    offer = 1'b1;
    $display("CONTROL.ENABLE written at %0.3f ns, core cycle %0d", $realtime, core_cycle);

    fork
      begin
        wait (answered);
      end
      begin
        repeat (ANSWER_LIMIT) @(posedge clk_core);
        fail($sformatf("no answer within %0d core cycles", ANSWER_LIMIT));
      end
    join_any
    disable fork;

    if (accept_cycle < 0) fail("the ClientHello was never accepted");
    else if (accept_cycle - offer_cycle > ACCEPT_LIMIT)
      fail($sformatf("first beat accepted %0d cycles after it was offered", accept_cycle - offer_cycle));

    repeat (8) @(posedge clk_core);
    $display("FIGURE tready_low_cycles_before_enable %0d", ready_low_cycles);
    if (accept_cycle >= 0) $display("FIGURE first_beat_wait_cycles %0d", accept_cycle - offer_cycle);
    if (answer_cycle >= 0) $display("FIGURE answer_cycles %0d", answer_cycle - offer_cycle);
    $display("FIGURE entropy_words %0d", entropy_moves);
    report_unknown();
    if (errors == 0) $display("RESET XPROP PASS");
    else             $display("RESET XPROP FAIL, %0d errors", errors);
    $finish;
  end

endmodule
