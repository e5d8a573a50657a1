module wue_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // operand fields
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic        a_exp_zero;
  logic        b_exp_zero;
  logic        a_exp_max;
  logic        b_exp_max;
  logic        a_frac_zero;
  logic        b_frac_zero;
  logic [23:0] a_sig;
  logic [23:0] b_sig;

  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign a_exp_zero = ~|a_exp;
  assign b_exp_zero = ~|b_exp;
  assign a_exp_max = &a_exp;
  assign b_exp_max = &b_exp;
  assign a_frac_zero = ~|a[22:0];
  assign b_frac_zero = ~|b[22:0];
  assign a_sig = a_exp_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_sig = b_exp_zero ? 24'd0 : {1'b1, b[22:0]};

  // special operands
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic special_nan;
  logic special_inf;
  logic inf_sign;

  assign a_nan = a_exp_max & ~a_frac_zero;
  assign b_nan = b_exp_max & ~b_frac_zero;
  assign a_inf = a_exp_max & a_frac_zero;
  assign b_inf = b_exp_max & b_frac_zero;
  assign special_nan = a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
  assign special_inf = a_inf | b_inf;
  assign inf_sign = a_inf ? a[31] : b[31];

  // order by magnitude
  // The exponent compare alone picks the operand to shift. With equal
  // exponents nothing is shifted and the full compare picks the smaller
  // operand after the shifter, so the 31-bit compare stays off the align path.
  logic        a_larger;
  logic        a_exp_larger;
  logic        exp_equal;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  shift;
  logic [7:0]  big_exp;
  logic        big_sign;
  logic [23:0] big_sig;
  logic [23:0] shift_sig;
  logic [23:0] small_sig;
  logic        subtract;

  assign a_larger = a[30:0] >= b[30:0];
  assign a_exp_larger = a_exp > b_exp;
  assign exp_equal = a_exp == b_exp;
  assign a_minus_b = a_exp - b_exp;
  assign b_minus_a = b_exp - a_exp;
  assign shift = a_exp_larger ? a_minus_b : b_minus_a;
  assign big_exp = a_exp_larger ? a_exp : b_exp;
  assign big_sign = a_larger ? a[31] : b[31];
  assign big_sig = a_larger ? a_sig : b_sig;
  assign shift_sig = a_exp_larger ? b_sig : a_sig;
  assign small_sig = a_larger ? b_sig : a_sig;
  assign subtract = a[31] ^ b[31];

  // align with guard, round and sticky
  logic [25:0] shift_wide;
  logic [25:0] shifted;
  logic [25:0] aligned;
  logic [25:0] lost_mask;
  logic        sticky;

  assign shift_wide = {shift_sig, 2'b00};
  assign shifted = shift_wide >> shift;
  assign aligned = exp_equal ? {small_sig, 2'b00} : shifted;
  assign lost_mask = ~(26'h3ffffff << shift);
  assign sticky = |(shift_wide & lost_mask);

  // add magnitudes
  // The big operand is never smaller than the aligned one, so a subtraction
  // cannot go negative and bit 27 is set only by an addition carry.
  logic [27:0] big_term;
  logic [27:0] small_term;
  logic [27:0] total;

  assign big_term = {1'b0, big_sig, 3'b000};
  assign small_term = {1'b0, aligned, sticky} ^ {28{subtract}};
  assign total = big_term + small_term + {27'd0, subtract};

  // stage 1 registers
  logic [27:0] s1_total;
  logic [8:0]  s1_exp_inc;
  logic        s1_sign;
  logic        s1_zero_sign;
  logic        s1_nan;
  logic        s1_inf;

  always_ff @(posedge clk) begin
    s1_total <= total;
    s1_exp_inc <= {1'b0, big_exp} + 9'd1;
    s1_sign <= special_inf ? inf_sign : big_sign;
    s1_zero_sign <= a[31] & b[31];
    s1_nan <= special_nan;
    s1_inf <= special_inf;
  end

  // leading zeros
  // Counted by a tree of pairs, so the upper count bits settle first, and the
  // shifter below takes the widest step first to match.
  logic [31:0] lz_in;
  logic [15:0] found_2;
  logic [15:0] count_2;
  logic [7:0]  found_4;
  logic [1:0]  count_4 [8];
  logic [3:0]  found_8;
  logic [2:0]  count_8 [4];
  logic        found_16;
  logic [3:0]  count_16 [2];
  logic [4:0]  lead_zeros;
  logic        total_zero;

  assign lz_in = {s1_total, 4'hf};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      found_2[i] = lz_in[2*i+1] | lz_in[2*i];
      count_2[i] = ~lz_in[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      found_4[i] = found_2[2*i+1] | found_2[2*i];
      count_4[i] = found_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      found_8[i] = found_4[2*i+1] | found_4[2*i];
      count_8[i] = found_4[2*i+1] ? {1'b0, count_4[2*i+1]} : {1'b1, count_4[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      count_16[i] = found_8[2*i+1] ? {1'b0, count_8[2*i+1]} : {1'b1, count_8[2*i]};
    end
  end

  assign found_16 = found_8[3] | found_8[2];
  assign lead_zeros = found_16 ? {1'b0, count_16[1]} : {1'b1, count_16[0]};
  assign total_zero = ~|s1_total;

  // normalize
  logic [27:0] shift_16;
  logic [27:0] shift_8;
  logic [27:0] shift_4;
  logic [27:0] shift_2;
  logic [27:0] normal;
  logic [22:0] fraction;
  logic        guard;
  logic        rest;
  logic [9:0]  normal_exp;
  logic        tiny;

  assign shift_16 = lead_zeros[4] ? {s1_total[11:0], 16'd0} : s1_total;
  assign shift_8 = lead_zeros[3] ? {shift_16[19:0], 8'd0} : shift_16;
  assign shift_4 = lead_zeros[2] ? {shift_8[23:0], 4'd0} : shift_8;
  assign shift_2 = lead_zeros[1] ? {shift_4[25:0], 2'd0} : shift_4;
  assign normal = lead_zeros[0] ? {shift_2[26:0], 1'b0} : shift_2;
  assign fraction = normal[26:4];
  assign guard = normal[3];
  assign rest = |normal[2:0];
  assign normal_exp = {1'b0, s1_exp_inc} - {5'd0, lead_zeros};
  assign tiny = {4'd0, lead_zeros} >= s1_exp_inc;

  // round to nearest even
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  final_exp;
  logic        overflow;

  assign round_up = guard & (rest | fraction[0]);
  assign rounded = {1'b0, fraction} + {23'd0, round_up};
  assign final_exp = normal_exp + {9'd0, rounded[23]};
  assign overflow = ~final_exp[9] & (final_exp[8:0] >= 9'd255);

  // result select
  logic [31:0] result;

  always_comb begin
    if (s1_nan) begin
      result = 32'h7fc00000;
    end else if (s1_inf) begin
      result = {s1_sign, 8'hff, 23'd0};
    end else if (total_zero) begin
      result = {s1_zero_sign, 31'd0};
    end else if (overflow) begin
      result = {s1_sign, 8'hff, 23'd0};
    end else if (tiny) begin
      result = {s1_sign, 31'd0};
    end else begin
      result = {s1_sign, final_exp[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
