// ============================================================================
// scan_flush_tb.sv : flush of every scan chain, final netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int  CHAINS     = 16;
  localparam real PERIOD_NS  = 5.0;
  localparam int  MARGIN     = 128;
  localparam int  MAX_CYCLES = 8192;
  localparam int  WINDOW     = 64;

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------

  // One word a chain: [15:0] flops, [16] inverting, [17] clocked by clk_fab
  logic [31:0] chain_table [CHAINS];
  int          chain_length [CHAINS];
  bit          chain_inverts [CHAINS];
  bit          chain_on_fab [CHAINS];

  // One word a scan flop, in the order of the probe's state bits:
  // [15:0] position from scan_in, [16] output inverted, [21:17] chain
  localparam int MAX_CELLS = 65536;

  logic [31:0] cell_table [MAX_CELLS];
  int          cell_wrong [CHAINS];
  int          cell_first_wrong [CHAINS];

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Shift runs at 200 MHz on both clocks, in phase
  logic clk_core;
  logic clk_fab;

  initial begin
    clk_core = 1'b0;
    clk_fab  = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = ~clk_core;
      clk_fab  = ~clk_fab;
    end
  end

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

  // Output of every scan flop, by hierarchical name
  scan_cell_probe u_probe ();

  // --------------------------------------------------------------------------
  // Patterns and samples
  // --------------------------------------------------------------------------

  // pattern[c][k] is driven on scan_in[c] before rising edge k, and
  // sample[c][k] is scan_out[c] after it. Each chain has its own random
  // pattern, so that a chain that ends on another's output is caught.
  bit   pattern [CHAINS][MAX_CYCLES + 1];
  logic sample  [CHAINS][MAX_CYCLES + 1];
  int   cycles;

  function automatic logic expected_bit(int source, int length, bit inverts, int cycle);
    int first;
    first = cycle - length + 1;
    if (first < 1) return 1'bx;
    return pattern[source][first] ^ inverts;
  endfunction

  // The source chain, flop count and polarity that explain the last WINDOW
  // samples of a chain, for the report of a failure
  function automatic string explain(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int length = 1; length <= cycles - WINDOW + 1; length++) begin
        for (int inverts = 0; inverts < 2; inverts++) begin
          bit same;
          same = 1'b1;
          for (int cycle = cycles - WINDOW + 1; cycle <= cycles && same; cycle++)
            if (sample[chain][cycle] !== expected_bit(source, length, inverts, cycle)) same = 1'b0;
          if (same)
            return $sformatf("its output follows scan_in[%0d] through %0d flops, %0s",
                             source, length, inverts ? "inverting" : "non-inverting");
        end
      end
    end
    return "its output follows no scan input";
  endfunction

  // Flop k of a chain holds the bit driven before edge cycle - k + 1. A
  // wrong value means the netlist orders the chain differently from the
  // layout database, even where the chain as a whole shifts correctly.
  function automatic void check_cells(int cycle);
    for (int flop = 0; flop < u_probe.count; flop++) begin
      int chain;
      int position;
      chain = int'(cell_table[flop][21:17]);
      position = int'(cell_table[flop][15:0]);
      if (u_probe.state[flop] !== expected_bit(chain, position, cell_table[flop][16], cycle)) begin
        if (cell_wrong[chain] == 0) cell_first_wrong[chain] = position;
        cell_wrong[chain]++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : run
    string table_file;
    string cell_file;
    int    longest;
    int    failed_chains;

    if (!$value$plusargs("chains=%s", table_file) || !$value$plusargs("cells=%s", cell_file)) begin
      $error("no chain or cell table given (+chains=FILE +cells=FILE)");
      $finish;
    end
    $readmemh(cell_file, cell_table, 0, u_probe.count - 1);
    for (int chain = 0; chain < CHAINS; chain++) chain_table[chain] = 'x;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][15:0] == 0) begin
        $error("chain table %0s has no entry for chain %0d", table_file, chain);
        $finish;
      end
      chain_length[chain] = int'(chain_table[chain][15:0]);
      chain_inverts[chain] = chain_table[chain][16];
      chain_on_fab[chain] = chain_table[chain][17];
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $error("chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 1; cycle <= cycles; cycle++)
        pattern[chain][cycle] = 1'($urandom);

    // Shift mode. Functional inputs stay unknown, since the scan enable
    // must hide them.
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tlast = 'x;
    s_axis_tvalid = 'x;
    m_axis_tready = 'x;
    entropy_data = 'x;
    entropy_valid = 'x;
    install_ready = 'x;
    ahb_hsel = 'x;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 'x;
    ahb_hsize = 'x;
    ahb_hburst = 'x;
    ahb_hprot = 'x;
    ahb_hmastlock = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 'x;

    // Inputs change and outputs are read on falling edges
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][1];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample[chain][cycle] = scan_out[chain];
        if (cycle < cycles) scan_in[chain] = pattern[chain][cycle + 1];
      end
      if (cycle > cycles - WINDOW) check_cells(cycle);
    end

    // Each output stays unknown until the first pattern bit has crossed the
    // whole chain, and follows the pattern from then on.
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int early;
      int wrong;
      int first_wrong;
      early = 0;
      wrong = 0;
      first_wrong = 0;
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        if (cycle < chain_length[chain]) begin
          if (!$isunknown(sample[chain][cycle])) early++;
        end else if (sample[chain][cycle] !== expected_bit(chain, chain_length[chain], chain_inverts[chain], cycle)) begin
          if (wrong == 0) first_wrong = cycle;
          wrong++;
        end
      end
      $display("chain %2d  %0s  %4d flops  %0s  output known early %0d, wrong %0d of %0d, flops wrong %0d",
               chain, chain_on_fab[chain] ? "clk_fab " : "clk_core", chain_length[chain],
               chain_inverts[chain] ? "inverting    " : "non-inverting",
               early, wrong, cycles - chain_length[chain] + 1, cell_wrong[chain]);
      if (early != 0 || wrong != 0) begin
        failed_chains++;
        $error("chain %0d fails at its output, first wrong bit after edge %0d: %0s", chain, first_wrong, explain(chain));
      end else if (cell_wrong[chain] != 0) begin
        failed_chains++;
        $error("chain %0d shifts correctly but its flops are out of order, first at position %0d",
               chain, cell_first_wrong[chain]);
      end
    end

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE shift_cycles %0d", cycles);
    $display("FIGURE scan_flops %0d", u_probe.count);
    $display("FIGURE failed_chains %0d", failed_chains);
    if (failed_chains == 0) $display("SCAN FLUSH PASS");
    else                    $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule
