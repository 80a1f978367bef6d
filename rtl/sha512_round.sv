// ============================================================================
// sha512_round.sv : SHA-512 compression, one round every two cycles
// ============================================================================

module sha512_round (
  input  logic         clk,
  input  logic         rst,
  input  logic         load,
  input  logic [255:0] load_words,
  input  logic         start,
  input  logic         use_iv,
  input  logic [511:0] chain,
  output logic         busy,
  output logic         done,
  output logic [511:0] digest
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // SHA-384 initial hash value, word 0 first
  localparam logic [511:0] SHA384_IV = {
    64'h47b5481dbefa4fa4,
    64'hdb0c2e0d64f98fa7,
    64'h8eb44a8768581511,
    64'h67332667ffc00b31,
    64'h152fecd8f70e5939,
    64'h9159015a3070dd17,
    64'h629a292a367cd507,
    64'hcbbb9d5dc1059ed8
  };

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

  // PREPARE and ROUND_SECOND do the same precomputation for the next round.
  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ROUND_FIRST,
    ROUND_SECOND,
    FINISH
  } phase_t;

  phase_t     phase;
  logic [6:0] round;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      round <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= PREPARE;
          end
        end
        PREPARE: begin
          round <= '0;
          phase <= ROUND_FIRST;
        end
        ROUND_FIRST: begin
          phase <= ROUND_SECOND;
        end
        ROUND_SECOND: begin
          if (round == 7'd79) begin
            phase <= FINISH;
          end else begin
            round <= round + 7'd1;
            phase <= ROUND_FIRST;
          end
        end
        FINISH: begin
          done  <= 1'b1;
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = (phase != IDLE);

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
  logic [63:0] hash_value [8];
  logic [63:0] schedule [16];

  // Carried between the two cycles of a round
  logic [63:0] temp1_sum;
  logic [63:0] temp1_carry;
  logic [63:0] temp2;

  // Precomputed for the next round
  logic [63:0] key_word;
  logic [63:0] round_key;
  logic [63:0] schedule_partial;
  logic [63:0] schedule_sigma1;

  logic [511:0] start_value;

  assign start_value = use_iv ? SHA384_IV : chain;

  // First cycle: T1 stays in carry-save form, T2 is added
  logic [63:0] sigma1_e;
  logic [63:0] choose_efg;
  logic [63:0] level1_sum;
  logic [63:0] level1_carry;
  logic [63:0] level2_sum;
  logic [63:0] level2_carry;
  logic [63:0] next_temp2;
  logic [63:0] next_schedule;

  assign sigma1_e     = big_sigma1(e);
  assign choose_efg   = choose(e, f, g);
  assign level1_sum   = key_word ^ h ^ sigma1_e;
  assign level1_carry = majority(key_word, h, sigma1_e) << 1;
  assign level2_sum   = level1_sum ^ level1_carry ^ choose_efg;
  assign level2_carry = majority(level1_sum, level1_carry, choose_efg) << 1;
  assign next_temp2   = big_sigma0(a) + majority(a, b, c);
  assign next_schedule = schedule_partial + schedule[9] + schedule_sigma1;

  // Second cycle: one carry-save level ahead of each adder
  logic [63:0] a_sum;
  logic [63:0] a_carry;
  logic [63:0] e_sum;
  logic [63:0] e_carry;
  logic [63:0] next_a;
  logic [63:0] next_e;

  assign a_sum   = temp1_sum ^ temp1_carry ^ temp2;
  assign a_carry = majority(temp1_sum, temp1_carry, temp2) << 1;
  assign e_sum   = temp1_sum ^ temp1_carry ^ d;
  assign e_carry = majority(temp1_sum, temp1_carry, d) << 1;
  assign next_a  = a_sum + a_carry;
  assign next_e  = e_sum + e_carry;

  // Working variables and intermediate hash value
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        if (start) begin
          a <= start_value[63:0];
          b <= start_value[127:64];
          c <= start_value[191:128];
          d <= start_value[255:192];
          e <= start_value[319:256];
          f <= start_value[383:320];
          g <= start_value[447:384];
          h <= start_value[511:448];
          for (int i = 0; i < 8; i++) begin
            hash_value[i] <= start_value[64*i +: 64];
          end
        end
      end
      ROUND_FIRST: begin
        temp1_sum   <= level2_sum;
        temp1_carry <= level2_carry;
        temp2       <= next_temp2;
      end
      ROUND_SECOND: begin
        a <= next_a;
        b <= a;
        c <= b;
        d <= c;
        e <= next_e;
        f <= e;
        g <= f;
        h <= g;
      end
      FINISH: begin
        hash_value[0] <= hash_value[0] + a;
        hash_value[1] <= hash_value[1] + b;
        hash_value[2] <= hash_value[2] + c;
        hash_value[3] <= hash_value[3] + d;
        hash_value[4] <= hash_value[4] + e;
        hash_value[5] <= hash_value[5] + f;
        hash_value[6] <= hash_value[6] + g;
        hash_value[7] <= hash_value[7] + h;
      end
      default: begin
      end
    endcase
  end

  // Message schedule and next-round precomputation.
  // The schedule moves on in the first cycle of a round, so schedule[0] holds
  // W of the next round in the second cycle, where key_word = K + W is formed.
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        if (load) begin
          for (int i = 0; i < 12; i++) begin
            schedule[i] <= schedule[i+4];
          end
          for (int i = 0; i < 4; i++) begin
            schedule[12+i] <= load_words[64*i +: 64];
          end
        end
        if (start) begin
          round_key <= round_constant(7'd0);
        end
      end
      ROUND_FIRST: begin
        for (int i = 0; i < 15; i++) begin
          schedule[i] <= schedule[i+1];
        end
        schedule[15] <= next_schedule;
        round_key    <= round_constant(round + 7'd1);
      end
      PREPARE, ROUND_SECOND: begin
        key_word         <= round_key + schedule[0];
        schedule_partial <= schedule[0] + small_sigma0(schedule[1]);
        schedule_sigma1  <= small_sigma1(schedule[14]);
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      digest[64*i +: 64] = hash_value[i];
    end
  end

endmodule
