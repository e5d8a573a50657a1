module wue_accumulate (
  input  logic         clk,
  input  logic         rst,
  input  logic         even_slot,
  input  logic [1:0]   buffered,
  input  logic [8:0]   head_row,
  input  logic [127:0] head_data,
  output logic         take,
  output logic         issue_valid,
  output logic [8:0]   issue_row,
  output logic         busy,
  output logic [1:0]   bank_ce,
  output logic [1:0]   bank_we,
  output logic [7:0]   bank_addr_even,
  output logic [7:0]   bank_addr_odd,
  output logic [127:0] bank_wdata_even,
  output logic [127:0] bank_wdata_odd,
  input  logic [127:0] bank_rdata_even,
  input  logic [127:0] bank_rdata_odd
);

  localparam logic [1:0] FROM_BANK = 2'd0;
  localparam logic [1:0] FROM_S = 2'd1;
  localparam logic [1:0] FROM_W1 = 2'd2;
  localparam logic [1:0] FROM_W2 = 2'd3;

  // stage registers
  logic         issue_late;
  logic [1:0]   issue_source;
  logic [127:0] issue_data;
  logic         p1_valid;
  logic [8:0]   p1_row;
  logic         p1_late;
  logic [127:0] p1_operand;
  logic [127:0] p1_partial;
  logic         add_valid;
  logic [8:0]   add_row;
  logic         add_late;
  logic         s_valid;
  logic [8:0]   s_row;
  logic         s_late;
  logic [127:0] s_sum;
  logic         w1_valid;
  logic [8:0]   w1_row;
  logic         w1_late;
  logic [127:0] w1_sum;
  logic [127:0] w2_sum;

  // issue decision
  // A row with a sum of its own in the issue or P1 stage is held, because
  // that sum reaches S only after this row would need it. The youngest
  // matching sum further on is the operand, taken from S, W1 or W2.
  logic       head_valid;
  logic [4:0] match;
  logic       hold;
  logic       forward;
  logic       read_edge;
  logic       conflict;
  logic [1:0] source;

  assign head_valid = buffered != 2'd0;
  assign match[0] = issue_valid & (issue_row == head_row);
  assign match[1] = p1_valid & (p1_row == head_row);
  assign match[2] = add_valid & (add_row == head_row);
  assign match[3] = s_valid & (s_row == head_row);
  assign match[4] = w1_valid & (w1_row == head_row);
  assign hold = match[0] | match[1];
  assign forward = match[2] | match[3] | match[4];
  assign read_edge = head_row[0] ^ even_slot;

  // A row issued on a write edge would be written four edges later, at the
  // same edge as a row of its bank issued one edge earlier, so it waits.
  assign conflict = issue_valid & (issue_row[0] == head_row[0]);

  assign take = head_valid & ~hold & (read_edge | (forward & ~conflict));

  always_comb begin
    if (match[2]) begin
      source = FROM_S;
    end else if (match[3]) begin
      source = FROM_W1;
    end else if (match[4]) begin
      source = FROM_W2;
    end else begin
      source = FROM_BANK;
    end
  end

  // issue stage
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    issue_row <= head_row;
    issue_data <= head_data;
    issue_source <= source;
    issue_late <= read_edge;
  end

  // operand select into P1
  logic [127:0] bank_rdata;
  logic [127:0] operand;

  assign bank_rdata = issue_row[0] ? bank_rdata_odd : bank_rdata_even;

  always_comb begin
    case (issue_source)
      FROM_S: operand = s_sum;
      FROM_W1: operand = w1_sum;
      FROM_W2: operand = w2_sum;
      default: operand = bank_rdata;
    endcase
  end

  always_ff @(posedge clk) begin
    p1_operand <= operand;
    p1_partial <= issue_data;
    p1_row <= issue_row;
    p1_late <= issue_late;
  end

  // adder slices
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    wue_fp32_add adder (
      .clk(clk),
      .a(p1_operand[32*lane+:32]),
      .b(p1_partial[32*lane+:32]),
      .sum(s_sum[32*lane+:32])
    );
  end

  // control alongside the adder, then W1 and W2
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      add_valid <= 1'b0;
      s_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      p1_valid <= issue_valid;
      add_valid <= p1_valid;
      s_valid <= add_valid;
      w1_valid <= s_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_row <= p1_row;
    add_late <= p1_late;
    s_row <= add_row;
    s_late <= add_late;
    w1_row <= s_row;
    w1_late <= s_late;
    w1_sum <= s_sum;
    w2_sum <= w1_sum;
  end

  // bank requests
  // A row issued on a read edge writes from W1 five edges later, one issued
  // on a write edge writes from S four edges later. The issue rule keeps the
  // two from meeting, so at most one write is due in any cycle.
  logic         read;
  logic         write_from_s;
  logic         write;
  logic [8:0]   write_row;
  logic [127:0] write_data;

  assign read = take & ~forward;
  assign write_from_s = s_valid & ~s_late;
  assign write = write_from_s | (w1_valid & w1_late);
  assign write_row = write_from_s ? s_row : w1_row;
  assign write_data = write_from_s ? s_sum : w1_sum;

  assign bank_ce[0] = (read & ~head_row[0]) | (write & ~write_row[0]);
  assign bank_ce[1] = (read & head_row[0]) | (write & write_row[0]);
  assign bank_we[0] = write & ~write_row[0];
  assign bank_we[1] = write & write_row[0];
  assign bank_addr_even = bank_we[0] ? write_row[8:1] : head_row[8:1];
  assign bank_addr_odd = bank_we[1] ? write_row[8:1] : head_row[8:1];
  assign bank_wdata_even = write_data;
  assign bank_wdata_odd = write_data;

  assign busy = head_valid | issue_valid | p1_valid | add_valid | s_valid | (w1_valid & w1_late);

`ifndef SYNTHESIS
  // acceptance edge of each partial, oldest first in the buffer
  int unsigned edge_count;
  int unsigned buffer_accepted [2];
  int unsigned issue_accepted;
  int unsigned p1_accepted;
  int unsigned add_accepted;
  int unsigned s_accepted;
  int unsigned w1_accepted;
  logic [1:0]  last_buffered;
  logic        last_take;
  logic        arrived;
  int unsigned queue [2];
  int unsigned write_accepted;

  assign arrived = {1'b0, buffered} + {2'b00, last_take} != {1'b0, last_buffered};

  always_comb begin
    queue = buffer_accepted;
    if (arrived) begin
      queue[buffered[1]] = edge_count;
    end
  end

  assign write_accepted = write_from_s ? s_accepted : w1_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_count <= 0;
      last_buffered <= 2'd0;
      last_take <= 1'b0;
    end else begin
      edge_count <= edge_count + 1;
      last_buffered <= buffered;
      last_take <= take;
      buffer_accepted[0] <= take ? queue[1] : queue[0];
      buffer_accepted[1] <= queue[1];
      issue_accepted <= queue[0];
      p1_accepted <= issue_accepted;
      add_accepted <= p1_accepted;
      s_accepted <= add_accepted;
      w1_accepted <= s_accepted;
    end
  end

  // judged only once a reset has been applied, because flops start random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // accept to bank write within 8 cycles
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      if (write) begin
        assert (edge_count + 1 - write_accepted <= 8) else $error("partial written %0d cycles after acceptance", edge_count + 1 - write_accepted);
      end
      if (head_valid) begin
        assert (edge_count + 1 - queue[0] <= 4) else $error("partial not issued within 4 cycles of acceptance");
      end
    end
  end
`endif

endmodule
