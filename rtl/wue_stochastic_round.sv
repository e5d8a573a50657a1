module wue_stochastic_round (
  input  logic [31:0] value,
  input  logic [15:0] random,
  output logic [15:0] rounded
);

  // The adder gives infinity and its one NaN (0x7fc00000) with a zero lower
  // half, so the random word cannot carry into them and they pass unchanged
  // without a special case. Other NaN encodings never reach this module.
  logic [16:0] lower_sum;

  assign lower_sum = {1'b0, value[15:0]} + {1'b0, random};
  assign rounded = value[31:16] + {15'd0, lower_sum[16]};

endmodule
