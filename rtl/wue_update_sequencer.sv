module wue_update_sequencer #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         even_slot,
  input  logic         test_enable,
  input  logic         start,
  input  logic [15:0]  beta,
  input  logic [15:0]  lr,
  input  logic [31:0]  seed,
  input  logic [31:0]  step,
  output logic         busy,
  output logic         row_done,

  output logic [1:0]   grad_ce,
  output logic [1:0]   grad_we,
  output logic [7:0]   grad_addr_even,
  output logic [7:0]   grad_addr_odd,
  output logic [127:0] grad_wdata_even,
  output logic [127:0] grad_wdata_odd,
  input  logic [127:0] grad_rdata_q_even,
  input  logic [127:0] grad_rdata_q_odd,

  output logic [1:0]   weight_ce,
  output logic [1:0]   weight_we,
  output logic [7:0]   weight_addr_even,
  output logic [7:0]   weight_addr_odd,
  output logic [63:0]  weight_wdata_even,
  output logic [63:0]  weight_wdata_odd,
  input  logic [63:0]  weight_rdata_q_even,
  input  logic [63:0]  weight_rdata_q_odd,

  output logic [1:0]   moment_ce,
  output logic [1:0]   moment_we,
  output logic [7:0]   moment_addr_even,
  output logic [7:0]   moment_addr_odd,
  output logic [63:0]  moment_wdata_even,
  output logic [63:0]  moment_wdata_odd,
  input  logic [63:0]  moment_rdata_q_even,
  input  logic [63:0]  moment_rdata_q_odd
);

  // pass state
  // With E the edge that ends the start cycle, row r is issued at E+r, read
  // at E+r+2 and written at E+r+13. busy falls at E+524. The row counters
  // wrap to 0 at the end of a pass and are reset by rst, so start need not
  // clear them.
  logic       active;
  logic       issue_valid;
  logic [8:0] issue_row;
  logic       read_valid;
  logic [8:0] read_row;
  logic [9:0] in_flight;
  logic       write_valid;
  logic [8:0] write_row;
  logic       last_write;

  assign last_write = write_valid & (&write_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (last_write) begin
      active <= 1'b0;
    end
  end

  // row issue
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_row <= '0;
    end else if (start) begin
      issue_valid <= 1'b1;
    end else if (issue_valid) begin
      issue_valid <= ~&issue_row;
      issue_row <= issue_row + 9'd1;
    end
  end

  // read request at E+r+1, row to the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_row <= '0;
    end else begin
      read_valid <= issue_valid;
      read_row <= issue_row;
    end
  end

  // write request at E+r+12
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      write_valid <= 1'b0;
    end else begin
      in_flight <= {in_flight[8:0], read_valid};
      write_valid <= in_flight[9];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row <= '0;
    end else if (write_valid) begin
      write_row <= write_row + 9'd1;
    end
  end

  assign busy = start | active;
  assign row_done = write_valid;

  // bank requests
  // A read and a write always fall on banks of opposite parity, because the
  // write trails its read by an odd number of edges.
  logic       read_even;
  logic       read_odd;
  logic       write_even;
  logic       write_odd;
  logic [1:0] request_ce;
  logic [1:0] request_we;
  logic [7:0] address_even;
  logic [7:0] address_odd;

  assign read_even = read_valid & ~read_row[0];
  assign read_odd = read_valid & read_row[0];
  assign write_even = write_valid & ~write_row[0];
  assign write_odd = write_valid & write_row[0];
  assign request_ce = {read_odd | write_odd, read_even | write_even};
  assign request_we = {write_odd, write_even};
  assign address_even = write_even ? write_row[8:1] : read_row[8:1];
  assign address_odd = write_odd ? write_row[8:1] : read_row[8:1];

  assign grad_ce = request_ce;
  assign grad_we = request_we;
  assign grad_addr_even = address_even;
  assign grad_addr_odd = address_odd;
  assign weight_ce = request_ce;
  assign weight_we = request_we;
  assign weight_addr_even = address_even;
  assign weight_addr_odd = address_odd;
  assign moment_ce = request_ce;
  assign moment_we = request_we;
  assign moment_addr_even = address_even;
  assign moment_addr_odd = address_odd;

  // key words that the generator would otherwise add in its stages
  logic [31:0] seed_step;
  logic [31:0] key2_inc;
  logic [31:0] seed_inc;

  assign seed_step = seed + step;
  assign key2_inc = (seed ^ step ^ 32'h1bd11bda) + 32'd1;
  assign seed_inc = seed + 32'd2;

  // lanes
  logic [16*LANES-1:0] moment_new;
  logic [16*LANES-1:0] weight_new;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wue_update_lane #(
      .LANE (2'(lane))
    ) u_lane (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .start       (start),
      .beta        (beta),
      .lr          (lr),
      .seed        (seed),
      .step        (step),
      .seed_step   (seed_step),
      .key2_inc    (key2_inc),
      .seed_inc    (seed_inc),
      .row_valid   (read_valid),
      .row         (read_row),
      .grad_even   (grad_rdata_q_even[32*lane +: 32]),
      .grad_odd    (grad_rdata_q_odd[32*lane +: 32]),
      .moment_even (moment_rdata_q_even[16*lane +: 16]),
      .moment_odd  (moment_rdata_q_odd[16*lane +: 16]),
      .weight_even (weight_rdata_q_even[16*lane +: 16]),
      .weight_odd  (weight_rdata_q_odd[16*lane +: 16]),
      .moment_new  (moment_new[16*lane +: 16]),
      .weight_new  (weight_new[16*lane +: 16])
    );
  end

  // written words, cleared gradients
  assign grad_wdata_even = '0;
  assign grad_wdata_odd = '0;
  assign weight_wdata_even = weight_new;
  assign weight_wdata_odd = weight_new;
  assign moment_wdata_even = moment_new;
  assign moment_wdata_odd = moment_new;

  // checks
  // The schedule is fixed for four lanes and a start in an even slot.
`ifndef SYNTHESIS
  initial assert (LANES == 4);

  // judged only once a reset has been applied, because flops start random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) !reset_seen || rst || !start || (even_slot && !active));
`endif

endmodule
