module wue_random (
  input  logic        clk,
  input  logic [10:0] count,
  input  logic [31:0] seed,
  input  logic [31:0] step,
  input  logic [31:0] seed_step,
  input  logic [31:0] key2_inc,
  input  logic [31:0] seed_inc,
  output logic [15:0] moment_random,
  output logic [15:0] weight_random
);

  // seed + step, key2 + 1 and seed + 2 come in precomputed, and round 4 adds
  // its four terms in one carry-save sum, so no stage holds more than two
  // serial 32-bit adds.
  logic [31:0] key2;

  assign key2 = seed ^ step ^ 32'h1bd11bda;

  // rounds 0 and 1
  logic [31:0] x0_r0;
  logic [31:0] x1_r0;
  logic [31:0] x0_r1;
  logic [31:0] x1_r1;
  logic [31:0] x0_a;
  logic [31:0] x1_a;

  assign x0_r0 = {21'd0, count} + seed_step;
  assign x1_r0 = {step[18:0], step[31:19]} ^ x0_r0;
  assign x0_r1 = x0_r0 + x1_r0;
  assign x1_r1 = {x1_r0[16:0], x1_r0[31:17]} ^ x0_r1;

  always_ff @(posedge clk) begin
    x0_a <= x0_r1;
    x1_a <= x1_r1;
  end

  // rounds 2 and 3
  logic [31:0] x0_r2;
  logic [31:0] x1_r2;
  logic [31:0] x0_r3;
  logic [31:0] x1_r3;
  logic [31:0] x0_b;
  logic [31:0] x1_b;

  assign x0_r2 = x0_a + x1_a;
  assign x1_r2 = {x1_a[5:0], x1_a[31:6]} ^ x0_r2;
  assign x0_r3 = x0_r2 + x1_r2;
  assign x1_r3 = {x1_r2[25:0], x1_r2[31:26]} ^ x0_r3;

  always_ff @(posedge clk) begin
    x0_b <= x0_r3;
    x1_b <= x1_r3;
  end

  // key injection and round 4
  logic [31:0] x1_k1;
  logic [31:0] x0_r4;
  logic [31:0] x1_r4;
  logic [31:0] x0_c;
  logic [31:0] x1_c;

  assign x1_k1 = x1_b + key2_inc;
  assign x0_r4 = x0_b + step + x1_b + key2_inc;
  assign x1_r4 = {x1_k1[14:0], x1_k1[31:15]} ^ x0_r4;

  always_ff @(posedge clk) begin
    x0_c <= x0_r4;
    x1_c <= x1_r4;
  end

  // rounds 5 and 6
  logic [31:0] x0_r5;
  logic [31:0] x1_r5;
  logic [31:0] x0_r6;
  logic [31:0] x1_r6;
  logic [31:0] x0_d;
  logic [31:0] x1_d;

  assign x0_r5 = x0_c + x1_c;
  assign x1_r5 = {x1_c[2:0], x1_c[31:3]} ^ x0_r5;
  assign x0_r6 = x0_r5 + x1_r5;
  assign x1_r6 = {x1_r5[15:0], x1_r5[31:16]} ^ x0_r6;

  always_ff @(posedge clk) begin
    x0_d <= x0_r6;
    x1_d <= x1_r6;
  end

  // round 7 and final key injection
  logic [31:0] x0_r7;
  logic [31:0] x1_r7;
  logic [31:0] x0_k2;
  logic [31:0] x1_k2;

  assign x0_r7 = x0_d + x1_d;
  assign x1_r7 = {x1_d[7:0], x1_d[31:8]} ^ x0_r7;
  assign x0_k2 = x0_r7 + key2;
  assign x1_k2 = x1_r7 + seed_inc;

  always_ff @(posedge clk) begin
    moment_random <= x0_k2[31:16];
    weight_random <= x1_k2[31:16];
  end

endmodule
