// ============================================================================
// session_scheduler.sv : job queues and lane choice for scalar multiplies
// ============================================================================

module session_scheduler #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic [5:0]           job_session,

  input  logic [16*LANES-1:0]  lane_context_busy,
  output logic [LANES-1:0]     lane_start_valid,
  input  logic [LANES-1:0]     lane_start_ready,
  output logic [3:0]           start_context,
  output logic [5:0]           start_session,
  output logic                 start_kind,
  output logic [255:0]         start_scalar,
  output logic [255:0]         start_point,

  output logic                 stage_valid,
  input  logic                 stage_ready,
  output logic [6:0]           stage_row,
  input  logic                 stage_read_valid,
  input  logic [255:0]         stage_read_data,

  output logic [5*LANES-1:0]   lane_busy_count
);

  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;

  // --------------------------------------------------------------------------
  // Waiting jobs
  // --------------------------------------------------------------------------

  // A session pushes its two jobs once, so each job kind is one bit a slot.
  // The order of issue is free, and a pointer that steps round the slots
  // serves them in turn.
  logic [63:0] keygen_wait;
  logic [63:0] shared_wait;
  logic        keygen_pending;
  logic        shared_pending;
  logic [5:0]  scan_slot;
  logic        keygen_pop;
  logic        shared_pop;
  logic        job_push;

  assign job_ready      = 1'b1;
  assign job_push       = job_valid & job_ready;
  assign keygen_pending = |keygen_wait;
  assign shared_pending = |shared_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      keygen_wait <= '0;
      shared_wait <= '0;
    end else begin
      if (keygen_pop) begin
        keygen_wait[scan_slot] <= 1'b0;
      end
      if (shared_pop) begin
        shared_wait[scan_slot] <= 1'b0;
      end
      if (job_push) begin
        keygen_wait[job_session] <= 1'b1;
        shared_wait[job_session] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane load
  // --------------------------------------------------------------------------

  logic [4:0] busy_count [LANES];

  // Each lane's count is registered beside the lane and again in the
  // scheduler, because the lanes' busy bits start up to two lanes away.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_load
    logic [15:0] busy;
    logic [4:0]  popcount;
    logic [4:0]  lane_load;

    assign busy = lane_context_busy[16*lane +: 16];

    always_comb begin
      popcount = '0;
      for (int context_number = 0; context_number < 16; context_number++) begin
        popcount = popcount + 5'(busy[context_number]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_load        <= '0;
        busy_count[lane] <= '0;
      end else begin
        lane_load        <= popcount;
        busy_count[lane] <= lane_load;
      end
    end

    assign lane_busy_count[5*lane +: 5] = busy_count[lane];
  end

  // Most free contexts wins, the lowest index on a tie. The choice is
  // registered, so chosen_busy is the registered count of the chosen lane.
  // The free context is taken from the lane's present busy bits.
  logic [LANE_WIDTH-1:0] least_lane;
  logic [4:0]            least_busy;
  logic [15:0]           least_free;
  logic                  least_found;
  logic [3:0]            least_context;
  logic [LANE_WIDTH-1:0] chosen_lane;
  logic [4:0]            chosen_busy;
  logic                  context_found;
  logic [3:0]            chosen_context;

  always_comb begin
    least_lane = '0;
    least_busy = busy_count[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (busy_count[lane] < least_busy) begin
        least_lane = LANE_WIDTH'(lane);
        least_busy = busy_count[lane];
      end
    end
  end

  always_comb begin
    least_free = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (least_lane == LANE_WIDTH'(lane)) begin
        least_free = ~lane_context_busy[16*lane +: 16];
      end
    end
  end

  priority_encoder #(
    .WIDTH (16)
  ) u_context (
    .request (least_free),
    .found   (least_found),
    .index   (least_context)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      context_found <= 1'b0;
      chosen_lane   <= '0;
      chosen_busy   <= '0;
    end else begin
      context_found <= least_found;
      chosen_lane   <= least_lane;
      chosen_busy   <= least_busy;
    end
  end

  always_ff @(posedge clk) begin
    chosen_context <= least_context;
  end

  // --------------------------------------------------------------------------
  // Queue select
  // --------------------------------------------------------------------------

  // Revision A0 gives key generation precedence. The select is kept as one
  // two-way choice on issue_shared so that a later revision can also weigh
  // chosen_busy here.
  logic issue_shared;
  logic issue_candidate;

  assign issue_shared    = shared_pending & ~keygen_pending;
  assign issue_candidate = issue_shared ? shared_wait[scan_slot] : keygen_wait[scan_slot];

  // --------------------------------------------------------------------------
  // Issue sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    ISSUE_IDLE   = 3'd0,
    READ_SCALAR  = 3'd1,
    WAIT_SCALAR  = 3'd2,
    READ_POINT   = 3'd3,
    WAIT_POINT   = 3'd4,
    START        = 3'd5,
    SETTLE       = 3'd6
  } issue_state_t;

  issue_state_t          issue_state;
  logic [LANES-1:0]      issue_lane;
  logic                  issue_now;
  logic                  start_taken;
  logic [1:0]            settle_count;

  // The registered choice shows a start three cycles late, so a new issue
  // waits three cycles in SETTLE.
  assign issue_now   = (issue_state == ISSUE_IDLE) & issue_candidate & context_found;
  assign keygen_pop  = issue_now & ~issue_shared;
  assign shared_pop  = issue_now & issue_shared;
  assign start_taken = |(lane_start_valid & lane_start_ready);

  // The pointer rests on a waiting job until it issues
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_slot <= '0;
    end else if (issue_state == ISSUE_IDLE && !issue_candidate) begin
      scan_slot <= scan_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_state      <= ISSUE_IDLE;
      stage_valid      <= 1'b0;
      lane_start_valid <= '0;
      settle_count     <= '0;
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          if (issue_now) begin
            issue_state <= READ_SCALAR;
            stage_valid <= 1'b1;
          end
        end

        READ_SCALAR: begin
          if (stage_ready) begin
            issue_state <= WAIT_SCALAR;
            stage_valid <= 1'b0;
          end
        end

        WAIT_SCALAR: begin
          if (stage_read_valid) begin
            if (start_kind) begin
              issue_state <= READ_POINT;
              stage_valid <= 1'b1;
            end else begin
              issue_state      <= START;
              lane_start_valid <= issue_lane;
            end
          end
        end

        READ_POINT: begin
          if (stage_ready) begin
            issue_state <= WAIT_POINT;
            stage_valid <= 1'b0;
          end
        end

        WAIT_POINT: begin
          if (stage_read_valid) begin
            issue_state      <= START;
            lane_start_valid <= issue_lane;
          end
        end

        START: begin
          if (start_taken) begin
            issue_state      <= SETTLE;
            lane_start_valid <= '0;
            settle_count     <= '0;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 2'd2) begin
            issue_state <= ISSUE_IDLE;
          end
        end

        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  // Job fields
  always_ff @(posedge clk) begin
    if (issue_now) begin
      for (int lane = 0; lane < LANES; lane++) begin
        issue_lane[lane] <= (chosen_lane == LANE_WIDTH'(lane));
      end
      start_context <= chosen_context;
      start_session <= scan_slot;
      start_kind    <= issue_shared;
    end
  end

  assign stage_row = {start_session, (issue_state == READ_POINT)};

  // The lane loads straight from these two registers until it takes the
  // start, so they hold from the read until then.
  // Each word runs on a gate of its own, so that neither needs a hold
  // multiplexer. A key generation's point is the base point 9.
  logic scalar_load;
  logic point_load;
  logic scalar_clk;
  logic point_clk;

  assign scalar_load = issue_state == WAIT_SCALAR && stage_read_valid;
  assign point_load  = scalar_load || (issue_state == WAIT_POINT && stage_read_valid);

  clock_gate u_scalar_gate (
    .clk         (clk),
    .enable      (scalar_load),
    .test_enable (scan_en),
    .gclk        (scalar_clk)
  );

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (point_load),
    .test_enable (scan_en),
    .gclk        (point_clk)
  );

  always_ff @(posedge scalar_clk) begin
    start_scalar <= stage_read_data;
  end

  always_ff @(posedge point_clk) begin
    start_point <= scalar_load ? 256'd9 : stage_read_data;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  one_push: assert property (@(posedge clk) disable iff (rst) !(job_push && (keygen_wait[job_session] || shared_wait[job_session])))
    else $error("session_scheduler: jobs pushed for a session whose jobs still wait");

  start_held: assert property (@(posedge clk) disable iff (rst)
                               (|lane_start_valid && !start_taken) |=> ($stable(start_scalar) && $stable(start_point)))
    else $error("session_scheduler: start payload changed before the lane took it");

endmodule
