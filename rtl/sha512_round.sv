// ============================================================================
// sha512_round.sv : SHA-512 compression, one round every two cycles
// ============================================================================

module sha512_round (
  input  logic         clk,
  input  logic         rst,
  input  logic         free_clk,
  input  logic         clock_enable,
  input  logic         scan_en,
  input  logic         fill,
  input  logic         shift,
  input  logic         add,
  input  logic [63:0]  word,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [447:0] state,
  output logic [63:0]  state_h
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  function automatic logic [63:0] round_constant(input logic [6:0] index);
    logic [63:0] value;
    case (index)
      7'd0:    value = 64'h428a2f98d728ae22;
      7'd1:    value = 64'h7137449123ef65cd;
      7'd2:    value = 64'hb5c0fbcfec4d3b2f;
      7'd3:    value = 64'he9b5dba58189dbbc;
      7'd4:    value = 64'h3956c25bf348b538;
      7'd5:    value = 64'h59f111f1b605d019;
      7'd6:    value = 64'h923f82a4af194f9b;
      7'd7:    value = 64'hab1c5ed5da6d8118;
      7'd8:    value = 64'hd807aa98a3030242;
      7'd9:    value = 64'h12835b0145706fbe;
      7'd10:   value = 64'h243185be4ee4b28c;
      7'd11:   value = 64'h550c7dc3d5ffb4e2;
      7'd12:   value = 64'h72be5d74f27b896f;
      7'd13:   value = 64'h80deb1fe3b1696b1;
      7'd14:   value = 64'h9bdc06a725c71235;
      7'd15:   value = 64'hc19bf174cf692694;
      7'd16:   value = 64'he49b69c19ef14ad2;
      7'd17:   value = 64'hefbe4786384f25e3;
      7'd18:   value = 64'h0fc19dc68b8cd5b5;
      7'd19:   value = 64'h240ca1cc77ac9c65;
      7'd20:   value = 64'h2de92c6f592b0275;
      7'd21:   value = 64'h4a7484aa6ea6e483;
      7'd22:   value = 64'h5cb0a9dcbd41fbd4;
      7'd23:   value = 64'h76f988da831153b5;
      7'd24:   value = 64'h983e5152ee66dfab;
      7'd25:   value = 64'ha831c66d2db43210;
      7'd26:   value = 64'hb00327c898fb213f;
      7'd27:   value = 64'hbf597fc7beef0ee4;
      7'd28:   value = 64'hc6e00bf33da88fc2;
      7'd29:   value = 64'hd5a79147930aa725;
      7'd30:   value = 64'h06ca6351e003826f;
      7'd31:   value = 64'h142929670a0e6e70;
      7'd32:   value = 64'h27b70a8546d22ffc;
      7'd33:   value = 64'h2e1b21385c26c926;
      7'd34:   value = 64'h4d2c6dfc5ac42aed;
      7'd35:   value = 64'h53380d139d95b3df;
      7'd36:   value = 64'h650a73548baf63de;
      7'd37:   value = 64'h766a0abb3c77b2a8;
      7'd38:   value = 64'h81c2c92e47edaee6;
      7'd39:   value = 64'h92722c851482353b;
      7'd40:   value = 64'ha2bfe8a14cf10364;
      7'd41:   value = 64'ha81a664bbc423001;
      7'd42:   value = 64'hc24b8b70d0f89791;
      7'd43:   value = 64'hc76c51a30654be30;
      7'd44:   value = 64'hd192e819d6ef5218;
      7'd45:   value = 64'hd69906245565a910;
      7'd46:   value = 64'hf40e35855771202a;
      7'd47:   value = 64'h106aa07032bbd1b8;
      7'd48:   value = 64'h19a4c116b8d2d0c8;
      7'd49:   value = 64'h1e376c085141ab53;
      7'd50:   value = 64'h2748774cdf8eeb99;
      7'd51:   value = 64'h34b0bcb5e19b48a8;
      7'd52:   value = 64'h391c0cb3c5c95a63;
      7'd53:   value = 64'h4ed8aa4ae3418acb;
      7'd54:   value = 64'h5b9cca4f7763e373;
      7'd55:   value = 64'h682e6ff3d6b2b8a3;
      7'd56:   value = 64'h748f82ee5defb2fc;
      7'd57:   value = 64'h78a5636f43172f60;
      7'd58:   value = 64'h84c87814a1f0ab72;
      7'd59:   value = 64'h8cc702081a6439ec;
      7'd60:   value = 64'h90befffa23631e28;
      7'd61:   value = 64'ha4506cebde82bde9;
      7'd62:   value = 64'hbef9a3f7b2c67915;
      7'd63:   value = 64'hc67178f2e372532b;
      7'd64:   value = 64'hca273eceea26619c;
      7'd65:   value = 64'hd186b8c721c0c207;
      7'd66:   value = 64'heada7dd6cde0eb1e;
      7'd67:   value = 64'hf57d4f7fee6ed178;
      7'd68:   value = 64'h06f067aa72176fba;
      7'd69:   value = 64'h0a637dc5a2c898a6;
      7'd70:   value = 64'h113f9804bef90dae;
      7'd71:   value = 64'h1b710b35131c471b;
      7'd72:   value = 64'h28db77f523047d84;
      7'd73:   value = 64'h32caab7b40c72493;
      7'd74:   value = 64'h3c9ebe0a15c9bebc;
      7'd75:   value = 64'h431d67c49c100d4c;
      7'd76:   value = 64'h4cc5d4becb3e42b6;
      7'd77:   value = 64'h597f299cfc657e2a;
      7'd78:   value = 64'h5fcb6fab3ad6faec;
      7'd79:   value = 64'h6c44198c4a475817;
      default: value = 64'h0;
    endcase
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Round functions
  // --------------------------------------------------------------------------

  function automatic logic [63:0] rotate(input logic [63:0] x, input int amount);
    return (x >> amount) | (x << (64 - amount));
  endfunction

  function automatic logic [63:0] big_sigma0(input logic [63:0] x);
    return rotate(x, 28) ^ rotate(x, 34) ^ rotate(x, 39);
  endfunction

  function automatic logic [63:0] big_sigma1(input logic [63:0] x);
    return rotate(x, 14) ^ rotate(x, 18) ^ rotate(x, 41);
  endfunction

  function automatic logic [63:0] small_sigma0(input logic [63:0] x);
    return rotate(x, 1) ^ rotate(x, 8) ^ (x >> 7);
  endfunction

  function automatic logic [63:0] small_sigma1(input logic [63:0] x);
    return rotate(x, 19) ^ rotate(x, 61) ^ (x >> 6);
  endfunction

  function automatic logic [63:0] choose(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return (x & y) | (~x & z);
  endfunction

  function automatic logic [63:0] majority(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // A round takes two cycles. The count rests at 1 between jobs and moves
  // at the end of each first cycle, so it holds t + 2 in the second cycle of
  // round t.
  logic       first;
  logic       second;
  logic       running;
  logic [6:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      first  <= 1'b0;
      second <= 1'b0;
      count  <= 7'd1;
      done   <= 1'b0;
    end else begin
      done   <= 1'b0;
      first  <= (start & ~running) | (second && count != 7'd81);
      second <= first;
      if (first) begin
        count <= count + 7'd1;
      end
      if (second && count == 7'd81) begin
        count <= 7'd1;
        done  <= 1'b1;
      end
    end
  end

  assign running = first | second;
  assign busy    = running;

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  logic [63:0] a;
  logic [63:0] b;
  logic [63:0] c;
  logic [63:0] d;
  logic [63:0] e;
  logic [63:0] f;
  logic [63:0] g;
  logic [63:0] h;
  logic [63:0] key_word;
  logic [63:0] temp1_sum;
  logic [63:0] temp1_carry;
  logic [63:0] temp2;
  logic [63:0] schedule [16];

  // K is looked up in two steps, from the count of two cycles before, so it
  // is K(t+1) in the second cycle of round t.
  function automatic logic [63:0] key_table(input logic [10:0] high, input logic [7:0] low);
    logic [63:0] value;
    value = '0;
    for (int n = 0; n < 80; n++) begin
      if (high[n/8] && low[n%8]) begin
        value = value | round_constant(7'(n));
      end
    end
    return value;
  endfunction

  logic [10:0] key_high;
  logic [7:0]  key_low;
  logic [63:0] round_key;

  always_ff @(posedge clk) begin
    key_high  <= 11'b1 << count[6:3];
    key_low   <= 8'b1 << count[2:0];
    round_key <= key_table(key_high, key_low);
  end

  // h + K + W of the next round. It is taken in every cycle and read in the
  // first cycle of a round: for round 0 it was formed from h and K(0)
  // between jobs, after that from g in the second cycle of the previous
  // round.
  logic [63:0] k_in0;
  logic [63:0] k_in1;
  logic [63:0] k_sum;
  logic [63:0] k_carry;

  assign k_in0   = running ? g : h;
  assign k_in1   = running ? round_key : round_constant(7'd0);
  assign k_sum   = k_in0 ^ k_in1 ^ schedule[0];
  assign k_carry = majority(k_in0, k_in1, schedule[0]) << 1;

  always_ff @(posedge clk) begin
    key_word <= k_sum + k_carry;
  end

  // T1 in carry-save form and T2 in the first cycle of a round, read in the
  // second
  always_ff @(posedge clk) begin
    temp1_sum   <= key_word ^ choose(e, f, g) ^ big_sigma1(e);
    temp1_carry <= majority(key_word, choose(e, f, g), big_sigma1(e)) << 1;
    temp2       <= big_sigma0(a) + majority(a, b, c);
  end

  // New a and e in the second cycle. On a shift the e adder adds the input
  // word to h or to 0.
  logic [63:0] a_sum;
  logic [63:0] a_carry;
  logic [63:0] a_total;
  logic [63:0] e_in0;
  logic [63:0] e_in1;
  logic [63:0] e_in2;
  logic [63:0] e_sum;
  logic [63:0] e_carry;
  logic [63:0] e_total;

  assign a_sum   = temp1_sum ^ temp1_carry ^ temp2;
  assign a_carry = majority(temp1_sum, temp1_carry, temp2) << 1;
  assign a_total = a_sum + a_carry;

  assign e_in0   = shift ? word : temp1_sum;
  assign e_in1   = {64{~shift}} & temp1_carry;
  assign e_in2   = ({64{~shift}} & d) | ({64{shift & add}} & h);
  assign e_sum   = e_in0 ^ e_in1 ^ e_in2;
  assign e_carry = majority(e_in0, e_in1, e_in2) << 1;
  assign e_total = e_sum + e_carry;

  // Working variables. Eight shifts with word 7 first load a chaining value,
  // or with add set add it to the working variables.
  // The working words and the schedule window each run on a gate beside the
  // hash unit's gate, so that they need no hold multiplexers
  logic words_clk;

  clock_gate u_words_gate (
    .clk         (free_clk),
    .enable      ((second || shift) && clock_enable),
    .test_enable (scan_en),
    .gclk        (words_clk)
  );

  always_ff @(posedge words_clk) begin
    a <= second ? a_total : e_total;
    e <= second ? e_total : d;
    b <= a;
    c <= b;
    d <= c;
    f <= e;
    g <= f;
    h <= g;
  end

  // Message schedule. A block is filled with words 0 to 15. The window moves
  // at the end of each first cycle, so it holds W(t) to W(t+15) in the first
  // cycle of round t and W(t+1) to W(t+16) in the second. The new word is
  // kept in carry-save form in the two cycles in which the window stands,
  // and added up as it enters the window.
  logic [63:0] w_in0;
  logic [63:0] w_in1;
  logic [63:0] w_in2;
  logic [63:0] w_in3;
  logic [63:0] w_sum1;
  logic [63:0] w_carry1;
  logic [63:0] word_sum;
  logic [63:0] word_carry;

  assign w_in0    = schedule[0];
  assign w_in1    = small_sigma0(schedule[1]);
  assign w_in2    = schedule[9];
  assign w_in3    = small_sigma1(schedule[14]);
  assign w_sum1   = w_in0 ^ w_in1 ^ w_in2;
  assign w_carry1 = majority(w_in0, w_in1, w_in2) << 1;

  always_ff @(posedge clk) begin
    word_sum   <= w_sum1 ^ w_carry1 ^ w_in3;
    word_carry <= majority(w_sum1, w_carry1, w_in3) << 1;
  end

  logic schedule_clk;

  clock_gate u_schedule_gate (
    .clk         (free_clk),
    .enable      ((first || fill) && clock_enable),
    .test_enable (scan_en),
    .gclk        (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    for (int i = 0; i < 15; i++) begin
      schedule[i] <= schedule[i+1];
    end
    schedule[15] <= fill ? word : word_sum + word_carry;
  end

  assign state   = {g, f, e, d, c, b, a};
  assign state_h = h;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  commands_idle: assert property (@(posedge clk) disable iff (rst) !(running && (fill || shift || start)))
    else $error("sha512_round: command while the rounds run");

  phases_exclusive: assert property (@(posedge clk) disable iff (rst) !(first && second))
    else $error("sha512_round: two phases at once");

  // The new word and the sum h + K + W are formed in the cycle before they
  // are taken.
  window_stood: assert property (@(posedge clk) disable iff (rst) first |-> !$past(first || fill))
    else $error("sha512_round: round started on a moving window");

endmodule
