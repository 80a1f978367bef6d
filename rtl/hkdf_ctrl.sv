// ============================================================================
// hkdf_ctrl.sv : HKDF-SHA-384 job handshake and step count
// ============================================================================

module hkdf_ctrl (
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  input  logic       capture,
  input  logic       step_next,
  input  logic       finish,
  output logic [6:0] step,
  output logic       busy,

  output logic       take,
  output logic       done_valid,
  input  logic       done_ready
);

  // The unit commits to a derivation while kd_valid waits. The capture step
  // registers the salt, which lands as kd_ready rises, and S is registered
  // in the kd_ready cycle and lands in the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= 1'b0;
      step       <= '0;
      take       <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      take <= capture;

      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (step_next) begin
        step <= step + 7'd1;
      end

      if (done_valid && done_ready) begin
        done_valid <= 1'b0;
        busy       <= 1'b0;
      end else if (busy && finish) begin
        done_valid <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  start_idle: assert property (@(posedge clk) disable iff (rst) !(start && busy))
    else $error("hkdf_ctrl: derivation started while one runs");

  capture_once: assert property (@(posedge clk) disable iff (rst) !(capture && step != 7'd0))
    else $error("hkdf_ctrl: capture outside the first step");

endmodule
