// ============================================================================
// field_lane.sv : X25519 field lane with sixteen contexts
// ============================================================================

module field_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         free_clk,
  input  logic         clock_enable,
  input  logic         scan_en,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic [3:0]   start_context,
  input  logic [5:0]   start_session,
  input  logic         start_kind,
  input  logic [255:0] start_scalar,
  input  logic [255:0] start_point,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [5:0]   result_session,
  output logic         result_kind,
  output logic [255:0] result_data,

  output logic [15:0]  context_busy,
  output logic         active
);

  localparam logic [2:0] OPERATION_ADD      = 3'd0;
  localparam logic [2:0] OPERATION_SUBTRACT = 3'd1;
  localparam logic [2:0] OPERATION_SELECT   = 3'd2;
  localparam logic [2:0] OPERATION_MULTIPLY = 3'd3;
  localparam logic [2:0] OPERATION_A24      = 3'd4;
  localparam logic [2:0] OPERATION_OUTPUT   = 3'd5;
  localparam logic [2:0] OPERATION_LOAD     = 3'd6;

  localparam logic [1:0] CONSTANT_ZERO  = 2'd0;
  localparam logic [1:0] CONSTANT_ONE   = 2'd1;
  localparam logic [1:0] CONSTANT_POINT = 2'd2;
  localparam logic [1:0] CONSTANT_KEY   = 2'd3;

  localparam logic [1:0] KEY_BANK = 2'd2;
  localparam logic [1:0] KEY_WORD = 2'd0;

  // 121665 as the three leading digits of B
  localparam logic [255:0] A24_DIGITS = {8'h01, 8'hDB, 8'h41, 232'd0};

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic       issue_valid;
  logic [2:0] issue_operation;
  logic [3:0] issue_context;
  logic [3:0] issue_source_a;
  logic [3:0] issue_source_b;
  logic [3:0] issue_target;
  logic [7:0] issue_step;
  logic [1:0] issue_constant;
  logic       start_pending;
  logic       start_fire;
  logic       multiplier_retire_valid;
  logic [7:0] multiplier_retire_tag;
  logic       addsub_retire_valid;
  logic [7:0] addsub_retire_tag;
  logic       result_taken;
  logic [3:0] result_context;

  ladder_sequencer u_sequencer (
    .clk                     (clk),
    .rst                     (rst),
    .start_valid             (start_valid),
    .start_context           (start_context),
    .start_ready             (start_ready),
    .start_fire              (start_fire),
    .multiplier_retire_valid (multiplier_retire_valid),
    .multiplier_retire_tag   (multiplier_retire_tag),
    .addsub_retire_valid     (addsub_retire_valid),
    .addsub_retire_tag       (addsub_retire_tag),
    .result_taken            (result_taken),
    .result_context          (result_context),
    .issue_valid             (issue_valid),
    .issue_operation         (issue_operation),
    .issue_context           (issue_context),
    .issue_source_a          (issue_source_a),
    .issue_source_b          (issue_source_b),
    .issue_target            (issue_target),
    .issue_step              (issue_step),
    .issue_constant          (issue_constant),
    .context_busy            (context_busy),
    .start_pending           (start_pending)
  );

  // --------------------------------------------------------------------------
  // Job data
  // --------------------------------------------------------------------------

  // The key and the point are taken from the start port by the starting
  // loads, which end before start_ready.
  localparam logic [254:0] P_FIELD = 255'((256'd1 << 255) - 256'd19);

  logic [5:0] job_session [16];
  logic       job_kind    [16];

  always_ff @(posedge clk) begin
    if (start_fire) begin
      job_session[start_context] <= start_session;
      job_kind[start_context]    <= start_kind;
    end
  end

  // --------------------------------------------------------------------------
  // Bank control
  // --------------------------------------------------------------------------

  // A write is set up in the cycle its data enters the write register, and
  // the bank controls and the data leave registers together. Results are
  // taken when the units present them. A load takes its data from the start
  // port in its issue cycle, so it writes two cycles after its grant.
  logic         issue_reads;
  logic         issue_load;
  logic         multiplier_result_valid;
  logic [7:0]   multiplier_result_tag;
  logic [255:0] multiplier_result;
  logic         addsub_result_valid;
  logic [7:0]   addsub_result_tag;
  logic [255:0] addsub_result;

  logic         write_valid;
  logic [3:0]   write_context;
  logic [3:0]   write_target;

  logic [3:0]   enable_next;
  logic [3:0]   write_next;
  logic [5:0]   address_next [4];

  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [5:0]   bank_address [4];
  logic [255:0] write_value;
  logic [255:0] write_data;
  logic [255:0] bank_rdata   [4];

  assign issue_reads = issue_valid && issue_operation != OPERATION_LOAD;
  assign issue_load  = issue_valid && issue_operation == OPERATION_LOAD;

  always_comb begin
    // One write a cycle, kept apart by the sequencer's bookings, so the
    // sources are merged by AND-OR rather than by priority
    write_valid   = multiplier_result_valid || addsub_result_valid || issue_load;
    write_context = (multiplier_result_tag[7:4] & {4{multiplier_result_valid}})
                  | (addsub_result_tag[7:4] & {4{addsub_result_valid}})
                  | (issue_context & {4{issue_load}});
    write_target  = (multiplier_result_tag[3:0] & {4{multiplier_result_valid}})
                  | (addsub_result_tag[3:0] & {4{addsub_result_valid}})
                  | (issue_target & {4{issue_load}});

    for (int b = 0; b < 4; b++) begin
      enable_next[b]  = 1'b0;
      write_next[b]   = 1'b0;
      address_next[b] = {issue_context, issue_source_a[1:0]};
      if (issue_reads && issue_source_a[3:2] == 2'(b)) begin
        enable_next[b]  = 1'b1;
        address_next[b] = {issue_context, issue_source_a[1:0]};
      end else if (issue_reads && issue_source_b[3:2] == 2'(b)) begin
        enable_next[b]  = 1'b1;
        address_next[b] = {issue_context, issue_source_b[1:0]};
      end else if (issue_reads && issue_operation == OPERATION_SELECT && KEY_BANK == 2'(b)) begin
        enable_next[b]  = 1'b1;
        address_next[b] = {issue_context, KEY_WORD};
      end
      if (write_valid && write_target[3:2] == 2'(b)) begin
        enable_next[b]  = 1'b1;
        write_next[b]   = 1'b1;
        address_next[b] = {write_context, write_target[1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_enable <= enable_next;
      bank_write  <= write_next;
    end
  end

  // Addresses and write data load on every cycle, and a bank takes them
  // only when enabled. The one write register drives all four banks.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_address[b] <= address_next[b];
    end
    write_data <= write_value;
  end

  // A point at or above p has ones in bits 254:5, so its reduction clears
  // them and takes 13 off bits 4:0. The banks hold values below p only.
  // The comparison is registered a cycle ahead of the load, from the port
  // that holds until start_ready, to keep the wide AND out of the write path.
  logic         point_above_p;
  logic         select_point_high;
  logic         select_point;
  logic         select_key;
  logic         select_one;
  logic [4:0]   point_low;
  logic [255:0] load_value;

  always_ff @(posedge clk) begin
    point_above_p <= &start_point[254:5] && start_point[4:0] >= 5'd13;
  end

  always_comb begin
    point_low         = point_above_p ? start_point[4:0] - 5'd13 : start_point[4:0];
    select_point      = issue_load && issue_constant == CONSTANT_POINT;
    select_point_high = select_point && !point_above_p;
    select_key        = issue_load && issue_constant == CONSTANT_KEY;
    select_one        = issue_load && issue_constant == CONSTANT_ONE;
    load_value[255]   = start_scalar[255] & select_key;
    load_value[254:5] = (start_point[254:5] & {250{select_point_high}}) | (start_scalar[254:5] & {250{select_key}});
    load_value[4:0]   = (point_low & {5{select_point}}) | (start_scalar[4:0] & {5{select_key}}) | {4'd0, select_one};
    write_value       = (multiplier_result & {256{multiplier_result_valid}})
                      | (addsub_result & {256{addsub_result_valid}})
                      | load_value;
  end

  // Every field element written to the banks is fully reduced
  write_reduced: assert property (@(posedge clk) disable iff (rst)
    multiplier_result_valid || addsub_result_valid || (issue_load && issue_constant != CONSTANT_KEY)
    |-> write_value < {1'b0, P_FIELD})
    else $error("field_lane: value written to the banks not below p");

  one_write: assert property (@(posedge clk) disable iff (rst)
    $onehot0(bank_write))
    else $error("field_lane: two writes in one cycle");

  write_data_source: assert property (@(posedge clk) disable iff (rst)
    int'(multiplier_result_valid) + int'(addsub_result_valid) + int'(issue_load) <= 1)
    else $error("field_lane: two sources of write data in one cycle");

  write_data_follows: assert property (@(posedge clk) disable iff (rst)
    $past(multiplier_result_valid || addsub_result_valid || issue_load) == (|bank_write))
    else $error("field_lane: write data without its bank write");

  point_held: assert property (@(posedge clk) disable iff (rst)
    issue_load |-> $stable(start_point))
    else $error("field_lane: start port changed during a load");

  // A read that depends on a result comes four cycles after its retire at
  // the earliest, so every write must land within three cycles of it.
  retire_lead: assert property (@(posedge clk) disable iff (rst)
    multiplier_result_valid == $past(multiplier_retire_valid, 2) && addsub_result_valid == $past(addsub_retire_valid))
    else $error("field_lane: result later than its retire allows");

  for (genvar b = 0; b < 4; b++) begin : g_port_check
    bank_port: assert property (@(posedge clk) disable iff (rst)
      !(write_valid && write_target[3:2] == 2'(b) && issue_reads
        && (issue_source_a[3:2] == 2'(b) || issue_source_b[3:2] == 2'(b)
            || (issue_operation == OPERATION_SELECT && KEY_BANK == 2'(b)))))
      else $error("field_lane: bank %0d read and written in one cycle", b);
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_64x256 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_enable[b]),
      .we        (bank_write[b]),
      .addr      (bank_address[b]),
      .wdata     (write_data),
      .rdata     (bank_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // The operation travels beside its read: bank cycle, then data cycle
  logic       access_valid;
  logic [2:0] access_operation;
  logic [3:0] access_context;
  logic [1:0] access_bank_a;
  logic [1:0] access_bank_b;
  logic [3:0] access_target;
  logic [7:0] access_step;
  logic       data_valid;
  logic [2:0] data_operation;
  logic [3:0] data_context;
  logic [1:0] data_bank_a;
  logic [1:0] data_bank_b;
  logic [3:0] data_target;
  logic [7:0] data_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      access_valid <= issue_reads;
      data_valid   <= access_valid;
    end
  end

  // Loaded on every cycle and read only behind the valids
  always_ff @(posedge clk) begin
    access_operation <= issue_operation;
    access_context   <= issue_context;
    access_bank_a    <= issue_source_a[3:2];
    access_bank_b    <= issue_source_b[3:2];
    access_target    <= issue_target;
    access_step      <= issue_step;
    data_operation   <= access_operation;
    data_context     <= access_context;
    data_bank_a      <= access_bank_a;
    data_bank_b      <= access_bank_b;
    data_target      <= access_target;
    data_step        <= access_step;
  end

  // Bank select, straight into the operand registers
  logic [255:0] operand_a;
  logic [255:0] operand_b;
  logic         multiplier_load;
  logic         addsub_load;
  logic         output_load;

  always_comb begin
    operand_a = bank_rdata[data_bank_a];
    if (data_operation == OPERATION_A24) begin
      operand_b = A24_DIGITS;
    end else begin
      operand_b = bank_rdata[data_bank_b];
    end
  end

  // Swap bit of the step, k[j] ^ k[j-1] with k[-1] and k[255] taken as 0,
  // from the key word as it is read. Only a select uses it.
  logic [256:0] key_extended;
  logic         load_swap;

  always_comb begin
    key_extended = {1'b0, bank_rdata[KEY_BANK][254:0], 1'b0};
    load_swap    = key_extended[9'(data_step) + 9'd1] ^ key_extended[9'(data_step)];
  end

  assign multiplier_load = data_valid && (data_operation == OPERATION_MULTIPLY || data_operation == OPERATION_A24);
  assign addsub_load     = data_valid && (data_operation == OPERATION_ADD || data_operation == OPERATION_SUBTRACT || data_operation == OPERATION_SELECT);
  assign output_load     = data_valid && data_operation == OPERATION_OUTPUT;

  // --------------------------------------------------------------------------
  // Arithmetic units
  // --------------------------------------------------------------------------

  field_multiplier #(
    .TAG_WIDTH (8)
  ) u_multiplier (
    .clk              (clk),
    .rst              (rst),
    .free_clk         (free_clk),
    .clock_enable     (clock_enable),
    .scan_en          (scan_en),
    .load_valid       (multiplier_load),
    .load_short       (data_operation == OPERATION_A24),
    .load_tag         ({data_context, data_target}),
    .load_a           (operand_a),
    .load_b           (operand_b),
    .load_ready       (),
    .accumulate_valid (),
    .retire_valid     (multiplier_retire_valid),
    .retire_tag       (multiplier_retire_tag),
    .result_valid     (multiplier_result_valid),
    .result_tag       (multiplier_result_tag),
    .result           (multiplier_result)
  );

  field_addsub #(
    .TAG_WIDTH (8)
  ) u_addsub (
    .clk            (clk),
    .rst            (rst),
    .load_valid     (addsub_load),
    .load_operation (data_operation[1:0]),
    .load_swap      (load_swap),
    .load_tag       ({data_context, data_target}),
    .load_a         (operand_a),
    .load_b         (operand_b),
    .retire_valid   (addsub_retire_valid),
    .retire_tag     (addsub_retire_tag),
    .result_valid   (addsub_result_valid),
    .result_tag     (addsub_result_tag),
    .result         (addsub_result)
  );

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  assign result_taken = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (output_load) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  // The result register runs on a gate of its own beside the lane's gate
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (free_clk),
    .enable      (output_load && clock_enable),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data    <= operand_a;
    result_context <= data_context;
    result_session <= job_session[data_context];
    result_kind    <= job_kind[data_context];
  end

  // start_valid opens the lane's clock gate at the top
  assign active = (|context_busy) || start_pending || result_valid;

endmodule
