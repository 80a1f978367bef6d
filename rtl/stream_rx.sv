// ============================================================================
// stream_rx.sv : ClientHello input port and packet framing
// ============================================================================

module stream_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [1:0]  slots_released,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [3:0]  beat_index,
  output logic        beat_start,
  output logic        beat_end,
  output logic        beat_malformed,
  output logic [63:0] beat_fingerprint
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  // The port register holds one beat until handshake_ctrl has taken it.
  // Ready is registered, so it falls in the cycle after a beat moves.
  logic        ready_q;
  logic        beat_moved;
  logic        in_valid;
  logic        in_keep_full;
  logic        in_last;
  logic        pop;

  assign s_axis_tready = ready_q & ~rst;
  assign beat_moved    = s_axis_tvalid & s_axis_tready;
  assign pop           = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      in_valid   <= 1'b0;
    end else begin
      in_valid <= beat_moved;
      if (beat_moved) begin
        beat_valid <= 1'b1;
      end else if (pop) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_moved) begin
      beat_data    <= s_axis_tdata;
      in_keep_full <= (s_axis_tkeep == 8'hFF);
      in_last      <= s_axis_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Ready and slot credit
  // --------------------------------------------------------------------------

  // slot_credit counts the slots that are neither in use nor promised to a
  // beat 0 that has passed the port register. The beat that may move in this
  // cycle is counted as a start whenever it could be one, because ready is
  // decided a cycle ahead and every beat 0 must find a free slot.
  logic       expect_start;
  logic       next_is_start;
  logic       start_in_register;
  logic       start_possible;
  logic [6:0] slot_credit;
  logic       slot_room;
  logic       ready_next;

  assign next_is_start     = in_valid ? in_last : expect_start;
  assign start_in_register = in_valid & expect_start;
  assign start_possible    = ready_q & next_is_start;

  always_comb begin
    case ({start_in_register, start_possible})
      2'b00:   slot_room = (slot_credit >= 7'd1);
      2'b11:   slot_room = (slot_credit >= 7'd3);
      default: slot_room = (slot_credit >= 7'd2);
    endcase
  end

  assign ready_next = enable & slot_room & ~beat_moved & (~beat_valid | pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q      <= 1'b0;
      expect_start <= 1'b1;
      slot_credit  <= 7'd64;
    end else begin
      ready_q     <= ready_next;
      slot_credit <= slot_credit - 7'(start_in_register) + 7'(slots_released);
      if (in_valid) begin
        expect_start <= in_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic        head_last;
  logic        head_keep_full;
  logic        header_good;
  logic        first_nonce_beat;
  logic        malformed_seen;
  logic [63:0] fingerprint_sum;

  assign head_last      = in_last;
  assign head_keep_full = in_keep_full;
  assign beat_start     = (beat_index == 4'd0);
  assign beat_end       = head_last;

  // Type 0x01, reason 0, version 0x01
  assign header_good = (beat_data[15:0] == 16'h0001) & (beat_data[63:56] == 8'h01);

  assign beat_malformed = malformed_seen
                        | ~head_keep_full
                        | (head_last & (beat_index != 4'd8))
                        | (beat_start & ~header_good);

  assign first_nonce_beat = (beat_index >= 4'd1) & (beat_index <= 4'd4);
  assign beat_fingerprint = fingerprint_sum ^ (first_nonce_beat ? beat_data : 64'd0);

  // Beat count saturates at 9, past the last legal beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index      <= '0;
      malformed_seen  <= 1'b0;
      fingerprint_sum <= '0;
    end else if (pop) begin
      if (head_last) begin
        beat_index      <= '0;
        malformed_seen  <= 1'b0;
        fingerprint_sum <= '0;
      end else begin
        beat_index      <= (beat_index == 4'd9) ? 4'd9 : beat_index + 1'b1;
        malformed_seen  <= beat_malformed;
        fingerprint_sum <= beat_fingerprint;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  no_overwrite: assert property (@(posedge clk) disable iff (rst) !(beat_moved && beat_valid))
    else $error("stream_rx: beat overwritten before it was taken");

endmodule
