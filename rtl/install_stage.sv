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

  input  logic         install_request_valid,
  output logic         install_request_ready,
  input  logic [5:0]   install_request_session,
  output logic         install_moved,
  output logic [5:0]   install_moved_session,

  output logic [511:0] install_data,
  output logic         install_valid,
  input  logic         install_ready
);

  // --------------------------------------------------------------------------
  // Install loader
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LOAD_IDLE = 2'd0,
    LOAD_LOW  = 2'd1,
    LOAD_HIGH = 2'd2,
    LOAD_WAIT = 2'd3
  } load_state_t;

  load_state_t load_state;
  logic        install_full;
  logic [5:0]  install_session;
  logic        loader_request;
  logic        loader_grant;

  assign install_request_ready = (load_state == LOAD_IDLE) & ~install_full;
  assign loader_request        = (load_state == LOAD_LOW) | (load_state == LOAD_HIGH);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_state <= LOAD_IDLE;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (install_request_valid && install_request_ready) begin
            load_state <= LOAD_LOW;
          end
        end
        LOAD_LOW: begin
          if (loader_grant) begin
            load_state <= LOAD_HIGH;
          end
        end
        LOAD_HIGH: begin
          if (loader_grant) begin
            load_state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (install_full) begin
            load_state <= LOAD_IDLE;
          end
        end
        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (install_request_valid && install_request_ready) begin
      install_session <= install_request_session;
    end
  end

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  // The control port is always ready, so that its request register needs no
  // ready from here. The loader and the scheduler wait behind it.
  logic         access_valid;
  logic         access_write;
  logic [6:0]   access_row;
  logic [3:0]   access_mask;
  logic [1:0]   access_target;
  logic [2:0]   access_tag;

  localparam logic [1:0] TARGET_CONTROL   = 2'd0;
  localparam logic [1:0] TARGET_SCHEDULER = 2'd1;
  localparam logic [1:0] TARGET_LOW       = 2'd2;
  localparam logic [1:0] TARGET_HIGH      = 2'd3;

  assign control_ready   = 1'b1;
  assign loader_grant    = loader_request & ~control_valid;
  assign scheduler_ready = ~loader_request & ~control_valid;

  always_comb begin
    access_valid  = 1'b1;
    access_write  = 1'b0;
    access_row    = scheduler_row;
    access_mask   = 4'hF;
    access_target = TARGET_SCHEDULER;
    access_tag    = '0;
    if (control_valid) begin
      access_write  = control_write;
      access_row    = control_row;
      access_mask   = control_write ? control_mask : 4'hF;
      access_target = TARGET_CONTROL;
      access_tag    = control_tag;
    end else if (loader_request) begin
      access_row    = {install_session, (load_state == LOAD_HIGH)};
      access_target = (load_state == LOAD_HIGH) ? TARGET_HIGH : TARGET_LOW;
    end else if (!scheduler_valid) begin
      access_valid  = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Staging banks
  // --------------------------------------------------------------------------

  logic         bank_enable  [4];
  logic         bank_write   [4];
  logic [6:0]   bank_address [4];
  logic [63:0]  bank_data    [4];
  logic [255:0] bank_read;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank]  <= 1'b0;
      end else begin
        bank_enable[bank] <= access_valid & access_mask[bank];
        bank_write[bank]  <= access_valid & access_write & access_mask[bank];
      end
    end

    always_ff @(posedge clk) begin
      bank_address[bank] <= access_row;
      bank_data[bank]    <= control_data[64*bank +: 64];
    end

    sram_128x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_enable[bank]),
      .we        (bank_write[bank]),
      .addr      (bank_address[bank]),
      .wdata     (bank_data[bank]),
      .rdata     (bank_read[64*bank +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  logic       issued_read;
  logic [1:0] issued_target;
  logic [2:0] issued_tag;
  logic       returned_read;
  logic [1:0] returned_target;
  logic [2:0] returned_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_read   <= 1'b0;
      returned_read <= 1'b0;
    end else begin
      issued_read   <= access_valid & ~access_write;
      returned_read <= issued_read;
    end
  end

  always_ff @(posedge clk) begin
    issued_target   <= access_target;
    issued_tag      <= access_tag;
    returned_target <= issued_target;
    returned_tag    <= issued_tag;
  end

  logic return_control;
  logic return_scheduler;
  logic return_low;
  logic return_high;

  assign return_control   = returned_read & (returned_target == TARGET_CONTROL);
  assign return_scheduler = returned_read & (returned_target == TARGET_SCHEDULER);
  assign return_low       = returned_read & (returned_target == TARGET_LOW);
  assign return_high      = returned_read & (returned_target == TARGET_HIGH);

  always_ff @(posedge clk) begin
    if (rst) begin
      control_read_valid   <= 1'b0;
      scheduler_read_valid <= 1'b0;
    end else begin
      control_read_valid   <= return_control;
      scheduler_read_valid <= return_scheduler;
    end
  end

  always_ff @(posedge clk) begin
    if (return_control || return_scheduler) begin
      read_data        <= bank_read;
      control_read_tag <= returned_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Install output register
  // --------------------------------------------------------------------------

  // Both halves load only while install_valid is low
  always_ff @(posedge clk) begin
    if (return_low) begin
      install_data[255:0] <= bank_read;
    end
    if (return_high) begin
      install_data[511:256] <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      install_full  <= 1'b0;
      install_moved <= 1'b0;
    end else begin
      install_moved <= install_full & install_ready;
      if (return_high) begin
        install_full <= 1'b1;
      end else if (install_ready) begin
        install_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (install_full && install_ready) begin
      install_moved_session <= install_session;
    end
  end

  assign install_valid = install_full & ~rst;

endmodule
