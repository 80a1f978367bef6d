// ============================================================================
// round_robin_picker.sv : registered fair choice of one request among many
// ============================================================================

module round_robin_picker #(
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [WIDTH-1:0]         request,
  input  logic                     take,
  output logic                     pick_valid,
  output logic [((WIDTH > 1) ? $clog2(WIDTH) : 1)-1:0] pick_index
);

  localparam int INDEX_WIDTH = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  // The pick is a register, a cycle behind the requests. A request may only
  // be withdrawn by taking it, so no pick is offered in the cycle after a
  // take, while the taken request is still seen. This keeps take off the
  // encoder paths.
  logic [WIDTH-1:0]       above_last;
  logic [WIDTH-1:0]       request_above;
  logic                   found_above;
  logic [INDEX_WIDTH-1:0] index_above;
  logic                   found_any;
  logic [INDEX_WIDTH-1:0] index_any;

  assign request_above = request & above_last;

  priority_encoder #(
    .WIDTH (WIDTH)
  ) u_above (
    .request (request_above),
    .found   (found_above),
    .index   (index_above)
  );

  priority_encoder #(
    .WIDTH (WIDTH)
  ) u_any (
    .request (request),
    .found   (found_any),
    .index   (index_any)
  );

  // above_last marks the requests after the one served last
  always_ff @(posedge clk) begin
    if (rst) begin
      above_last <= '0;
      pick_valid <= 1'b0;
      pick_index <= '0;
    end else begin
      pick_valid <= found_any & ~(take & pick_valid);
      pick_index <= found_above ? index_above : index_any;
      if (take && pick_valid) begin
        for (int position = 0; position < WIDTH; position++) begin
          above_last[position] <= (position > int'(pick_index));
        end
      end
    end
  end

endmodule
