// ============================================================================
// ahb_bridge_tb.sv : bridge and register file testbench, two clocks
// ============================================================================

module ahb_bridge_tb;

  timeunit 1ps;
  timeprecision 10fs;

  parameter int LANES = 4;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  localparam realtime CORE_PERIOD     = 740.7;
  localparam realtime SLOW_PERIOD     = 7407.0;
  localparam realtime FAB_PERIOD      = 2000.0;
  localparam realtime FAB_DRIVE       = 100.0;
  localparam realtime CORE_DRIVE      = 50.0;
  localparam realtime SWEEP_STEP      = 230.0;
  localparam realtime SWEEP_END       = 21000.0;
  localparam realtime SLOW_SWEEP_END  = 60000.0;
  localparam realtime PHASE_STEP      = 247.0;
  localparam int      PHASES          = 3;
  localparam int      SWEEP_LEAD      = 3;
  localparam realtime RELEASE_FIRST   = 100.0;
  localparam realtime RELEASE_STEP    = 100.0;
  localparam realtime RELEASE_LAST    = 1900.0;
  localparam int      REQUEST_LEAD    = 10;
  localparam realtime REQUEST_STEP    = 25.0;
  localparam realtime CORE_RESET_LOW  = 12000.0;
  localparam realtime CORE_RESET_END  = 3000.0;
  localparam realtime FAB_RESET_GAP   = 300.0;
  localparam int      FAB_RESET_LOW   = 9;
  localparam int      POWER_UP_FILLS  = 6;
  localparam int      POWER_UP_WATCH  = 12;
  localparam realtime WATCHDOG        = 1_000_000_000.0;

  // --------------------------------------------------------------------------
  // Register offsets
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CONTROL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h00C;
  localparam logic [11:0] ADDR_REPLAY_COUNT    = 12'h010;
  localparam logic [11:0] ADDR_MALFORMED_COUNT = 12'h014;
  localparam logic [11:0] ADDR_INSTALL_COUNT   = 12'h018;
  localparam logic [11:0] ADDR_SESSIONS        = 12'h01C;
  localparam logic [11:0] ADDR_LANE_STATUS0    = 12'h020;
  localparam logic [11:0] ADDR_LANE_STATUS1    = 12'h024;
  localparam logic [11:0] ADDR_HKDF_SALT0      = 12'h030;
  localparam logic [11:0] ADDR_HKDF_SALT2      = 12'h038;

  localparam logic [31:0] ID_VALUE = {8'h01, 8'd64, 8'd16, 8'(LANES)};

  typedef enum int {
    RESULT_OKAY,
    RESULT_ERROR,
    RESULT_ABORTED
  } result_t;

  typedef enum int {
    EVENT_REPLAY,
    EVENT_MALFORMED,
    EVENT_ZERO_SECRET,
    EVENT_INSTALL
  } event_kind_t;

  typedef enum int {
    RESET_CORE,
    RESET_FAB,
    RESET_BOTH
  } reset_kind_t;

  typedef logic [42:0] access_key_t;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic    clk_core;
  logic    clk_fab;
  realtime core_period;
  realtime core_shift;
  int      fab_phase;

  // A shift delays the core clock once, which moves its phase
  initial begin
    core_period = CORE_PERIOD;
    core_shift  = 0.0;
    clk_core    = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      if (core_shift > 0.0) begin
        #(core_shift);
        core_shift = 0.0;
      end
    end
  end

  initial begin
    clk_fab = 1'b0;
    if (!$value$plusargs("fab_phase=%d", fab_phase)) begin
      fab_phase = 0;
    end
    #(1.0 * fab_phase);
    forever begin
      #(FAB_PERIOD / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic               rst_core_n;
  logic               rst_fab_n;
  logic               rst_core;
  logic               rst_fab;

  logic               ahb_hsel;
  logic [31:0]        ahb_haddr;
  logic [1:0]         ahb_htrans;
  logic               ahb_hwrite;
  logic [2:0]         ahb_hsize;
  logic [2:0]         ahb_hburst;
  logic [3:0]         ahb_hprot;
  logic               ahb_hmastlock;
  logic [31:0]        ahb_hwdata;
  logic               ahb_hready;
  logic               ahb_hreadyout;
  logic               ahb_hresp;
  logic [31:0]        ahb_hrdata;
  logic               ahb_irq;

  logic               reg_valid;
  logic               reg_write;
  logic [9:0]         reg_addr;
  logic [31:0]        reg_wdata;
  logic [31:0]        reg_rdata;
  logic               irq_core;

  logic               event_replay;
  logic               event_malformed;
  logic               event_zero_secret;
  logic               event_install;
  logic [6:0]         sessions_in_use;
  logic [5*LANES-1:0] lane_busy_count;
  logic               enable;
  logic [383:0]       salt;

  // Another subordinate can hold the bus ready low in its own data phase
  bit foreign_active;
  bit foreign_ready;

  assign ahb_hready = foreign_active ? foreign_ready : ahb_hreadyout;

  reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .test_mode   (1'b0),
    .rst         (rst_core)
  );

  reset_sync u_reset_fab (
    .clk         (clk_fab),
    .rst_n_async (rst_fab_n),
    .test_mode   (1'b0),
    .rst         (rst_fab)
  );

  ahb_bridge u_bridge (
    .clk_fab       (clk_fab),
    .rst_fab       (rst_fab),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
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

  register_file #(.LANES(LANES)) u_regs (
    .clk               (clk_core),
    .rst               (rst_core),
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

  // --------------------------------------------------------------------------
  // Failure count
  // --------------------------------------------------------------------------

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0.0f ps: %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard of accesses
  // --------------------------------------------------------------------------

  int          issued_count    [access_key_t];
  int          performed_count [access_key_t];
  realtime     performed_time  [access_key_t];
  bit          launched        [access_key_t];
  int          strobe_count;
  access_key_t last_key;
  logic [31:0] last_rdata;
  realtime     last_core_reset;
  logic [31:0] salt_model [12];
  access_key_t monitor_key;

  function automatic access_key_t access_key(input logic write, input logic [9:0] word,
                                             input logic [31:0] data);
    return {write, word, write ? data : 32'h0};
  endfunction

  function automatic int issued_of(input access_key_t key);
    return issued_count.exists(key) ? issued_count[key] : 0;
  endfunction

  function automatic int performed_of(input access_key_t key);
    return performed_count.exists(key) ? performed_count[key] : 0;
  endfunction

  // Performed accesses, seen where the register file samples them. Strobes
  // from the random state before the power-up reset are not judged.
  bit core_reset_done;

  always @(posedge clk_core) begin
    if (rst_core === 1'b1) begin
      last_core_reset = $realtime;
      for (int word = 0; word < 12; word++) begin
        salt_model[word] = '0;
      end
    end
    if (core_reset_done && reg_valid === 1'b1 && rst_core === 1'b0) begin
      monitor_key = access_key(reg_write, reg_addr, reg_wdata);
      strobe_count++;
      performed_count[monitor_key] = performed_of(monitor_key) + 1;
      performed_time[monitor_key]  = $realtime;
      if (performed_count[monitor_key] > issued_of(monitor_key)) begin
        fail($sformatf("access write=%0b word=0x%03h data=0x%08h performed %0d times, issued %0d",
                       reg_write, reg_addr, reg_wdata, performed_count[monitor_key],
                       issued_of(monitor_key)));
      end
      last_key   = monitor_key;
      last_rdata = reg_rdata;
      if (reg_write && reg_addr >= 10'd12 && reg_addr < 10'd24) begin
        salt_model[4'(reg_addr - 10'd12)] = reg_wdata;
      end
    end
  end

  // The holding registers change only when a request is launched
  always @(posedge clk_fab) begin
    if (reg_write === 1'b1) begin
      launched[access_key(1'b1, reg_addr, reg_wdata)] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  bit      x_check;
  bit      fab_reset_seen;
  bit      reset_transfer;
  bit      state_deposited;
  realtime irq_change_time;

  // A transfer taken while the synchronized reset is high is held, then
  // served or answered with ERROR, and its wait states can fall in the
  // last cycles of the reset. Its own tests judge it. Without one the
  // outputs must be idle. A deposited power-up state is judged only once
  // the reset has ended.
  always @(posedge clk_fab) begin
    if (x_check && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) begin
      fail("X on ahb_hreadyout, ahb_hresp or ahb_irq");
    end
    if (fab_reset_seen && !state_deposited &&
        (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("bus outputs not idle after a fab reset edge");
    end
    if (rst_fab !== 1'b1) begin
      reset_transfer = 1'b0;
    end else if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
      reset_transfer = 1'b1;
    end
    fab_reset_seen = (rst_fab === 1'b1) && !reset_transfer;
  end

  always @(posedge clk_core) begin
    if (core_reset_done && rst_core === 1'b1 && reg_valid === 1'b1) begin
      fail("access strobe during the core reset");
    end
  end

  always @(ahb_irq) begin
    irq_change_time = $realtime;
  end

  // --------------------------------------------------------------------------
  // Bus manager
  // --------------------------------------------------------------------------

  realtime fab_edge_time;

  always @(posedge clk_fab) begin
    fab_edge_time = $realtime;
  end

  task automatic fab_cycle();
    @(posedge clk_fab);
    #(FAB_DRIVE);
  endtask

  task automatic fab_align();
    realtime since_edge;
    since_edge = $realtime - fab_edge_time;
    if (since_edge < FAB_DRIVE - 1.0 || since_edge > FAB_DRIVE + 1.0) begin
      fab_cycle();
    end
  endtask

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Drives the address phase at once and returns at the start of the last
  // cycle of the data phase. With reset_ends clear the manager is not reset
  // together with the bridge, and keeps its transfer through rst_fab.
  task automatic ahb_transfer(
    input  bit          reset_ends,
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [2:0]  size,
    input  logic        sequential,
    input  logic [31:0] wdata,
    output result_t     result,
    output logic [31:0] rdata,
    output int          waits
  );
    access_key_t key;
    int          performed_before;
    bit          accepted;
    bit          error_first;
    int          performed_now;

    key   = access_key(write, addr[11:2], wdata);
    rdata = '0;
    waits = 0;

    // Address phase
    ahb_hsel      = 1'b1;
    ahb_htrans    = sequential ? 2'b11 : 2'b10;
    ahb_haddr     = {20'($urandom()), addr};
    ahb_hwrite    = write;
    ahb_hsize     = size;
    ahb_hburst    = 3'($urandom());
    ahb_hprot     = 4'($urandom());
    ahb_hmastlock = 1'($urandom());
    accepted      = 1'b0;
    while (!accepted) begin
      if (reset_ends && rst_fab !== 1'b0) begin
        bus_idle();
        result = RESULT_ABORTED;
        return;
      end
      accepted = ahb_hready;
      fab_cycle();
    end
    performed_before = performed_of(key);
    if (size == 3'd2) begin
      issued_count[key] = issued_of(key) + 1;
    end

    // Data phase
    bus_idle();
    ahb_hwdata  = wdata;
    error_first = 1'b0;
    forever begin
      if (reset_ends && rst_fab !== 1'b0) begin
        result = RESULT_ABORTED;
        return;
      end
      if (error_first && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response without its second cycle");
      end
      if (ahb_hreadyout) begin
        break;
      end
      error_first = ahb_hresp;
      waits++;
      fab_cycle();
    end
    if (ahb_hresp && !error_first) begin
      fail("ERROR response without its first cycle");
    end
    result        = ahb_hresp ? RESULT_ERROR : RESULT_OKAY;
    rdata         = ahb_hrdata;
    performed_now = performed_of(key) - performed_before;

    // Response against what the core did
    if (size != 3'd2) begin
      if (result != RESULT_ERROR) begin
        fail($sformatf("size %0d at 0x%03h not answered with ERROR", size, addr));
      end
    end else if (result == RESULT_OKAY) begin
      if (performed_now != 1) begin
        fail($sformatf("OKAY at 0x%03h, performed %0d times", addr, performed_now));
      end
      if (!write && (last_key != key || rdata !== last_rdata)) begin
        fail($sformatf("read 0x%03h returned 0x%08h, the core gave 0x%08h", addr, rdata,
                       last_rdata));
      end
    end else if (performed_now != 0 && performed_time[key] > last_core_reset) begin
      fail($sformatf("ERROR at 0x%03h after the access was performed", addr));
    end
  endtask

  // Starts at a cycle start, so that it overlaps the previous data phase
  task automatic ahb_access(
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [2:0]  size,
    input  logic        sequential,
    input  logic [31:0] wdata,
    output result_t     result,
    output logic [31:0] rdata
  );
    int waits;
    fab_align();
    ahb_transfer(1'b1, write, addr, size, sequential, wdata, result, rdata, waits);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    result_t     result;
    logic [31:0] rdata;
    ahb_access(1'b1, addr, 3'd2, 1'b0, data, result, rdata);
    if (result != RESULT_OKAY) begin
      fail($sformatf("write 0x%03h not answered OKAY", addr));
    end
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected);
    result_t     result;
    logic [31:0] rdata;
    ahb_access(1'b0, addr, 3'd2, 1'b0, $urandom(), result, rdata);
    if (result != RESULT_OKAY) begin
      fail($sformatf("read 0x%03h not answered OKAY", addr));
    end else if (rdata !== expected) begin
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, rdata, expected));
    end
  endtask

  // Ready of the other subordinate, updated ahead of the manager
  int   foreign_wait;
  event foreign_start;

  initial begin
    foreign_active = 1'b0;
    foreign_ready  = 1'b0;
    forever begin
      @(foreign_start);
      @(posedge clk_fab);
      #(FAB_DRIVE / 2.0);
      foreign_ready  = 1'b0;
      foreign_active = 1'b1;
      repeat (foreign_wait) begin
        @(posedge clk_fab);
        #(FAB_DRIVE / 2.0);
      end
      foreign_ready = 1'b1;
      @(posedge clk_fab);
      #(FAB_DRIVE / 2.0);
      foreign_active = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Core-side stimulus
  // --------------------------------------------------------------------------

  task automatic set_event(input event_kind_t kind, input logic value);
    case (kind)
      EVENT_REPLAY:      event_replay      = value;
      EVENT_MALFORMED:   event_malformed   = value;
      EVENT_ZERO_SECRET: event_zero_secret = value;
      default:           event_install     = value;
    endcase
  endtask

  task automatic core_cycle();
    @(posedge clk_core);
    #(CORE_DRIVE);
  endtask

  // Event held high for a number of consecutive clk_core cycles
  task automatic pulse_event(input event_kind_t kind, input int cycles);
    core_cycle();
    set_event(kind, 1'b1);
    repeat (cycles) begin
      core_cycle();
    end
    set_event(kind, 1'b0);
  endtask

  // The event is raised in the very cycle of the clearing write's strobe
  bit          inject_armed;
  event_kind_t inject_kind;

  initial begin
    inject_armed = 1'b0;
    forever begin
      core_cycle();
      if (inject_armed && reg_valid === 1'b1 && reg_write && reg_addr == ADDR_STATUS[11:2]) begin
        inject_armed = 1'b0;
        set_event(inject_kind, 1'b1);
        core_cycle();
        set_event(inject_kind, 1'b0);
      end
    end
  end

  task automatic clear_status_with_event(input logic [31:0] clear_bits,
                                         input event_kind_t kind);
    inject_kind  = kind;
    inject_armed = 1'b1;
    write_reg(ADDR_STATUS, clear_bits);
    if (inject_armed) begin
      fail("event not raised with the clearing write");
    end
    inject_armed = 1'b0;
  endtask

  // Interrupt must follow its cause within four clk_fab cycles
  task automatic check_irq(input logic expected, input realtime cause_time, input string what);
    repeat (5) begin
      @(posedge clk_fab);
    end
    #(FAB_DRIVE);
    if (ahb_irq !== expected) begin
      fail($sformatf("ahb_irq is %0b after %s", ahb_irq, what));
    end else if (irq_change_time - cause_time > 4.0 * FAB_PERIOD) begin
      fail($sformatf("ahb_irq took %0.1f ps after %s", irq_change_time - cause_time, what));
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  logic [31:0] data_serial;

  function automatic logic [31:0] next_data();
    data_serial++;
    return data_serial;
  endfunction

  task automatic test_reset_values();
    check_reg(ADDR_ID, ID_VALUE);
    for (int offset = 4; offset < 128; offset += 4) begin
      check_reg(12'(offset), 32'h0);
    end
    check_reg(12'h3FC, 32'h0);
    check_reg(12'h800, 32'h0);
    check_reg(12'hFFC, 32'h0);
  endtask

  task automatic test_idle_busy();
    int strobes_before;
    strobes_before = strobe_count;
    fab_align();
    ahb_hsel  = 1'b1;
    ahb_haddr = {20'h0, ADDR_CONTROL};
    ahb_hsize = 3'd2;
    ahb_hwrite = 1'b1;
    for (int cycle = 0; cycle < 6; cycle++) begin
      ahb_htrans = (cycle < 3) ? 2'b00 : 2'b01;
      fab_cycle();
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
      end
    end
    bus_idle();
    repeat (20) begin
      fab_cycle();
    end
    if (strobe_count != strobes_before) begin
      fail("IDLE or BUSY transfer reached the core");
    end
  endtask

  task automatic test_read_write();
    result_t     result;
    logic [31:0] rdata;

    // Control and interrupt enables
    write_reg(ADDR_CONTROL, 32'hFFFF_FFFF);
    check_reg(ADDR_CONTROL, 32'h0000_0001);
    if (enable !== 1'b1) begin
      fail("CONTROL.ENABLE not driven");
    end
    write_reg(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_reg(ADDR_CONTROL, 32'h0);
    if (enable !== 1'b0) begin
      fail("CONTROL.ENABLE not cleared");
    end
    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_reg(ADDR_IRQ_ENABLE, 32'h0000_FF00);
    write_reg(ADDR_IRQ_ENABLE, 32'h0000_A500);
    check_reg(ADDR_IRQ_ENABLE, 32'h0000_A500);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    check_reg(ADDR_IRQ_ENABLE, 32'h0);

    // Salt as one burst, byte n holding n
    for (int word = 0; word < 12; word++) begin
      ahb_access(1'b1, ADDR_HKDF_SALT0 + 12'(4 * word), 3'd2, word != 0,
                 32'h0302_0100 + 32'h0404_0404 * word, result, rdata);
      if (result != RESULT_OKAY) begin
        fail("salt write not answered OKAY");
      end
    end
    for (int word = 0; word < 12; word++) begin
      check_reg(ADDR_HKDF_SALT0 + 12'(4 * word), 32'h0302_0100 + 32'h0404_0404 * word);
    end
    fab_cycle();
    for (int index = 0; index < 48; index++) begin
      if (salt[8*index +: 8] !== 8'(index)) begin
        fail($sformatf("salt byte %0d is 0x%02h", index, salt[8*index +: 8]));
      end
    end

    // Read-only and unlisted addresses ignore writes
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    write_reg(ADDR_REPLAY_COUNT, 32'h1234_5678);
    write_reg(ADDR_MALFORMED_COUNT, 32'h1234_5678);
    write_reg(ADDR_INSTALL_COUNT, 32'h1234_5678);
    write_reg(ADDR_SESSIONS, 32'hFFFF_FFFF);
    write_reg(ADDR_LANE_STATUS0, 32'hFFFF_FFFF);
    write_reg(ADDR_LANE_STATUS1, 32'hFFFF_FFFF);
    write_reg(ADDR_STATUS, 32'hFFFF_00FF);
    write_reg(12'h028, 32'hFFFF_FFFF);
    write_reg(12'h02C, 32'hFFFF_FFFF);
    write_reg(12'h060, 32'hFFFF_FFFF);
    write_reg(12'hFFC, 32'hFFFF_FFFF);
    check_reg(ADDR_ID, ID_VALUE);
    check_reg(ADDR_REPLAY_COUNT, 32'h0);
    check_reg(ADDR_MALFORMED_COUNT, 32'h0);
    check_reg(ADDR_INSTALL_COUNT, 32'h0);
    check_reg(ADDR_SESSIONS, 32'h0);
    check_reg(ADDR_LANE_STATUS0, 32'h0);
    check_reg(ADDR_LANE_STATUS1, 32'h0);
    check_reg(ADDR_STATUS, 32'h0);
    check_reg(12'h028, 32'h0);
    check_reg(12'h02C, 32'h0);
    check_reg(12'h060, 32'h0);
    check_reg(12'hFFC, 32'h0);
    check_reg(ADDR_HKDF_SALT0 + 12'h02C, 32'h2F2E_2D2C);
  endtask

  task automatic test_inputs();
    logic [63:0] lane_expected;

    sessions_in_use = 7'd37;
    check_reg(ADDR_SESSIONS, 32'd37);
    check_reg(ADDR_STATUS, 32'h1);
    sessions_in_use = 7'd64;
    check_reg(ADDR_SESSIONS, 32'd64);
    check_reg(ADDR_STATUS, 32'h1);
    sessions_in_use = 7'd0;
    check_reg(ADDR_STATUS, 32'h0);

    lane_expected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy_count[5*lane +: 5] = 5'(16 - 3 * lane);
      lane_expected[8*lane +: 8]   = 8'(16 - 3 * lane);
    end
    check_reg(ADDR_LANE_STATUS0, lane_expected[31:0]);
    check_reg(ADDR_LANE_STATUS1, lane_expected[63:32]);
    lane_busy_count = '1;
    lane_expected   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_expected[8*lane +: 8] = 8'h1F;
    end
    check_reg(ADDR_LANE_STATUS0, lane_expected[31:0]);
    check_reg(ADDR_LANE_STATUS1, lane_expected[63:32]);
    lane_busy_count = '0;
  endtask

  task automatic test_counters_and_flags();
    pulse_event(EVENT_REPLAY, 1);
    pulse_event(EVENT_REPLAY, 1);
    pulse_event(EVENT_REPLAY, 4);
    pulse_event(EVENT_MALFORMED, 5);
    pulse_event(EVENT_INSTALL, 2);
    pulse_event(EVENT_INSTALL, 1);
    check_reg(ADDR_REPLAY_COUNT, 32'd6);
    check_reg(ADDR_MALFORMED_COUNT, 32'd5);
    check_reg(ADDR_INSTALL_COUNT, 32'd3);
    check_reg(ADDR_STATUS, 32'h100);
    pulse_event(EVENT_ZERO_SECRET, 1);
    check_reg(ADDR_STATUS, 32'h300);
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high with no enable");
    end

    // Write one to clear
    write_reg(ADDR_STATUS, 32'h0000_0000);
    check_reg(ADDR_STATUS, 32'h300);
    write_reg(ADDR_STATUS, 32'h0000_0100);
    check_reg(ADDR_STATUS, 32'h200);
    write_reg(ADDR_STATUS, 32'hFFFF_FEFF);
    check_reg(ADDR_STATUS, 32'h0);

    // Set wins over a clear in the same cycle
    pulse_event(EVENT_MALFORMED, 1);
    pulse_event(EVENT_ZERO_SECRET, 1);
    clear_status_with_event(32'h300, EVENT_MALFORMED);
    check_reg(ADDR_STATUS, 32'h100);
    check_reg(ADDR_MALFORMED_COUNT, 32'd7);
    pulse_event(EVENT_ZERO_SECRET, 1);
    clear_status_with_event(32'h300, EVENT_ZERO_SECRET);
    check_reg(ADDR_STATUS, 32'h200);
    clear_status_with_event(32'h300, EVENT_REPLAY);
    check_reg(ADDR_STATUS, 32'h0);
    check_reg(ADDR_REPLAY_COUNT, 32'd7);
    clear_status_with_event(32'h100, EVENT_ZERO_SECRET);
    check_reg(ADDR_STATUS, 32'h200);
    write_reg(ADDR_STATUS, 32'h200);
    check_reg(ADDR_STATUS, 32'h0);
  endtask

  task automatic test_interrupt();
    realtime cause_time;

    write_reg(ADDR_IRQ_ENABLE, 32'h0000_0100);
    fab_cycle();
    pulse_event(EVENT_MALFORMED, 1);
    cause_time = $realtime - CORE_DRIVE;
    check_irq(1'b1, cause_time, "MALFORMED set");
    write_reg(ADDR_STATUS, 32'h100);
    cause_time = performed_time[access_key(1'b1, ADDR_STATUS[11:2], 32'h100)];
    check_irq(1'b0, cause_time, "MALFORMED cleared");

    write_reg(ADDR_IRQ_ENABLE, 32'h0000_0200);
    fab_cycle();
    pulse_event(EVENT_ZERO_SECRET, 1);
    cause_time = $realtime - CORE_DRIVE;
    check_irq(1'b1, cause_time, "ZERO_SECRET set");
    write_reg(ADDR_IRQ_ENABLE, 32'h0000_FC00);
    cause_time = performed_time[access_key(1'b1, ADDR_IRQ_ENABLE[11:2], 32'h0000_FC00)];
    check_irq(1'b0, cause_time, "enable removed");
    write_reg(ADDR_IRQ_ENABLE, 32'h0000_0300);
    cause_time = performed_time[access_key(1'b1, ADDR_IRQ_ENABLE[11:2], 32'h0000_0300)];
    check_irq(1'b1, cause_time, "enable restored");
    write_reg(ADDR_STATUS, 32'h300);
    cause_time = performed_time[access_key(1'b1, ADDR_STATUS[11:2], 32'h300)];
    check_irq(1'b0, cause_time, "ZERO_SECRET cleared");
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // Our address phase waits out another subordinate's wait states, with
  // that transfer's write data still on the bus
  task automatic test_foreign_wait();
    result_t     result;
    logic [31:0] rdata;

    for (int waits = 0; waits < 4; waits++) begin
      fab_align();
      fab_cycle();
      foreign_wait = waits;
      ahb_hwdata   = 32'hDEAD_BEEF;
      ->foreign_start;
      fab_cycle();
      ahb_access(1'b1, ADDR_HKDF_SALT0 + 12'h008, 3'd2, 1'b0, 32'h5A5A_0000 + waits, result,
                 rdata);
      if (result != RESULT_OKAY) begin
        fail("write after another subordinate's wait states not answered OKAY");
      end
      check_reg(ADDR_HKDF_SALT0 + 12'h008, 32'h5A5A_0000 + waits);
    end
  endtask

  task automatic test_size_errors();
    result_t     result;
    logic [31:0] rdata;
    int          strobes_before;

    write_reg(ADDR_CONTROL, 32'h1);
    write_reg(ADDR_HKDF_SALT0 + 12'h014, 32'hC0DE_0005);
    fab_cycle();
    strobes_before = strobe_count;
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_access(1'b1, ADDR_CONTROL, 3'(size), 1'b0, 32'h0, result, rdata);
        ahb_access(1'b1, ADDR_HKDF_SALT0 + 12'h014, 3'(size), 1'b0, 32'h0, result, rdata);
        ahb_access(1'b0, ADDR_ID, 3'(size), 1'b0, 32'h0, result, rdata);
      end
    end
    fab_cycle();
    repeat (10) begin
      fab_cycle();
    end
    if (strobe_count != strobes_before) begin
      fail("an access of the wrong size reached the core");
    end
    check_reg(ADDR_CONTROL, 32'h1);
    check_reg(ADDR_HKDF_SALT0 + 12'h014, 32'hC0DE_0005);

    // ERROR, then a word access in its second cycle
    ahb_access(1'b1, ADDR_CONTROL, 3'd1, 1'b0, 32'h0, result, rdata);
    ahb_access(1'b0, ADDR_CONTROL, 3'd2, 1'b0, 32'h0, result, rdata);
    if (result != RESULT_OKAY || rdata !== 32'h1) begin
      fail("word read right after an ERROR failed");
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset sweep
  // --------------------------------------------------------------------------

  int sweep_okay     [3];
  int sweep_error    [3];
  int sweep_aborted  [3];
  int sweep_launched [3];
  int sweep_done     [3];
  int sweep_waited;

  reset_kind_t reset_kind;
  realtime     reset_offset;
  bit          reset_busy;
  event        reset_start;

  initial begin
    reset_busy = 1'b0;
    forever begin
      @(reset_start);
      #(reset_offset);
      assert_reset(reset_kind);
      reset_busy = 1'b0;
    end
  end

  task automatic assert_reset(input reset_kind_t kind);
    case (kind)
      RESET_CORE: begin
        rst_core_n = 1'b0;
        #(4.0 * core_period);
        rst_core_n = 1'b1;
      end
      RESET_FAB: begin
        rst_fab_n = 1'b0;
        #(4.0 * FAB_PERIOD);
        rst_fab_n = 1'b1;
      end
      default: begin
        rst_core_n = 1'b0;
        rst_fab_n  = 1'b0;
        #(8.0 * FAB_PERIOD);
        rst_core_n = 1'b1;
        rst_fab_n  = 1'b1;
      end
    endcase
  endtask

  task automatic readback_salt(input int word, input logic [31:0] expected, input string what);
    check_reg(ADDR_HKDF_SALT0 + 12'(4 * word), expected);
    if (salt_model[word] !== expected) begin
      fail($sformatf("%s: salt word %0d model 0x%08h, expected 0x%08h", what, word,
                     salt_model[word], expected));
    end
  endtask

  task automatic reset_case(input reset_kind_t kind, input realtime offset, input int serial);
    int          target_word;
    int          follow_word;
    logic [31:0] target_data;
    logic [31:0] follow_data;
    logic [31:0] target_before;
    access_key_t target_key;
    access_key_t follow_key;
    result_t     target_result;
    result_t     follow_result;
    logic [31:0] rdata;
    int          target_performed;
    logic [31:0] target_expected;
    string       what;

    target_word   = serial % 12;
    follow_word   = (serial + 5) % 12;
    target_data   = next_data();
    follow_data   = next_data();
    target_key    = access_key(1'b1, 10'(12 + target_word), target_data);
    follow_key    = access_key(1'b1, 10'(12 + follow_word), follow_data);
    target_before = salt_model[target_word];
    what          = $sformatf("%s reset at %0.0f ps from the address phase", kind.name(),
                              offset - SWEEP_LEAD * FAB_PERIOD);

    // Write, with the reset asserted somewhere across it
    fab_align();
    reset_kind   = kind;
    reset_offset = offset;
    reset_busy   = 1'b1;
    ->reset_start;
    repeat (SWEEP_LEAD) begin
      fab_cycle();
    end
    ahb_access(1'b1, ADDR_HKDF_SALT0 + 12'(4 * target_word), 3'd2, 1'b0, target_data,
               target_result, rdata);
    wait (reset_busy == 1'b0);

    // Next access in the first clk_fab cycle after the reset
    fab_cycle();
    while (rst_fab !== 1'b0) begin
      fab_cycle();
    end
    if (launched.exists(target_key) && performed_of(target_key) == 0) begin
      sweep_waited++;
    end
    ahb_access(1'b1, ADDR_HKDF_SALT0 + 12'(4 * follow_word), 3'd2, 1'b0, follow_data,
               follow_result, rdata);
    fab_cycle();
    repeat (8) begin
      fab_cycle();
    end

    // Each access performed at most once, and only if it was passed on
    target_performed = performed_of(target_key);
    if (target_performed > 1 || performed_of(follow_key) > 1) begin
      fail($sformatf("%s: access performed twice", what));
    end
    if (target_performed != 0 && !launched.exists(target_key)) begin
      fail($sformatf("%s: access performed without being launched", what));
    end
    case (kind)
      RESET_CORE: begin
        if (target_result == RESULT_ABORTED) begin
          fail($sformatf("%s: bus transfer ended by a core reset", what));
        end
        if (follow_result == RESULT_ABORTED) begin
          fail($sformatf("%s: next access ended without a response", what));
        end
      end
      RESET_FAB: begin
        if (target_result == RESULT_ERROR) begin
          fail($sformatf("%s: ERROR without a core reset", what));
        end
        if (follow_result != RESULT_OKAY) begin
          fail($sformatf("%s: next access not answered OKAY", what));
        end
        if (launched.exists(target_key) && target_performed != 1) begin
          fail($sformatf("%s: launched access performed %0d times", what, target_performed));
        end
        if (target_performed == 1 && performed_of(follow_key) == 1 &&
            performed_time[target_key] > performed_time[follow_key]) begin
          fail($sformatf("%s: next access overtook the pending one", what));
        end
      end
      default: begin
        if (follow_result == RESULT_ABORTED) begin
          fail($sformatf("%s: next access ended without a response", what));
        end
      end
    endcase
    if (target_result == RESULT_ERROR && target_performed != 0 &&
        performed_time[target_key] > last_core_reset) begin
      fail($sformatf("%s: access answered ERROR left its effect", what));
    end

    // Register contents
    target_expected = salt_model[target_word];
    if (kind == RESET_FAB) begin
      if (target_performed == 1) begin
        target_expected = target_data;
      end else begin
        target_expected = target_before;
      end
    end
    if (target_result == RESULT_ERROR && target_expected === target_data) begin
      fail($sformatf("%s: access answered ERROR is visible", what));
    end
    if (follow_result == RESULT_OKAY && salt_model[follow_word] !== follow_data) begin
      fail($sformatf("%s: next access not in the register", what));
    end
    readback_salt(target_word, target_expected, what);
    readback_salt(follow_word, salt_model[follow_word], what);

    // Coverage of outcomes
    case (target_result)
      RESULT_OKAY:  sweep_okay[kind]++;
      RESULT_ERROR: sweep_error[kind]++;
      default:      sweep_aborted[kind]++;
    endcase
    if (target_result == RESULT_ABORTED && launched.exists(target_key)) begin
      sweep_launched[kind]++;
    end
    sweep_done[kind]++;
  endtask

  task automatic test_reset_sweep(input reset_kind_t kind, input int phases, input realtime span,
                                  inout int serial);
    sweep_okay[kind]     = 0;
    sweep_error[kind]    = 0;
    sweep_aborted[kind]  = 0;
    sweep_launched[kind] = 0;
    sweep_done[kind]     = 0;
    for (int phase = 0; phase < phases; phase++) begin
      core_shift = PHASE_STEP;
      for (realtime offset = 0.0; offset < span; offset += SWEEP_STEP) begin
        reset_case(kind, offset, serial);
        serial++;
      end
    end
    $display("%s sweep: %0d cases, %0d OKAY, %0d ERROR, %0d cut (%0d of them launched)",
             kind.name(), sweep_done[kind], sweep_okay[kind], sweep_error[kind],
             sweep_aborted[kind], sweep_launched[kind]);
  endtask

  // --------------------------------------------------------------------------
  // Transfer right after a fab reset
  // --------------------------------------------------------------------------

  // The manager is out of reset once rst_fab_n has risen, while the bridge's
  // synchronized reset is still high for two more clk_fab edges. Edge 1 is
  // the first clk_fab edge after the rise, and its address phase is driven
  // at the rise itself.
  task automatic release_case(input logic write, input realtime rise_offset,
                              input int sample_edge, output bit missed);
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] expected;
    access_key_t key;
    int          errors_before;
    int          strobes_before;
    int          performed_before;
    result_t     result;
    logic [31:0] rdata;
    int          waits;
    string       direction;
    string       what;

    errors_before = errors;
    direction     = "read";
    if (write) begin
      direction = "write";
    end
    old_value     = next_data();
    data          = next_data();
    expected      = write ? data : old_value;
    key           = access_key(write, ADDR_HKDF_SALT2[11:2], data);
    what          = $sformatf("%s sampled at edge %0d, rst_fab_n rising %0.0f ps after an edge",
                              direction, sample_edge, rise_offset);
    write_reg(ADDR_HKDF_SALT2, old_value);

    // Fab reset alone, for its minimum
    @(posedge clk_fab);
    #(rise_offset);
    assert_reset(RESET_FAB);

    // Address phase sampled at the chosen edge
    strobes_before   = strobe_count;
    performed_before = performed_of(key);
    repeat (sample_edge - 1) begin
      fab_cycle();
    end
    ahb_transfer(1'b0, write, ADDR_HKDF_SALT2, 3'd2, 1'b0, data, result, rdata, waits);

    if (result != RESULT_OKAY || waits < 1) begin
      fail($sformatf("%s: %s after %0d wait states, expected OKAY after at least one", what,
                     result == RESULT_OKAY ? "OKAY" : result.name(), waits));
    end
    if (performed_of(key) - performed_before != 1 || strobe_count - strobes_before != 1) begin
      fail($sformatf("%s: performed %0d times, %0d accesses reached the core", what,
                     performed_of(key) - performed_before, strobe_count - strobes_before));
    end
    if (!write && rdata !== old_value) begin
      fail($sformatf("%s: returned 0x%08h, the register holds 0x%08h", what, rdata, old_value));
    end

    // Read back once the bench's own manager is out of reset too
    fab_cycle();
    while (rst_fab !== 1'b0) begin
      fab_cycle();
    end
    readback_salt(2, expected, what);
    missed = (errors != errors_before);
  endtask

  task automatic test_fab_reset_release();
    int cases;
    int misses;
    bit missed;

    cases  = 0;
    misses = 0;
    for (realtime offset = RELEASE_FIRST; offset <= RELEASE_LAST; offset += RELEASE_STEP) begin
      for (int sample_edge = 1; sample_edge <= 3; sample_edge++) begin
        release_case(1'b1, offset, sample_edge, missed);
        misses += missed;
        release_case(1'b0, offset, sample_edge, missed);
        misses += missed;
        cases += 2;
      end
    end
    $display("fab reset release: %0d cases, %0d missed", cases, misses);
  endtask

  // --------------------------------------------------------------------------
  // Request in flight across both resets
  // --------------------------------------------------------------------------

  realtime core_edge_time;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
  end

  // Time from a reference to the next rising clk_core edge, taken from any
  // earlier edge of the same grid
  function automatic realtime core_phase(input realtime core_edge, input realtime reference);
    realtime since;
    since = core_edge - reference;
    return since - core_period * $floor(since / core_period);
  endfunction

  // The core reset ends just before the fab reset starts. Between them the
  // bridge takes a write, with its synchronized fab reset still low, and
  // launches it at the launch edge. The core then serves the request while
  // the fab half is in reset and still sees the core reset, two clk_fab
  // edges late.
  task automatic request_case(input realtime phase, input logic [31:0] data, output bit missed);
    realtime     launch_edge;
    realtime     shift;
    realtime     phase_error;
    access_key_t key;
    int          errors_before;
    int          strobes_before;
    int          performed_before;
    result_t     result;
    logic [31:0] rdata;
    string       what;

    errors_before = errors;
    key           = access_key(1'b1, ADDR_HKDF_SALT0[11:2], data);
    what          = $sformatf("clk_core rising %0.0f ps after the launch edge", phase);

    // Preset, cleared again by the core reset
    write_reg(ADDR_HKDF_SALT0, ~data);

    // clk_core phase against the launch edge
    @(posedge clk_fab);
    launch_edge = $realtime + REQUEST_LEAD * FAB_PERIOD;
    @(posedge clk_core);
    shift = phase - core_phase($realtime, launch_edge);
    if (shift < 0.0) begin
      shift += core_period;
    end
    core_shift       = shift;
    strobes_before   = strobe_count;
    performed_before = performed_of(key);

    // Resets, and the write one edge ahead of its launch
    fork
      begin
        #(launch_edge - CORE_RESET_END - CORE_RESET_LOW - $realtime);
        rst_core_n = 1'b0;
        #(CORE_RESET_LOW);
        rst_core_n = 1'b1;
        #(FAB_RESET_GAP);
        rst_fab_n = 1'b0;
        #(FAB_RESET_LOW * FAB_PERIOD);
        rst_fab_n = 1'b1;
      end
      begin
        #(launch_edge - 2.0 * FAB_PERIOD + FAB_DRIVE - $realtime);
        ahb_access(1'b1, ADDR_HKDF_SALT0, 3'd2, 1'b0, data, result, rdata);
      end
    join
    wait (rst_fab === 1'b0 && rst_core === 1'b0);
    fab_cycle();
    repeat (4) begin
      fab_cycle();
    end

    // A case that did not form is a failure too
    phase_error = core_phase(core_edge_time, launch_edge) - phase;
    if (phase_error > core_period / 2.0) begin
      phase_error -= core_period;
    end else if (phase_error < -core_period / 2.0) begin
      phase_error += core_period;
    end
    if (phase_error > 1.0 || phase_error < -1.0) begin
      fail($sformatf("%s: clk_core phase missed by %0.1f ps", what, phase_error));
    end
    if (result != RESULT_ABORTED || !launched.exists(key)) begin
      fail($sformatf("%s: write not in flight at the fab reset (%s, launched %0b)", what,
                     result.name(), launched.exists(key)));
    end

    if (performed_of(key) - performed_before != 1 || strobe_count - strobes_before != 1) begin
      fail($sformatf("%s: write performed %0d times, %0d accesses reached the core", what,
                     performed_of(key) - performed_before, strobe_count - strobes_before));
    end
    readback_salt(0, data, what);
    missed = (errors != errors_before);
  endtask

  task automatic test_request_across_resets();
    int cases;
    int misses;
    bit missed;

    cases  = 0;
    misses = 0;
    for (realtime phase = 0.0; phase < core_period; phase += REQUEST_STEP) begin
      request_case(phase, 32'hDEAD_BEEF + cases, missed);
      misses += missed;
      cases++;
    end
    $display("request across both resets: %0d clk_core phases, %0d missed", cases, misses);
  endtask

  // --------------------------------------------------------------------------
  // Power-up from any bridge state
  // --------------------------------------------------------------------------

  // Every clk_fab register of the bridge is filled at random, with the fab
  // state set to the value under test. Addresses are drawn from the
  // register map, so that a stray write would show in a register.
  task automatic deposit_bridge_state(input logic [2:0] state);
    u_bridge.fab_state                = type(u_bridge.fab_state)'(state);
    u_bridge.access_addr              = 10'($urandom_range(23));
    u_bridge.access_write             = 1'($urandom());
    u_bridge.req_toggle               = 1'($urandom());
    u_bridge.req_addr                 = 10'($urandom_range(23));
    u_bridge.req_write                = 1'($urandom());
    u_bridge.req_wdata                = $urandom();
    u_bridge.both_reset_history       = 3'($urandom());
    u_bridge.ahb_hrdata               = $urandom();
    u_bridge.u_sync_ack.stage1        = 1'($urandom());
    u_bridge.u_sync_ack.stage2        = 1'($urandom());
    u_bridge.u_sync_core_reset.stage1 = 1'($urandom());
    u_bridge.u_sync_core_reset.stage2 = 1'($urandom());
    u_bridge.u_sync_irq.stage1        = 1'($urandom());
    u_bridge.u_sync_irq.stage2        = 1'($urandom());
    ahb_hwdata                        = $urandom();
  endtask

  // Strobes with the scoreboard off, counted once the core reset has ended
  int unjudged_strobes;

  always @(posedge clk_core) begin
    if (!core_reset_done && reg_valid === 1'b1 && rst_core === 1'b0) begin
      unjudged_strobes++;
    end
  end

  // The state is deposited either as the resets fall, ahead of their
  // synchronizers, or once both synchronized resets are high, as when the
  // synchronizer flops power up asserted. The minimum reset length counts
  // from the deposit, because after a shorter overlap the cleared request
  // may reach the core as a read of ID (kex_engine: Interface, section
  // 5.2). Strobes before the end of the reset are not judged, because the
  // core reset clears their effect.
  task automatic power_up_case(input logic [2:0] state, input bit at_fall, input int fill,
                               output bit missed);
    int          errors_before;
    int          strobes_before;
    int          busy_cycles;
    result_t     result;
    logic [31:0] rdata;
    logic [31:0] expected;
    string       moment;
    string       what;

    errors_before = errors;
    moment        = "in the synchronized resets";
    if (at_fall) begin
      moment = "as the resets fall";
    end
    what          = $sformatf("power-up from fab state %0d, fill %0d, deposited %s", state, fill,
                              moment);

    // Both resets together for their minimum
    fab_align();
    core_reset_done = 1'b0;
    state_deposited = 1'b1;
    rst_core_n      = 1'b0;
    rst_fab_n       = 1'b0;
    while (!at_fall && (rst_fab !== 1'b1 || rst_core !== 1'b1)) begin
      fab_cycle();
    end
    deposit_bridge_state(state);
    repeat (8) begin
      fab_cycle();
    end
    rst_core_n     = 1'b1;
    rst_fab_n      = 1'b1;
    strobes_before = unjudged_strobes;

    // Idle bus and no access at the core from the end of the reset on
    wait (rst_fab === 1'b0 && rst_core === 1'b0);
    state_deposited = 1'b0;
    #(1.0);
    busy_cycles = 0;
    repeat (POWER_UP_WATCH) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0) begin
        busy_cycles++;
      end
      fab_cycle();
    end
    if (busy_cycles != 0) begin
      fail($sformatf("%s: bus outputs not idle in %0d of the first %0d cycles after the reset",
                     what, busy_cycles, POWER_UP_WATCH));
    end
    if (unjudged_strobes != strobes_before) begin
      fail($sformatf("%s: %0d accesses reached the core with none driven", what,
                     unjudged_strobes - strobes_before));
    end
    core_reset_done = 1'b1;

    // Every register at its reset value
    for (int offset = 0; offset < 12'h060; offset += 4) begin
      expected = (offset == 0) ? ID_VALUE : 32'h0;
      ahb_access(1'b0, 12'(offset), 3'd2, 1'b0, $urandom(), result, rdata);
      if (result != RESULT_OKAY || rdata !== expected) begin
        fail($sformatf("%s: read 0x%03h gave %s 0x%08h, reset value 0x%08h", what, offset,
                       result.name(), rdata, expected));
      end
    end
    missed = (errors != errors_before);
  endtask

  task automatic test_power_up_state();
    int cases;
    int misses;
    bit missed;

    cases  = 0;
    misses = 0;
    for (int state = 0; state < 8; state++) begin
      for (int fill = 0; fill < POWER_UP_FILLS; fill++) begin
        power_up_case(3'(state), fill % 2 == 0, fill, missed);
        misses += missed;
        cases++;
      end
    end
    $display("power-up from any bridge state: %0d cases, %0d missed", cases, misses);
  endtask

  // --------------------------------------------------------------------------
  // Access started during a fab reset
  // --------------------------------------------------------------------------

  // The manager is not reset by rst_fab_n and takes an address phase while
  // rst_fab_n is low, a number of clk_fab cycles before it rises. The
  // access is held for two edges at most, then ends with the two-cycle
  // ERROR response and has no effect.
  task automatic early_case(input logic write, input int release_edges, output bit missed);
    logic [31:0] old_value;
    logic [31:0] data;
    int          errors_before;
    int          strobes_before;
    result_t     result;
    logic [31:0] rdata;
    int          waits;
    string       direction;
    string       what;

    errors_before = errors;
    direction     = "read";
    if (write) begin
      direction = "write";
    end
    old_value     = next_data();
    data          = next_data();
    what          = $sformatf("%s, rst_fab_n rising %0.1f clk_fab cycles after its address phase",
                              direction, release_edges - 0.5);
    write_reg(ADDR_HKDF_SALT2, old_value);

    // Address phase once the synchronized reset is high
    fab_align();
    rst_fab_n = 1'b0;
    while (rst_fab !== 1'b1) begin
      fab_cycle();
    end
    strobes_before = strobe_count;

    // The address phase is sampled at the next edge, and rst_fab_n rises
    // half a cycle before the last of release_edges edges
    fork
      begin
        #((release_edges + 0.5) * FAB_PERIOD - FAB_DRIVE);
        rst_fab_n = 1'b1;
      end
      ahb_transfer(1'b0, write, ADDR_HKDF_SALT2, 3'd2, 1'b0, data, result, rdata, waits);
    join

    if (result != RESULT_ERROR) begin
      fail($sformatf("%s: answered %s, expected ERROR", what, result.name()));
    end else if (waits > 3) begin
      fail($sformatf("%s: held for %0d cycles before the ERROR, more than two", what,
                     waits - 1));
    end

    // No effect, also once the reset has ended
    fab_cycle();
    while (rst_fab !== 1'b0) begin
      fab_cycle();
    end
    repeat (8) begin
      fab_cycle();
    end
    if (strobe_count != strobes_before) begin
      fail($sformatf("%s: %0d accesses reached the core", what, strobe_count - strobes_before));
    end
    readback_salt(2, old_value, what);
    missed = (errors != errors_before);
  endtask

  task automatic test_access_in_fab_reset();
    int cases;
    int misses;
    bit missed;
    int release_delays [4] = '{1, 2, 3, 5};

    cases  = 0;
    misses = 0;
    foreach (release_delays[index]) begin
      early_case(1'b1, release_delays[index], missed);
      misses += missed;
      early_case(1'b0, release_delays[index], missed);
      misses += missed;
      cases += 2;
    end
    $display("access started in a fab reset: %0d cases, %0d missed", cases, misses);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    #(WATCHDOG);
    $display("FAIL: watchdog");
    $display("BENCH FAIL");
    $fatal(1);
  end

  initial begin
    int serial;

    errors            = 0;
    strobe_count      = 0;
    unjudged_strobes  = 0;
    data_serial       = 32'h8000_0000;
    serial            = 0;
    x_check           = 1'b0;
    core_reset_done   = 1'b0;
    fab_reset_seen    = 1'b0;
    reset_transfer    = 1'b0;
    state_deposited   = 1'b0;
    sweep_waited      = 0;
    last_core_reset   = 0.0;
    irq_change_time   = 0.0;
    fab_edge_time     = 0.0;
    core_edge_time    = 0.0;
    event_replay      = 1'b0;
    event_malformed   = 1'b0;
    event_zero_secret = 1'b0;
    event_install     = 1'b0;
    sessions_in_use   = '0;
    lane_busy_count   = '0;
    ahb_haddr         = '0;
    ahb_hwrite        = 1'b0;
    ahb_hsize         = 3'd2;
    ahb_hburst        = '0;
    ahb_hprot         = '0;
    ahb_hmastlock     = 1'b0;
    ahb_hwdata        = '0;
    bus_idle();
    #1.0;
    $display("LANES %0d, fab clock phase %0d ps", LANES, fab_phase);

    // Power-up, both resets together for their minimum
    rst_core_n = 1'b0;
    rst_fab_n  = 1'b0;
    repeat (8) begin
      @(posedge clk_fab);
    end
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
    wait (rst_fab === 1'b0 && rst_core === 1'b0);
    x_check         = 1'b1;
    core_reset_done = 1'b1;
    fab_cycle();

    test_reset_values();
    test_idle_busy();
    test_read_write();
    test_inputs();
    test_counters_and_flags();
    test_interrupt();
    test_foreign_wait();
    test_size_errors();

    // Fab resets must leave clk_core state alone
    write_reg(ADDR_CONTROL, 32'h1);
    write_reg(ADDR_IRQ_ENABLE, 32'h0000_8000);
    test_reset_sweep(RESET_FAB, PHASES, SWEEP_END, serial);
    check_reg(ADDR_CONTROL, 32'h1);
    check_reg(ADDR_IRQ_ENABLE, 32'h0000_8000);
    check_reg(ADDR_REPLAY_COUNT, 32'd7);

    // A slow core keeps a request pending past a fab reset
    core_period = SLOW_PERIOD;
    test_reset_sweep(RESET_FAB, 1, SLOW_SWEEP_END, serial);
    $display("slow core: next access waited for a pending request in %0d cases", sweep_waited);
    if (sweep_waited == 0) begin
      fail("no next access met a pending request");
    end
    core_period = CORE_PERIOD;
    check_reg(ADDR_CONTROL, 32'h1);

    test_reset_sweep(RESET_CORE, PHASES, SWEEP_END, serial);
    check_reg(ADDR_CONTROL, 32'h0);
    check_reg(ADDR_IRQ_ENABLE, 32'h0);
    check_reg(ADDR_REPLAY_COUNT, 32'h0);
    test_reset_sweep(RESET_BOTH, PHASES, SWEEP_END, serial);
    check_reg(ADDR_ID, ID_VALUE);
    check_reg(ADDR_CONTROL, 32'h0);

    test_fab_reset_release();
    test_request_across_resets();
    test_power_up_state();
    test_access_in_fab_reset();
    check_reg(ADDR_ID, ID_VALUE);

    fab_cycle();
    repeat (10) begin
      fab_cycle();
    end
    $display("%0d accesses performed", strobe_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", errors);
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
