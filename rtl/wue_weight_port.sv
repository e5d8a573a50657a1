module wue_weight_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        weight_req_valid,
  output logic        weight_req_ready,
  input  logic [8:0]  weight_req_row,
  output logic        weight_rsp_valid,
  output logic [63:0] weight_rsp_data,
  output logic        busy,
  output logic [1:0]  bank_ce,
  output logic [7:0]  bank_addr,
  input  logic [63:0] bank_rdata_q_even,
  input  logic [63:0] bank_rdata_q_odd
);

  logic       ready;
  logic       response_valid;
  logic       request_valid;
  logic [8:0] request_row;
  logic       read_valid;
  logic       read_odd;
  logic       capture_valid;
  logic       capture_odd;
  logic [3:0] ready_history;

  // ready and request register
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      ready <= enable;
      request_valid <= weight_req_valid & weight_req_ready;
    end
  end

  // both registers clear only at the edge at which the reset takes effect,
  // so they are gated with rst to keep that edge free of transfers
  assign weight_req_ready = ready & ~rst;
  assign weight_rsp_valid = response_valid & ~rst;

  always_ff @(posedge clk) begin
    request_row <= weight_req_row;
  end

  // read at the edge after acceptance, on either bank
  assign bank_ce[0] = request_valid & ~request_row[0];
  assign bank_ce[1] = request_valid & request_row[0];
  assign bank_addr = request_row[8:1];

  // read, capture and response stages
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
      capture_valid <= read_valid;
      response_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= request_row[0];
    capture_odd <= read_odd;
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      weight_rsp_data <= capture_odd ? bank_rdata_q_odd : bank_rdata_q_even;
    end
  end

  // a request accepted at the last edge with ready high is answered four
  // edges later. busy covers that window whether or not a request came, so a
  // mode change takes the same number of cycles under any weight traffic
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_history <= 4'b0;
    end else begin
      ready_history <= {ready_history[2:0], weight_req_ready};
    end
  end

  assign busy = weight_req_ready | (|ready_history);

endmodule
