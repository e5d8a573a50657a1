module wue_bf16_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // operand classes
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic       a_zero;
  logic       b_zero;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;
  logic       sign;

  assign a_exp = a[14:7];
  assign b_exp = b[14:7];
  assign a_zero = ~|a_exp;
  assign b_zero = ~|b_exp;
  assign a_inf = (&a_exp) & ~|a[6:0];
  assign b_inf = (&b_exp) & ~|b[6:0];
  assign a_nan = (&a_exp) & |a[6:0];
  assign b_nan = (&b_exp) & |b[6:0];
  assign sign = a[15] ^ b[15];

  // significand product
  logic [15:0] sig_product;
  logic [22:0] fraction;

  assign sig_product = {1'b1, a[6:0]} * {1'b1, b[6:0]};
  assign fraction = sig_product[15] ? {sig_product[14:0], 8'd0} : {sig_product[13:0], 9'd0};

  // exponent and range for both normalizations, ahead of the product
  // A product with biased exponent 0 keeps its fraction under a zero
  // exponent field. The adder takes every such input as zero of its sign, so
  // only a negative exponent is forced to zero.
  logic [9:0] exp_low;
  logic [9:0] exp_high;
  logic       over_low;
  logic       over_high;
  logic       under_low;
  logic       under_high;
  logic [7:0] exp_field;
  logic       exp_over;
  logic       exp_under;

  assign exp_low = {2'b00, a_exp} + {2'b00, b_exp} - 10'd127;
  assign exp_high = {2'b00, a_exp} + {2'b00, b_exp} - 10'd126;
  assign over_low = ~exp_low[9] & (exp_low[8:0] >= 9'd255);
  assign over_high = ~exp_high[9] & (exp_high[8:0] >= 9'd255);
  assign under_low = exp_low[9];
  assign under_high = exp_high[9];
  assign exp_field = sig_product[15] ? exp_high[7:0] : exp_low[7:0];
  assign exp_over = sig_product[15] ? over_high : over_low;
  assign exp_under = sig_product[15] ? under_high : under_low;

  // result select
  always_comb begin
    if (a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero)) begin
      product = 32'h7fc00000;
    end else if (a_inf | b_inf | exp_over) begin
      product = {sign, 8'hff, 23'd0};
    end else if (a_zero | b_zero | exp_under) begin
      product = {sign, 31'd0};
    end else begin
      product = {sign, exp_field, fraction};
    end
  end

endmodule
