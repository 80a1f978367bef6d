// ============================================================================
// fakeram7_64x256.sv : behavioural model of the fakeram7_64x256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  output logic [256-1:0] rd_out,
  input  logic [6-1:0] addr_in,
  input  logic          we_in,
  input  logic [256-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [256-1:0] memory [0:64-1];

  // Writes overwrite the word, and a write cycle returns the old word.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
