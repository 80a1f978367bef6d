// ============================================================================
// ahb_bridge.sv : AHB-Lite subordinate with clk_core register crossing
// ============================================================================

module ahb_bridge (
  input  logic        clk_fab,
  input  logic        rst_fab,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        irq_core
);

  // ahb_hburst, ahb_hprot, ahb_hmastlock and ahb_haddr[31:12] are ignored by
  // design. Bursts are served beat by beat, so ahb_htrans[0] is not needed,
  // and ahb_haddr[1:0] is 0 in every word access.

  // --------------------------------------------------------------------------
  // Crossing signals
  // --------------------------------------------------------------------------

  logic        req_toggle;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic        resp_performed;
  logic [31:0] resp_data;

  logic        ack_fab;
  logic        core_reset_fab;
  logic        req_core;

  sync_flop #(.WIDTH(1)) u_sync_ack (
    .clk (clk_fab),
    .d   (ack_toggle),
    .q   (ack_fab)
  );

  sync_flop #(.WIDTH(1)) u_sync_core_reset (
    .clk (clk_fab),
    .d   (rst_core),
    .q   (core_reset_fab)
  );

  sync_flop #(.WIDTH(1)) u_sync_irq (
    .clk (clk_fab),
    .d   (irq_core),
    .q   (ahb_irq)
  );

  sync_flop #(.WIDTH(1)) u_sync_req (
    .clk (clk_core),
    .d   (req_toggle),
    .q   (req_core)
  );

  // --------------------------------------------------------------------------
  // Fab half: AHB state machine
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    FAB_IDLE,
    FAB_LAUNCH,
    FAB_WAIT,
    FAB_ERROR_FIRST,
    FAB_ERROR_SECOND,
    FAB_HOLD_FIRST,
    FAB_HOLD_SECOND
  } fab_state_t;

  fab_state_t  fab_state;
  logic [9:0]  access_addr;
  logic        access_write;
  logic        accept;
  logic        pending;
  logic        launch;

  assign accept  = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign pending = req_toggle ^ ack_fab;
  assign launch  = ((fab_state == FAB_LAUNCH) | (fab_state == FAB_HOLD_FIRST) | (fab_state == FAB_HOLD_SECOND))
                 & ~pending & ~rst_fab;

  assign ahb_hreadyout = (fab_state == FAB_IDLE) | (fab_state == FAB_ERROR_SECOND);
  assign ahb_hresp     = (fab_state == FAB_ERROR_FIRST) | (fab_state == FAB_ERROR_SECOND);

  // rst_fab stays high for two clk_fab edges after rst_fab_n rises, and a
  // manager may start a transfer in that time. An address phase is therefore
  // taken during the reset too and held until the reset has ended, for two
  // edges at most. One still held then was started while rst_fab_n was low
  // and ends with ERROR, and so does a hold state that the flops power up
  // in, so that no stray access is launched after the reset. A transfer
  // already under way when the reset asserts is ended, apart from an ERROR
  // response, which runs its second cycle.
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      case (fab_state)
        FAB_IDLE, FAB_ERROR_SECOND: begin
          if (accept && ahb_hsize == 3'd2) begin
            fab_state <= FAB_HOLD_FIRST;
          end else if (accept) begin
            fab_state <= FAB_ERROR_FIRST;
          end else begin
            fab_state <= FAB_IDLE;
          end
        end
        FAB_HOLD_FIRST: begin
          fab_state <= FAB_HOLD_SECOND;
        end
        FAB_HOLD_SECOND: begin
          fab_state <= FAB_ERROR_FIRST;
        end
        FAB_ERROR_FIRST: begin
          fab_state <= FAB_ERROR_SECOND;
        end
        default: begin
          fab_state <= FAB_IDLE;
        end
      endcase
    end else begin
      case (fab_state)
        FAB_IDLE, FAB_ERROR_SECOND: begin
          if (accept && ahb_hsize == 3'd2) begin
            fab_state <= FAB_LAUNCH;
          end else if (accept) begin
            fab_state <= FAB_ERROR_FIRST;
          end else begin
            fab_state <= FAB_IDLE;
          end
        end
        FAB_LAUNCH, FAB_HOLD_FIRST, FAB_HOLD_SECOND: begin
          if (!pending) begin
            fab_state <= FAB_WAIT;
          end
        end
        FAB_WAIT: begin
          if (!pending && resp_performed) begin
            fab_state <= FAB_IDLE;
          end else if (!pending) begin
            fab_state <= FAB_ERROR_FIRST;
          end
        end
        FAB_ERROR_FIRST: begin
          fab_state <= FAB_ERROR_SECOND;
        end
        default: begin
          fab_state <= FAB_IDLE;
        end
      endcase
    end
  end

  // Address phase
  always_ff @(posedge clk_fab) begin
    if (ahb_hreadyout && accept) begin
      access_addr  <= ahb_haddr[11:2];
      access_write <= ahb_hwrite;
    end
  end

  // Read data, sampled once the acknowledge is seen
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      ahb_hrdata <= '0;
    end else if (fab_state == FAB_WAIT && !pending && resp_performed) begin
      ahb_hrdata <= resp_data;
    end
  end

  // --------------------------------------------------------------------------
  // Fab half: request holding registers
  // --------------------------------------------------------------------------

  // The request is left alone by a fab reset on its own, because the core
  // may be acting on it. core_reset_fab lags the core's reset by up to two
  // clk_fab edges, so the registers are cleared only once both resets have
  // been seen at four edges in a row. The core was then still in reset well
  // after the last launch, and has dropped that request unperformed. A core
  // reset that ends within those two edges can still see the cleared toggle
  // as a request, which is then a read of ID and has no effect.
  logic [2:0] both_reset_history;
  logic       request_clear;

  assign request_clear = rst_fab & core_reset_fab & (&both_reset_history);

  always_ff @(posedge clk_fab) begin
    both_reset_history <= {both_reset_history[1:0], rst_fab & core_reset_fab};
  end

  always_ff @(posedge clk_fab) begin
    if (request_clear) begin
      req_toggle <= 1'b0;
      req_addr   <= '0;
      req_write  <= 1'b0;
      req_wdata  <= '0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
      req_addr   <= access_addr;
      req_write  <= access_write;
      req_wdata  <= ahb_hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core half
  // --------------------------------------------------------------------------

  // Address and data come straight from the fab holding registers, which
  // are stable from before the toggle until the acknowledge.
  assign reg_valid = (req_core ^ ack_toggle) & ~rst_core;
  assign reg_write = req_write;
  assign reg_addr  = req_addr;
  assign reg_wdata = req_wdata;

  // In reset a request is acknowledged without being performed. The status
  // changes only together with the acknowledge, because the fab half may be
  // sampling it at any other time.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ack_toggle <= req_core;
      if (req_core != ack_toggle) begin
        resp_performed <= 1'b0;
      end
    end else if (reg_valid) begin
      ack_toggle     <= ~ack_toggle;
      resp_performed <= 1'b1;
      resp_data      <= reg_rdata;
    end
  end

endmodule
