// ============================================================================
// control_install_stage_tb.sv : install_stage access ports and install record
// ============================================================================

module control_install_stage_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int ACCESSES = 20000;
  localparam int RECORDS  = 300;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_mode = 1'b0;
  logic         control_valid = 1'b0;
  logic         control_ready;
  logic         control_write = 1'b0;
  logic [6:0]   control_row = '0;
  logic [3:0]   control_mask = '0;
  logic [255:0] control_data = '0;
  logic [2:0]   control_tag = '0;
  logic         control_read_valid;
  logic [2:0]   control_read_tag;
  logic         scheduler_valid = 1'b0;
  logic         scheduler_ready;
  logic [6:0]   scheduler_row = '0;
  logic         scheduler_read_valid;
  logic [255:0] read_data;
  logic         record_valid = 1'b0;
  logic         record_ready;
  logic [39:0]  record_identity = '0;
  logic [447:0] record_okm = '0;
  logic         install_moved;
  logic [511:0] install_data;
  logic         install_valid;
  logic         install_ready = 1'b0;

  always #370 clk = ~clk;

  install_stage dut (.*);

  // --------------------------------------------------------------------------
  // Reference contents
  // --------------------------------------------------------------------------

  logic [255:0] rows [128];
  logic [3:0]   written [128];

  typedef struct {
    logic [255:0] data;
    logic [2:0]   tag;
  } read_t;

  read_t        control_expected [$];
  logic [255:0] scheduler_expected [$];
  int           cycle = 0;
  int           errors = 0;
  int           accesses = 0;
  int           control_reads = 0;
  int           scheduler_reads = 0;

  function automatic logic [255:0] random_row();
    logic [255:0] value;
    for (int n = 0; n < 8; n++) value[32*n +: 32] = $urandom();
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Random traffic on the control and scheduler ports
  // --------------------------------------------------------------------------

  logic       traffic_on = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > 1000000) $fatal(1, "control_install_stage_tb: time-out");

    if (control_valid && control_ready) begin
      accesses++;
      if (control_write) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (control_mask[bank]) begin
            rows[control_row][64*bank +: 64] = control_data[64*bank +: 64];
            written[control_row][bank] = 1'b1;
          end
        end
      end else begin
        read_t item;
        item.data = rows[control_row];
        item.tag  = control_tag;
        control_expected.push_back(item);
      end
    end

    if (scheduler_valid && scheduler_ready) begin
      scheduler_expected.push_back(rows[scheduler_row]);
    end

    if (!(control_valid && !control_ready)) begin
      control_valid <= 1'b0;
      if (traffic_on && accesses < ACCESSES && $urandom_range(0, 2) != 0) begin
        logic [6:0] row;
        row = 7'($urandom());
        control_valid <= 1'b1;
        control_row   <= row;
        control_tag   <= 3'($urandom());
        control_data  <= random_row();
        if (written[row] == 4'hF && $urandom_range(0, 1) == 0) begin
          control_write <= 1'b0;
        end else begin
          control_write <= 1'b1;
          control_mask  <= ($urandom_range(0, 3) == 0) ? 4'hF : (4'b0001 << $urandom_range(0, 3));
        end
      end
    end

    if (!(scheduler_valid && !scheduler_ready)) begin
      scheduler_valid <= 1'b0;
      if (traffic_on && $urandom_range(0, 4) == 0) begin
        logic [6:0] row;
        row = 7'($urandom());
        if (written[row] == 4'hF) begin
          scheduler_valid <= 1'b1;
          scheduler_row   <= row;
        end
      end
    end
  end

  // Read data checks
  always @(posedge clk) begin
    if (control_read_valid) begin
      read_t item;
      item = control_expected.pop_front();
      control_reads++;
      if (read_data !== item.data || control_read_tag !== item.tag) begin
        $display("cycle %0d: control read %h tag %0d, expected %h tag %0d", cycle, read_data, control_read_tag, item.data, item.tag);
        errors++;
      end
    end
    if (scheduler_read_valid) begin
      logic [255:0] want;
      want = scheduler_expected.pop_front();
      scheduler_reads++;
      if (read_data !== want) begin
        $display("cycle %0d: scheduler read %h, expected %h", cycle, read_data, want);
        errors++;
      end
    end
    if (control_read_valid && scheduler_read_valid) begin
      $display("cycle %0d: two reads returned in one cycle", cycle);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Install records
  // --------------------------------------------------------------------------

  logic [511:0] install_expected [$];
  logic         held_valid = 1'b0;
  logic [511:0] held_data;
  int           records_moved = 0;
  int           moved_expected = 0;

  always @(posedge clk) begin
    install_ready <= ($urandom_range(0, 3) == 0);

    if (record_valid && record_ready) begin
      install_expected.push_back({24'd0, record_identity, record_okm});
    end

    if (held_valid && (!install_valid || install_data !== held_data)) begin
      $display("cycle %0d: install record changed before it moved", cycle);
      errors++;
    end
    held_valid <= install_valid & ~install_ready;
    held_data  <= install_data;

    if (install_valid && install_ready) begin
      logic [511:0] want;
      want = install_expected.pop_front();
      if (install_data !== want) begin
        $display("cycle %0d: install record %0d differs", cycle, records_moved);
        errors++;
      end
      moved_expected++;
      records_moved++;
    end

    if (install_moved) begin
      if (moved_expected == 0) begin
        $display("cycle %0d: install_moved without a record moved", cycle);
        errors++;
      end else begin
        moved_expected--;
      end
    end
  end

  // Records as the hash unit gives them: OKM is held from before the record
  // is offered until install_moved has been seen, and the identity changes
  // as soon as the record has been taken. The record is driven and its ready
  // read at the falling edge.
  task automatic make_record();
    for (int word = 0; word < 14; word++) record_okm[32*word +: 32] = $urandom();
    repeat ($urandom_range(1, 4)) @(negedge clk);
    while (!record_ready) @(negedge clk);
    record_valid    = 1'b1;
    record_identity = {$urandom(), 8'($urandom())};
    @(negedge clk);
    record_valid    = 1'b0;
    record_identity = {$urandom(), 8'($urandom())};
    while (!install_moved) @(negedge clk);
    @(negedge clk);
  endtask

  initial begin
    for (int row = 0; row < 128; row++) written[row] = 4'h0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    traffic_on <= 1'b1;
    for (int n = 0; n < RECORDS; n++) begin
      make_record();
      repeat ($urandom_range(0, 30)) @(posedge clk);
    end
    while ((accesses < ACCESSES || records_moved < RECORDS) && cycle < 400000) @(posedge clk);
    traffic_on <= 1'b0;
    repeat (20) @(posedge clk);
    if (records_moved != RECORDS || control_expected.size() != 0 || scheduler_expected.size() != 0) begin
      $display("incomplete: %0d records, %0d control reads and %0d scheduler reads missing", records_moved,
               control_expected.size(), scheduler_expected.size());
      errors++;
    end
    $display("control_install_stage_tb: %0d accesses, %0d control reads, %0d scheduler reads, %0d records",
             accesses, control_reads, scheduler_reads, records_moved);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) $fatal(1, "control_install_stage_tb: %0d errors", errors);
    $finish;
  end

endmodule
