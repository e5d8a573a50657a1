module wue_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= !reset_n;
    second <= first;
  end

  // scan needs direct control of every reset, so test_mode takes the pin around both flops
  assign reset = test_mode ? !reset_n : second;

endmodule
