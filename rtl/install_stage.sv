// ============================================================================
// install_stage.sv : session staging banks and install output register
// ============================================================================

module install_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         control_valid,
  output logic         control_ready,
  input  logic         control_write,
  input  logic [6:0]   control_row,
  input  logic [3:0]   control_mask,
  input  logic [255:0] control_data,
  input  logic [2:0]   control_tag,
  output logic         control_read_valid,
  output logic [2:0]   control_read_tag,

  input  logic         scheduler_valid,
  output logic         scheduler_ready,
  input  logic [6:0]   scheduler_row,
  output logic         scheduler_read_valid,

  output logic [255:0] read_data,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [39:0]  record_identity,
  input  logic [447:0] record_okm,
  output logic         install_moved,

  output logic [511:0] install_data,
  output logic         install_valid,
  input  logic         install_ready
);

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  // The control port is always ready, and the scheduler waits behind it
  logic       access_valid;
  logic       access_write;
  logic [6:0] access_row;
  logic [3:0] access_mask;
  logic       access_control;

  assign control_ready   = 1'b1;
  assign scheduler_ready = ~control_valid;

  always_comb begin
    access_valid   = control_valid | scheduler_valid;
    access_write   = control_valid & control_write;
    access_row     = control_valid ? control_row : scheduler_row;
    access_mask    = access_write ? control_mask : 4'hF;
    access_control = control_valid;
  end

  // --------------------------------------------------------------------------
  // Staging banks
  // --------------------------------------------------------------------------

  logic [3:0]   bank_enable;
  logic         bank_write;
  logic [6:0]   bank_address;
  logic [255:0] bank_data;
  logic [255:0] bank_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      bank_write  <= 1'b0;
    end else begin
      bank_enable <= {4{access_valid}} & access_mask;
      bank_write  <= access_write;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= access_row;
    bank_data    <= control_data;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_128x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_enable[bank]),
      .we        (bank_write),
      .addr      (bank_address),
      .wdata     (bank_data[64*bank +: 64]),
      .rdata     (bank_read[64*bank +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  // The macros drive only this register, which is placed beside them. It
  // loads in every cycle, and the word is valid in the cycle of a read valid.
  logic       issued_read;
  logic       issued_control;
  logic [2:0] issued_tag;
  logic       fetched_read;
  logic       fetched_control;
  logic [2:0] fetched_tag;
  logic       returned_read;
  logic       returned_control;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_read   <= 1'b0;
      fetched_read  <= 1'b0;
      returned_read <= 1'b0;
    end else begin
      issued_read   <= access_valid & ~access_write;
      fetched_read  <= issued_read;
      returned_read <= fetched_read;
    end
  end

  always_ff @(posedge clk) begin
    issued_control   <= access_control;
    issued_tag       <= control_tag;
    fetched_control  <= issued_control;
    fetched_tag      <= issued_tag;
    returned_control <= fetched_control;
    control_read_tag <= fetched_tag;
    read_data        <= bank_read;
  end

  assign control_read_valid   = returned_read & returned_control;
  assign scheduler_read_valid = returned_read & ~returned_control;

  // --------------------------------------------------------------------------
  // Install output register
  // --------------------------------------------------------------------------

  // The record crosses the die in two registered steps. The middle stage
  // follows the identity and OKM every cycle and is marked by
  // record_staged, and the output register beside the pins loads from it a
  // cycle later. OKM needs no enable, because the hash unit holds it from
  // the accept cycle until handshake_ctrl has seen install_moved.
  logic         record_staged;
  logic [39:0]  staged_identity;
  logic [447:0] staged_okm;
  logic         install_full;
  logic [447:0] install_okm;
  logic [39:0]  install_identity;
  logic         install_taken;

  // install_full has no load away from the pins, so the reset gate on
  // install_valid is placed beside them too. The gate keeps install_valid
  // low from the edge at which the reset asserts.
  assign record_ready  = ~install_full & ~record_staged;
  assign install_valid = install_full & ~rst;
  assign install_data  = {24'd0, install_identity, install_okm};

  always_ff @(posedge clk) begin
    staged_identity <= record_identity;
    staged_okm      <= record_okm;
    install_okm     <= staged_okm;
  end

  always_ff @(posedge clk) begin
    if (record_staged) begin
      install_identity <= staged_identity;
    end
  end

  // install_taken stays beside the pins, and install_moved carries it
  // across to handshake_ctrl a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      record_staged <= 1'b0;
      install_full  <= 1'b0;
      install_taken <= 1'b0;
      install_moved <= 1'b0;
    end else begin
      record_staged <= record_valid & record_ready;
      install_taken <= install_full & install_ready;
      install_moved <= install_taken;
      if (record_staged) begin
        install_full <= 1'b1;
      end else if (install_ready) begin
        install_full <= 1'b0;
      end
    end
  end

  okm_held: assert property (@(posedge clk) disable iff (rst) (record_staged || install_full) |-> $stable(record_okm))
    else $error("install_stage: OKM changed under a record in the output register");

  record_taken: assert property (@(posedge clk) disable iff (rst) record_valid |-> record_ready)
    else $error("install_stage: record offered while the previous one was still in the port");

endmodule
