// ============================================================================
// priority_encoder.sv : index of the lowest set bit, up to 64 bits
// ============================================================================

module priority_encoder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [((WIDTH > 1) ? $clog2(WIDTH) : 1)-1:0] index
);

  localparam int INDEX_WIDTH = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int GROUPS      = (WIDTH + 7) / 8;

  // Lowest set bit of eight, by a short priority chain
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] position;
    position = 3'd0;
    for (int bit_number = 7; bit_number >= 0; bit_number--) begin
      if (bits[bit_number]) begin
        position = 3'(bit_number);
      end
    end
    return position;
  endfunction

  // Two levels of eight keep the depth fixed for 64 requests
  logic [8*GROUPS-1:0] padded;
  logic [7:0]          group_any;
  logic [2:0]          group_index [GROUPS];
  logic [2:0]          first_group;

  assign padded = (8*GROUPS)'(request);

  always_comb begin
    group_any = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group]   = |padded[8*group +: 8];
      group_index[group] = lowest_of_eight(padded[8*group +: 8]);
    end
  end

  assign first_group = lowest_of_eight(group_any);
  assign found       = |group_any;

  always_comb begin
    index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (first_group == 3'(group)) begin
        index = INDEX_WIDTH'({3'(group), group_index[group]});
      end
    end
  end
endmodule
