// ============================================================================
// register_file.sv : control and status registers in clk_core
// ============================================================================

module register_file #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               reg_valid,
  input  logic               reg_write,
  input  logic [9:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,
  input  logic               event_replay,
  input  logic               event_malformed,
  input  logic               event_zero_secret,
  input  logic               event_install,
  input  logic [6:0]         sessions_in_use,
  input  logic [5*LANES-1:0] lane_busy_count,
  output logic               enable,
  output logic [383:0]       salt,
  output logic               irq
);

  // --------------------------------------------------------------------------
  // Word addresses
  // --------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID              = 10'h000;
  localparam logic [9:0] ADDR_CONTROL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS          = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE      = 10'h003;
  localparam logic [9:0] ADDR_REPLAY_COUNT    = 10'h004;
  localparam logic [9:0] ADDR_MALFORMED_COUNT = 10'h005;
  localparam logic [9:0] ADDR_INSTALL_COUNT   = 10'h006;
  localparam logic [9:0] ADDR_SESSIONS        = 10'h007;
  localparam logic [9:0] ADDR_LANE_STATUS0    = 10'h008;
  localparam logic [9:0] ADDR_LANE_STATUS1    = 10'h009;
  localparam logic [9:0] ADDR_HKDF_SALT0      = 10'h00C;

  localparam int          SALT_WORDS = 12;
  localparam logic [31:0] ID_VALUE   = {8'h01, 8'd64, 8'd16, 8'(LANES)};

  logic write_strobe;

  assign write_strobe = reg_valid & reg_write;

  // --------------------------------------------------------------------------
  // Read-write registers
  // --------------------------------------------------------------------------

  logic [15:8] irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable     <= 1'b0;
      irq_enable <= '0;
    end else if (write_strobe) begin
      if (reg_addr == ADDR_CONTROL) begin
        enable <= reg_wdata[0];
      end
      if (reg_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= reg_wdata[15:8];
      end
    end
  end

  // HKDF salt
  always_ff @(posedge clk) begin
    for (int word = 0; word < SALT_WORDS; word++) begin
      if (rst) begin
        salt[32*word +: 32] <= '0;
      end else if (write_strobe && reg_addr == ADDR_HKDF_SALT0 + 10'(word)) begin
        salt[32*word +: 32] <= reg_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status flags and interrupt
  // --------------------------------------------------------------------------

  logic        malformed_flag;
  logic        zero_secret_flag;
  logic [15:8] status_clear;
  logic [15:8] status_sticky;
  logic [15:8] irq_sources;

  assign status_clear = (write_strobe && reg_addr == ADDR_STATUS) ? reg_wdata[15:8] : '0;

  // Set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      malformed_flag   <= 1'b0;
      zero_secret_flag <= 1'b0;
    end else begin
      malformed_flag   <= event_malformed | (malformed_flag & ~status_clear[8]);
      zero_secret_flag <= event_zero_secret | (zero_secret_flag & ~status_clear[9]);
    end
  end

  // Bits 15:10 have no flag yet. Keep the OR over the full byte as one
  // vector, so that a spare flop and a gate can add a source in metal.
  assign status_sticky = {6'b0, zero_secret_flag, malformed_flag};
  assign irq_sources   = status_sticky & irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |irq_sources;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [31:0] replay_count;
  logic [31:0] malformed_count;
  logic [31:0] install_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_count    <= '0;
      malformed_count <= '0;
      install_count   <= '0;
    end else begin
      replay_count    <= replay_count + 32'(event_replay);
      malformed_count <= malformed_count + 32'(event_malformed);
      install_count   <= install_count + 32'(event_install);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [63:0] lane_status;

  // Absent lanes read 0
  always_comb begin
    lane_status = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_status[8*lane +: 5] = lane_busy_count[5*lane +: 5];
    end
  end

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID:              reg_rdata = ID_VALUE;
      ADDR_CONTROL:         reg_rdata[0] = enable;
      ADDR_STATUS:          reg_rdata = {16'b0, status_sticky, 7'b0, sessions_in_use != 7'd0};
      ADDR_IRQ_ENABLE:      reg_rdata[15:8] = irq_enable;
      ADDR_REPLAY_COUNT:    reg_rdata = replay_count;
      ADDR_MALFORMED_COUNT: reg_rdata = malformed_count;
      ADDR_INSTALL_COUNT:   reg_rdata = install_count;
      ADDR_SESSIONS:        reg_rdata[6:0] = sessions_in_use;
      ADDR_LANE_STATUS0:    reg_rdata = lane_status[31:0];
      ADDR_LANE_STATUS1:    reg_rdata = lane_status[63:32];
      default: begin
        for (int word = 0; word < SALT_WORDS; word++) begin
          if (reg_addr == ADDR_HKDF_SALT0 + 10'(word)) begin
            reg_rdata = salt[32*word +: 32];
          end
        end
      end
    endcase
  end

endmodule
