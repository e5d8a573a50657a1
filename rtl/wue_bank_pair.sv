module wue_bank_pair #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic [1:0]       ce,
  input  logic [1:0]       we,
  input  logic [7:0]       addr_even,
  input  logic [7:0]       addr_odd,
  input  logic [WIDTH-1:0] wdata_even,
  input  logic [WIDTH-1:0] wdata_odd,
  output logic [WIDTH-1:0] rdata_even,
  output logic [WIDTH-1:0] rdata_odd,
  output logic [WIDTH-1:0] rdata_q_even,
  output logic [WIDTH-1:0] rdata_q_odd
);

  logic [1:0] read_pending;
  logic       gated_clk;

  // the capture flags run on the free-running clock, so they settle one edge
  // after the requests do even from an unknown start, and the gate follows
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  // open for any access and for the capture that follows a read
  wue_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((|ce) | (|read_pending)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // macros
  if (WIDTH == 128) begin : g_wide
    wue_sram_256x128 u_even (
      .clk   (gated_clk),
      .ce    (ce[0]),
      .we    (we[0]),
      .addr  (addr_even),
      .wdata (wdata_even),
      .rdata (rdata_even)
    );

    wue_sram_256x128 u_odd (
      .clk   (gated_clk),
      .ce    (ce[1]),
      .we    (we[1]),
      .addr  (addr_odd),
      .wdata (wdata_odd),
      .rdata (rdata_odd)
    );
  end else begin : g_narrow
    wue_sram_256x64 u_even (
      .clk   (gated_clk),
      .ce    (ce[0]),
      .we    (we[0]),
      .addr  (addr_even),
      .wdata (wdata_even),
      .rdata (rdata_even)
    );

    wue_sram_256x64 u_odd (
      .clk   (gated_clk),
      .ce    (ce[1]),
      .we    (we[1]),
      .addr  (addr_odd),
      .wdata (wdata_odd),
      .rdata (rdata_odd)
    );
  end

  // read capture
  always_ff @(posedge gated_clk) begin
    if (read_pending[0]) begin
      rdata_q_even <= rdata_even;
    end
    if (read_pending[1]) begin
      rdata_q_odd <= rdata_odd;
    end
  end

endmodule
