// ============================================================================
// sram_64x256.sv : wrapper of one fakeram7_64x256 macro
// ============================================================================

module sram_64x256 (
  input  logic          clk,
  input  logic          test_mode,
  input  logic          ce,
  input  logic          we,
  input  logic [6-1:0] addr,
  input  logic [256-1:0] wdata,
  output logic [256-1:0] rdata
);

  // Scan capture must not disturb the array
  logic macro_enable;
  assign macro_enable = ce & ~test_mode;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
