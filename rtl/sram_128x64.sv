// ============================================================================
// sram_128x64.sv : wrapper of one fakeram7_128x64 macro
// ============================================================================

module sram_128x64 (
  input  logic          clk,
  input  logic          test_mode,
  input  logic          ce,
  input  logic          we,
  input  logic [7-1:0] addr,
  input  logic [64-1:0] wdata,
  output logic [64-1:0] rdata
);

  // Scan capture must not disturb the array
  logic macro_enable;
  assign macro_enable = ce & ~test_mode;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
