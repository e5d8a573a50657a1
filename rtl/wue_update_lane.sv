module wue_update_lane #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        start,
  input  logic [15:0] beta,
  input  logic [15:0] lr,
  input  logic [31:0] seed,
  input  logic [31:0] step,
  input  logic [31:0] seed_step,
  input  logic [31:0] key2_inc,
  input  logic [31:0] seed_inc,
  input  logic        row_valid,
  input  logic [8:0]  row,
  input  logic [31:0] grad_even,
  input  logic [31:0] grad_odd,
  input  logic [15:0] moment_even,
  input  logic [15:0] moment_odd,
  input  logic [15:0] weight_even,
  input  logic [15:0] weight_odd,
  output logic [15:0] moment_new,
  output logic [15:0] weight_new
);

  // clock gate
  logic [9:0] in_flight;
  logic       gate_enable;
  logic       gated_clk;

  assign gate_enable = rst | start | row_valid | (|in_flight);

  wue_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[8:0], row_valid};
    end
  end

  // pass operands
  // Each lane keeps its own copy, so no flop drives the products and rounders
  // of every lane. The lane stays a separate hierarchy in synthesis so that
  // the copies are not merged.
  logic [15:0] lane_beta;
  logic [15:0] lane_lr;
  logic [31:0] lane_seed;
  logic [31:0] lane_step;
  logic [31:0] lane_seed_step;
  logic [31:0] lane_key2_inc;
  logic [31:0] lane_seed_inc;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      lane_beta <= beta;
      lane_lr <= lr;
      lane_seed <= seed;
      lane_step <= step;
      lane_seed_step <= seed_step;
      lane_key2_inc <= key2_inc;
      lane_seed_inc <= seed_inc;
    end
  end

  // row at R, bank parity at R+1
  // Edges in this file count from the read edge R of the row, which the
  // sequencer hands over one cycle ahead. The words are in the capture
  // registers from R+1 to R+2.
  logic [8:0] lane_row;
  logic       row_odd;

  always_ff @(posedge gated_clk) begin
    lane_row <= row;
    row_odd <= lane_row[0];
  end

  // random words at R+5
  logic [15:0] moment_random;
  logic [15:0] weight_random;

  wue_random u_random (
    .clk           (gated_clk),
    .count         ({lane_row, LANE}),
    .seed          (lane_seed),
    .step          (lane_step),
    .seed_step     (lane_seed_step),
    .key2_inc      (lane_key2_inc),
    .seed_inc      (lane_seed_inc),
    .moment_random (moment_random),
    .weight_random (weight_random)
  );

  // operands at R+2
  // They are registered before the product because the capture registers sit
  // by the macros, far from the lanes.
  logic [31:0] grad;
  logic [15:0] moment;
  logic [15:0] weight_delay [6];

  always_ff @(posedge gated_clk) begin
    grad <= row_odd ? grad_odd : grad_even;
    moment <= row_odd ? moment_odd : moment_even;
    weight_delay[0] <= row_odd ? weight_odd : weight_even;
    for (int i = 1; i < 6; i++) begin
      weight_delay[i] <= weight_delay[i-1];
    end
  end

  // beta * m at R+3
  logic [31:0] moment_product;
  logic [31:0] moment_term;
  logic [31:0] grad_term;

  wue_bf16_mul u_moment_mul (
    .a       (lane_beta),
    .b       (moment),
    .product (moment_product)
  );

  always_ff @(posedge gated_clk) begin
    moment_term <= moment_product;
    grad_term <= grad;
  end

  // beta * m + g at R+5
  logic [31:0] moment_sum;

  wue_fp32_add u_moment_add (
    .clk (gated_clk),
    .a   (moment_term),
    .b   (grad_term),
    .sum (moment_sum)
  );

  // m' at R+6, held to R+10
  logic [15:0] moment_rounded;
  logic [15:0] moment_delay [5];

  wue_stochastic_round u_moment_round (
    .value   (moment_sum),
    .random  (moment_random),
    .rounded (moment_rounded)
  );

  always_ff @(posedge gated_clk) begin
    moment_delay[0] <= moment_rounded;
    for (int i = 1; i < 5; i++) begin
      moment_delay[i] <= moment_delay[i-1];
    end
  end

  // rw held from R+5 to R+9
  logic [15:0] weight_random_delay [4];

  always_ff @(posedge gated_clk) begin
    weight_random_delay[0] <= weight_random;
    for (int i = 1; i < 4; i++) begin
      weight_random_delay[i] <= weight_random_delay[i-1];
    end
  end

  // -(lr * m') at R+7
  logic [31:0] step_product;
  logic [31:0] step_term;

  wue_bf16_mul u_step_mul (
    .a       (lane_lr),
    .b       (moment_delay[0]),
    .product (step_product)
  );

  always_ff @(posedge gated_clk) begin
    step_term <= {~step_product[31], step_product[30:0]};
  end

  // w - lr * m' at R+9
  logic [31:0] weight_sum;

  wue_fp32_add u_weight_add (
    .clk (gated_clk),
    .a   ({weight_delay[5], 16'd0}),
    .b   (step_term),
    .sum (weight_sum)
  );

  // w' at R+10
  logic [15:0] weight_rounded;

  wue_stochastic_round u_weight_round (
    .value   (weight_sum),
    .random  (weight_random_delay[3]),
    .rounded (weight_rounded)
  );

  always_ff @(posedge gated_clk) begin
    weight_new <= weight_rounded;
  end

  assign moment_new = moment_delay[4];

endmodule
