// ============================================================================
// slot_release_tb.sv : every slot is taken again after its session ends
// ============================================================================

`timescale 1ns / 1ps

module slot_release_tb;

  import bench_pkg::*;

  localparam logic [31:0] REG_CONTROL  = 32'h004;
  localparam logic [31:0] REG_REPLAY   = 32'h010;
  localparam logic [31:0] REG_INSTALL  = 32'h018;
  localparam logic [31:0] REG_SESSIONS = 32'h01C;
  localparam logic [31:0] REG_SALT0    = 32'h030;

  localparam logic [7:0] TYPE_SERVER_HELLO = 8'h02;
  localparam logic [7:0] TYPE_REJECT       = 8'h03;
  localparam int         F_INSTALL         = 9;
  localparam int         F_BARRIER         = 10;

  localparam int     MAX_BEATS   = 1024;
  localparam int     MAX_PACKETS = 128;
  localparam int     MAX_WORDS   = 1024;
  localparam string  CASE        = "tests/cases/slot_release/slot_release";
  localparam longint WATCHDOG    = 600_000;

  // --------------------------------------------------------------------------
  // Clocks, host and design
  // --------------------------------------------------------------------------

  logic clk_core;
  logic clk_fab;

  bench_clocks u_clocks (
    .clk_core (clk_core),
    .clk_fab  (clk_fab)
  );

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
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic [15:0]  scan_out;

  bench_ahb_master u_host (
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Vectors and scoreboard
  // --------------------------------------------------------------------------

  logic [75:0]   hello_mem   [MAX_BEATS];
  logic [1151:0] expect_mem  [MAX_PACKETS];
  logic [63:0]   entropy_mem [MAX_WORDS];
  logic [31:0]   setup_mem   [32];

  int     beat_count;
  int     packet_count;
  int     errors;
  longint core_cycle;
  int     hello_release;
  int     hello_beat;
  int     hello_packet;
  int     hello_in_packet;
  int     packets_taken;
  int     entropy_limit;
  int     entropy_ptr;
  int     out_beat;
  int     out_index;
  logic [7:0] out_type;
  int     server_hellos;
  int     installs;
  int     rejects;
  bit     packet_reject [MAX_PACKETS];
  int     tag_index     [int];

  function automatic logic [63:0] flags_of(int index);
    return expect_mem[index][63:0];
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR  core cycle %0d: %0s", core_cycle, message);
  endfunction

  function automatic int lookup(logic [15:0] tag, string what);
    if (!tag_index.exists(int'(tag))) begin
      fail($sformatf("%0s with session tag 0x%04h that no ClientHello carried", what, tag));
      return -1;
    end
    return tag_index[int'(tag)];
  endfunction

  // A Reject header carries the ClientHello's tag and handle
  function automatic void accept_output_beat();
    logic [63:0] expected;
    if (out_beat == 0) begin
      out_index = lookup(m_axis_tdata[31:16], "output packet");
      out_type = m_axis_tdata[7:0];
      if (out_index >= 0 && out_type == TYPE_REJECT) begin
        expected = {8'h01, expect_mem[out_index][55:32], expect_mem[out_index][31:16],
                    expect_mem[out_index][7:0], TYPE_REJECT};
        if (expect_mem[out_index][7:0] == 8'h00 || packet_reject[out_index])
          fail($sformatf("unexpected Reject %016h for packet %0d", m_axis_tdata, out_index));
        else if (m_axis_tdata !== expected)
          fail($sformatf("Reject of packet %0d: expected %016h, seen %016h", out_index, expected, m_axis_tdata));
        else
          packet_reject[out_index] = 1'b1;
        rejects++;
      end else if (out_index >= 0 && out_type != TYPE_SERVER_HELLO) begin
        fail($sformatf("output packet of type 0x%02h", out_type));
      end
    end

    if (out_index >= 0 && out_type == TYPE_SERVER_HELLO) begin
      if (expect_mem[out_index][7:0] != 8'h00)
        fail($sformatf("unexpected ServerHello for packet %0d", out_index));
      else if (m_axis_tdata !== expect_mem[out_index][64 + 64 * out_beat +: 64])
        fail($sformatf("ServerHello beat %0d of packet %0d differs", out_beat, out_index));
      if (m_axis_tlast) server_hellos++;
    end

    if (m_axis_tlast) out_beat = 0;
    else              out_beat++;
  endfunction

  function automatic void accept_install();
    int index;
    index = lookup(install_data[487:472], "install record");
    if (index < 0) return;
    if (!flags_of(index)[F_INSTALL])
      fail($sformatf("unexpected install record for packet %0d", index));
    else if (install_data !== expect_mem[index][1151:640])
      fail($sformatf("install record of packet %0d differs", index));
    installs++;
  endfunction

  // --------------------------------------------------------------------------
  // Port agents
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin : agents
    bit hello_moved;
    bit entropy_moved;

    hello_moved = s_axis_tvalid && s_axis_tready;
    entropy_moved = entropy_valid && entropy_ready;
    if (m_axis_tvalid && m_axis_tready) accept_output_beat();
    if (install_valid && install_ready) accept_install();

    if (hello_moved) begin
      if (hello_in_packet == 0) packets_taken++;
      hello_in_packet++;
      if (hello_mem[hello_beat][72]) begin
        hello_packet++;
        hello_in_packet = 0;
      end
      hello_beat++;
    end
    if (!s_axis_tvalid || hello_moved) begin
      if (hello_beat < beat_count && hello_packet < hello_release) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= hello_mem[hello_beat][63:0];
        s_axis_tkeep  <= hello_mem[hello_beat][71:64];
        s_axis_tlast  <= hello_mem[hello_beat][72];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end

    // Words beyond the limit are never offered, so no later session starts
    if (!entropy_valid || entropy_moved) begin
      if (entropy_ptr < entropy_limit) begin
        entropy_valid <= 1'b1;
        entropy_data  <= entropy_mem[entropy_ptr];
        entropy_ptr++;
      end else begin
        entropy_valid <= 1'b0;
      end
    end

    core_cycle <= core_cycle + 1;
    if (core_cycle > WATCHDOG) begin
      fail($sformatf("watchdog: run exceeded %0d core cycles", WATCHDOG));
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int response;
    u_host.transfer(write, address, wdata, 3'd2, rdata, response);
    if (response != RESP_OKAY)
      fail($sformatf("%0s of 0x%03h ended with response %0d", write ? "write" : "read", address, response));
  endtask

  task automatic reg_expect(input logic [31:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(1'b0, address, 32'h0, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%0s: register 0x%03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  function automatic void finish_run();
    $display("SUMMARY ClientHellos taken %0d of %0d, ServerHellos %0d, installs %0d, rejects %0d, errors %0d",
             packets_taken, packet_count, server_hellos, installs, rejects, errors);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic wait_until_taken(input int count, input longint limit, input string what);
    longint deadline;
    deadline = core_cycle + limit;
    while (packets_taken < count && core_cycle < deadline) @(posedge clk_core);
    if (packets_taken < count)
      fail($sformatf("%0s: %0d of %0d ClientHellos taken within %0d cycles", what, packets_taken, count, limit));
  endtask

  initial begin : main
    logic [31:0] unused;
    int          handshakes;

    $assertoff;
    errors = 0;
    core_cycle = 0;
    hello_release = 0;
    hello_beat = 0;
    hello_packet = 0;
    hello_in_packet = 0;
    packets_taken = 0;
    entropy_limit = 0;
    entropy_ptr = 0;
    out_beat = 0;
    out_index = -1;
    server_hellos = 0;
    installs = 0;
    rejects = 0;
    s_axis_tvalid = 1'b0;
    entropy_valid = 1'b0;
    m_axis_tready = 1'b1;
    install_ready = 1'b1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;

    // Vectors
    $readmemh({CASE, "_setup.hex"}, setup_mem);
    beat_count = int'(setup_mem[24]);
    packet_count = int'(setup_mem[25]);
    $readmemh({CASE, "_hello.hex"}, hello_mem, 0, beat_count - 1);
    $readmemh({CASE, "_expect.hex"}, expect_mem, 0, packet_count - 1);
    $readmemh({CASE, "_entropy.hex"}, entropy_mem, 0, int'(setup_mem[26]) - 1);
    handshakes = 0;
    if (beat_count == 0 || beat_count > MAX_BEATS || packet_count > MAX_PACKETS || int'(setup_mem[26]) > MAX_WORDS) begin
      fail("vector files are missing or too large");
    end else begin
      for (int index = 0; index < packet_count; index++) begin
        tag_index[int'(expect_mem[index][31:16])] = index;
        packet_reject[index] = 1'b0;
      end

      // Two replays must meet in one slot for a lost release to show
      while (handshakes < packet_count && !flags_of(handshakes)[F_BARRIER]) handshakes++;
      if (handshakes < 2 || handshakes == packet_count)
        fail($sformatf("vectors hold %0d handshakes before the refill, at least 2 are needed", handshakes));
    end
    if (errors != 0) finish_run();

    // Power-up and configuration
    @(posedge clk_fab);
    repeat (10) @(negedge clk_fab);
    $asserton;
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_fab);
    for (int word = 0; word < 12; word++)
      reg_access(1'b1, REG_SALT0 + 32'(4 * word), setup_mem[word], unused);
    reg_access(1'b1, REG_CONTROL, 32'h1, unused);

    // Handshakes with entropy for exactly their own words
    entropy_limit = 8 * handshakes;
    hello_release = handshakes;
    wait_until_taken(handshakes, 2_000, "handshakes");
    while (installs < handshakes) @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    reg_expect(REG_INSTALL, 32'hFFFF_FFFF, 32'(handshakes), "after the handshakes");
    reg_expect(REG_SESSIONS, 32'h7F, 32'd0, "after the handshakes");
    $display("NOTE   core cycle %0d: %0d handshakes installed", core_cycle, handshakes);

    // Every slot is free again, so the new sessions and the replays are all
    // taken. The new sessions hold their slots, so the replays find no slot
    // but those that the handshakes released, and each gets its own Reject.
    hello_release = packet_count;
    wait_until_taken(packet_count, 1000 * longint'(packet_count - handshakes), "refill");
    while (rejects < handshakes) @(posedge clk_core);
    repeat (2000) @(posedge clk_core);
    for (int index = packet_count - handshakes; index < packet_count; index++)
      if (!packet_reject[index]) fail($sformatf("no Reject for replay %0d", index));
    reg_expect(REG_REPLAY, 32'hFFFF_FFFF, 32'(handshakes), "after the refill");
    reg_expect(REG_SESSIONS, 32'h7F, 32'(packet_count - 2 * handshakes), "after the refill");
    finish_run();
  end

endmodule
