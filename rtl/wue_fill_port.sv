module wue_fill_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [8:0]   fill_row,
  input  logic [127:0] fill_data,
  output logic         busy,
  output logic [1:0]   bank_ce,
  output logic [7:0]   bank_addr,
  output logic [63:0]  weight_wdata,
  output logic [63:0]  moment_wdata
);

  logic         ready;
  logic         beat_valid;
  logic [8:0]   beat_row;
  logic [127:0] beat_data;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready <= enable;
      beat_valid <= fill_valid & fill_ready;
    end
  end

  // the register clears only at the edge at which the reset takes effect,
  // so ready is gated with rst to refuse a beat at that edge
  assign fill_ready = ready & ~rst;

  always_ff @(posedge clk) begin
    beat_row <= fill_row;
    beat_data <= fill_data;
  end

  // write at the next edge, on either bank
  assign bank_ce[0] = beat_valid & ~beat_row[0];
  assign bank_ce[1] = beat_valid & beat_row[0];
  assign bank_addr = beat_row[8:1];
  assign weight_wdata = beat_data[63:0];
  assign moment_wdata = beat_data[127:64];

  // a beat can still arrive at the edge where ready falls
  assign busy = fill_ready | beat_valid;

endmodule
