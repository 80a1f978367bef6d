// ============================================================================
// field_multiplier_tb.sv : field multiplier against reference products
// ============================================================================

`timescale 1ns / 1ps

module field_multiplier_tb;

  localparam int MAX_RECORDS = 2048;
  localparam logic [255:0] A24_DIGITS = {8'h01, 8'hDB, 8'h41, 232'd0};

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         load_valid = 1'b0;
  logic         load_short = 1'b0;
  logic [7:0]   load_tag = '0;
  logic [255:0] load_a = '0;
  logic [255:0] load_b = '0;
  logic         load_ready;
  logic         accumulate_valid;
  logic         retire_valid;
  logic [7:0]   retire_tag;
  logic         result_valid;
  logic [7:0]   result_tag;
  logic [255:0] result;

  always #0.37 clk = ~clk;

  field_multiplier u_multiplier (
    .clk              (clk),
    .rst              (rst),
    .free_clk         (clk),
    .clock_enable     (1'b1),
    .scan_en          (1'b0),
    .load_valid       (load_valid),
    .load_short       (load_short),
    .load_tag         (load_tag),
    .load_a           (load_a),
    .load_b           (load_b),
    .load_ready       (load_ready),
    .accumulate_valid (accumulate_valid),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result           (result)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [255:0] vectors [0:4*MAX_RECORDS];
  int           records;
  string        vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/field_lane/multiply.hex";
    end
    $readmemh(vector_file, vectors);
    records = int'(vectors[0]);
    if (records <= 0 || records > MAX_RECORDS) begin
      $fatal(1, "field_multiplier_tb: no records in %s", vector_file);
    end
  end

  // --------------------------------------------------------------------------
  // Cycle count and control checks
  // --------------------------------------------------------------------------

  longint cycle = 0;
  longint busy_cycles = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (!rst && accumulate_valid) begin
      busy_cycles <= busy_cycles + 1;
    end
    if (!rst && ($isunknown(result_valid) || $isunknown(retire_valid) || $isunknown(load_ready))) begin
      $error("field_multiplier_tb: unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  longint load_cycle [0:MAX_RECORDS-1];
  int     gap_percent;
  int     checked = 0;

  // Inputs change and outputs are sampled on the falling edge
  initial begin
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // The first multiply runs alone, to measure its latency
    for (int i = 0; i < records; i++) begin
      while (!load_ready || (i > 0 && $urandom_range(99) < gap_percent) || (i == 1 && checked == 0)) begin
        load_valid = 1'b0;
        @(negedge clk);
      end
      load_valid = 1'b1;
      load_short = vectors[1 + 4*i + 2][0];
      load_tag   = 8'(i);
      load_a     = vectors[1 + 4*i];
      load_b     = vectors[1 + 4*i + 2][0] ? A24_DIGITS : vectors[1 + 4*i + 1];
      load_cycle[i] = cycle;
      @(negedge clk);
    end
    load_valid = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Checking
  // --------------------------------------------------------------------------

  longint first_latency = 0;
  longint last_result_cycle = 0;
  longint shortest_spacing = 1000;
  int     above_p_results = 0;
  int     above_2p_results = 0;

  always @(negedge clk) begin
    if (!rst && result_valid) begin
      if (checked > 0 && cycle - last_result_cycle < shortest_spacing) begin
        shortest_spacing = cycle - last_result_cycle;
      end
      last_result_cycle = cycle;
      if (checked == 0) begin
        first_latency = cycle - load_cycle[0];
      end
      if (result_tag != 8'(checked)) begin
        $error("field_multiplier_tb: record %0d came back as tag %0d", checked, result_tag);
        errors++;
      end else if (result !== vectors[1 + 4*checked + 3]) begin
        $error("field_multiplier_tb: record %0d: %h * %h gave %h, expected %h", checked,
               vectors[1 + 4*checked], vectors[1 + 4*checked + 1], result, vectors[1 + 4*checked + 3]);
        errors++;
      end
      above_p_results += int'(u_multiplier.above_p && !u_multiplier.above_2p);
      above_2p_results += int'(u_multiplier.above_2p);
      checked++;
      if (checked == records) begin
        $display("field_multiplier_tb: %0d products checked, %0d errors", checked, errors);
        $display("field_multiplier_tb: first multiply %0d cycles from load to result, closest results %0d cycles apart",
                 first_latency, shortest_spacing);
        $display("field_multiplier_tb: accumulator busy %0d of %0d cycles", busy_cycles, cycle);
        $display("field_multiplier_tb: final reduction took off p in %0d results and 2p in %0d",
                 above_p_results, above_2p_results);
        check_reduction();
        if (errors != 0) begin
          $fatal(1, "field_multiplier_tb: FAIL");
        end
        $display("field_multiplier_tb: PASS");
        $finish;
      end
    end
  end

  // Sums of the accumulator rows near 2p and above are out of reach of
  // random products, so the last reduction is also driven at its limits.
  localparam logic [256:0] P_FIELD = (257'd1 << 255) - 257'd19;

  task automatic check_reduction();
    logic [256:0] totals [13];
    totals = '{257'd0, 257'd1, P_FIELD - 257'd1, P_FIELD, P_FIELD + 257'd1,
               (257'd1 << 255) - 257'd1, 257'd1 << 255, 2 * P_FIELD - 257'd1, 2 * P_FIELD,
               2 * P_FIELD + 257'd1, (257'd1 << 256) - 257'd1, 257'd1 << 256,
               (257'd1 << 256) + (257'd1 << 15) - 257'd1};
    foreach (totals[i]) begin
      force u_multiplier.total = totals[i];
      #0.1;
      if (result !== 256'(totals[i] % P_FIELD)) begin
        $error("field_multiplier_tb: reduction of %h gave %h", totals[i], result);
        errors++;
      end
      release u_multiplier.total;
    end
    $display("field_multiplier_tb: reduction checked at %0d limits", $size(totals));
  endtask

  initial begin
    #2000000;
    $fatal(1, "field_multiplier_tb: time-out after %0d of %0d products", checked, records);
  end

endmodule
