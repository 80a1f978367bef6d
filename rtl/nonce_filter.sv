// ============================================================================
// nonce_filter.sv : replay check against a ring of 1,024 fingerprints
// ============================================================================

module nonce_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        check_valid,
  output logic        check_ready,
  input  logic [5:0]  check_session,
  input  logic [63:0] check_fingerprint,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [5:0]  result_session,
  output logic        result_replay
);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    SCAN   = 3'd1,
    DRAIN  = 3'd2,
    WRITE  = 3'd3,
    RESULT = 3'd4
  } state_t;

  state_t      state;
  logic [63:0] fingerprint;
  logic [8:0]  scan_row;
  logic [9:0]  write_pointer;
  logic [10:0] entry_count;
  logic        match_found;

  // Read pipeline: address register, macro output, data register
  logic        issued_valid;
  logic        returned_valid;
  logic        compare_valid;
  logic [7:0]  compare_row;
  logic [63:0] compare_data [4];
  logic        compare_match;

  assign check_ready  = (state == IDLE);
  assign result_valid = (state == RESULT);

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      scan_row      <= '0;
      write_pointer <= '0;
      entry_count   <= '0;
      match_found   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (check_valid) begin
            state       <= SCAN;
            scan_row    <= '0;
            match_found <= 1'b0;
          end
        end

        SCAN: begin
          scan_row <= scan_row + 1'b1;
          if (scan_row == 9'd255) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          scan_row <= scan_row + 1'b1;
          if (!issued_valid && !returned_valid && !compare_valid) begin
            state <= (match_found || compare_match) ? RESULT : WRITE;
          end
        end

        WRITE: begin
          state         <= RESULT;
          write_pointer <= write_pointer + 1'b1;
          if (!entry_count[10]) begin
            entry_count <= entry_count + 1'b1;
          end
        end

        RESULT: begin
          if (result_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (compare_match) begin
        match_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid && check_ready) begin
      fingerprint    <= check_fingerprint;
      result_session <= check_session;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN && !issued_valid && !returned_valid && !compare_valid) begin
      result_replay <= match_found | compare_match;
    end
  end

  // --------------------------------------------------------------------------
  // Fingerprint banks
  // --------------------------------------------------------------------------

  // The fingerprint register holds the write data of all four banks, since
  // it is stable from the accept to the result.
  logic [3:0]  bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_read [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      bank_write  <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable[bank] <= (state == SCAN) | ((state == WRITE) & (write_pointer[1:0] == 2'(bank)));
      end
      bank_write <= (state == WRITE);
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= (state == WRITE) ? write_pointer[9:2] : scan_row[7:0];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_enable[bank]),
      .we        (bank_write),
      .addr      (bank_address),
      .wdata     (fingerprint),
      .rdata     (bank_read[bank])
    );

    // Read only behind compare_valid
    always_ff @(posedge clk) begin
      compare_data[bank] <= bank_read[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid   <= 1'b0;
      returned_valid <= 1'b0;
      compare_valid  <= 1'b0;
    end else begin
      issued_valid   <= (state == SCAN);
      returned_valid <= issued_valid;
      compare_valid  <= returned_valid;
    end
  end

  // The row under compare was addressed three cycles ago, and the row
  // counter runs on through the drain.
  assign compare_row = 8'(scan_row - 9'd3);

  // Entry i is valid below the count, which saturates at 1,024
  logic [3:0] entry_hit;

  for (genvar bank = 0; bank < 4; bank++) begin : g_compare
    logic [9:0] entry_index;

    assign entry_index     = {compare_row, 2'(bank)};
    assign entry_hit[bank] = (compare_data[bank] == fingerprint)
                           & ({1'b0, entry_index} < entry_count);
  end

  assign compare_match = compare_valid & (|entry_hit);

endmodule
