package fakeram_clock;

  // per bank pair, the last clock edge and the one before it
  realtime edge_at [string];
  realtime before_at [string];
  bit accessed [string];
  bit read_now [string];
  bit read_before [string];
  realtime judged_at [string];

  // both macros of a pair share one clock gate, so they share one record
  function automatic string pair_of(input string path);
    for (int i = path.len() - 5; i > 0; i--) begin
      if (path.substr(i, i + 5) == "u_even")
        return {path.substr(0, i - 1), "u_pair", path.substr(i + 6, path.len() - 1)};
      if (path.substr(i, i + 4) == "u_odd")
        return {path.substr(0, i - 1), "u_pair", path.substr(i + 5, path.len() - 1)};
    end
    return "";
  endfunction

endpackage

module fakeram_clock_check (
  input clk,
  input ce_in,
  input we_in
);

  string pair;
  realtime rise = 0.0;
  realtime access_due = -1.0;
  realtime period;

  initial begin
    pair = fakeram_clock::pair_of($sformatf("%m"));
    if (pair == "")
      $error("macro %m is not one of an even and odd pair");
  end

  // record the edge for the pair
  always @(posedge clk) begin
    if (access_due >= 0.0 && $realtime > access_due + 0.001)
      $error("clock gate closed for the access at %0.3f ns", access_due);
    access_due = -1.0;
    rise = $realtime;
    if (!fakeram_clock::edge_at.exists(pair) || fakeram_clock::edge_at[pair] != rise) begin
      fakeram_clock::before_at[pair] = fakeram_clock::edge_at.exists(pair) ? fakeram_clock::edge_at[pair] : -1.0;
      fakeram_clock::read_before[pair] = fakeram_clock::read_now.exists(pair) && fakeram_clock::read_now[pair];
      fakeram_clock::edge_at[pair] = rise;
      fakeram_clock::accessed[pair] = 1'b0;
      fakeram_clock::read_now[pair] = 1'b0;
    end
    if (ce_in)
      fakeram_clock::accessed[pair] = 1'b1;
    if (ce_in && !we_in)
      fakeram_clock::read_now[pair] = 1'b1;
  end

  // judge once both macros have recorded the edge
  // The high phase is half the core clock period. The first core edge comes
  // from an unknown start and is not judged.
  always @(negedge clk) begin
    period = 2.0 * ($realtime - rise);
    if (rise > period) begin
      if (ce_in)
        access_due = rise + period;
      if (!fakeram_clock::judged_at.exists(pair) || fakeram_clock::judged_at[pair] != rise) begin
        fakeram_clock::judged_at[pair] = rise;
        if (fakeram_clock::read_before[pair] && fakeram_clock::before_at[pair] < rise - period - 0.001)
          $error("no clock edge one cycle after the read at %0.3f ns", fakeram_clock::before_at[pair]);
        else if (!fakeram_clock::accessed[pair] && !fakeram_clock::read_before[pair])
          $error("clock edge at %0.3f ns with no access and no read one cycle before", rise);
      end
    end
  end

endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // a write replaces the word, and an edge without ce_in leaves rd_out unknown
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  fakeram_clock_check u_check (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
  );

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // a write replaces the word, and an edge without ce_in leaves rd_out unknown
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  fakeram_clock_check u_check (
    .clk   (clk),
    .ce_in (ce_in),
    .we_in (we_in)
  );

endmodule
