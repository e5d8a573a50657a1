module wue_gradient_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         even_slot,
  input  logic         grad_valid,
  output logic         grad_ready,
  input  logic [8:0]   grad_row,
  input  logic [127:0] grad_data,
  output logic [1:0]   buffered,
  output logic [8:0]   head_row,
  output logic [127:0] head_data,
  input  logic         take,
  input  logic         issue_valid,
  input  logic [8:0]   issue_row
);

  logic [127:0] entry_data [2];
  logic         read_pointer;
  logic         write_pointer;
  logic         ready;
  logic         accept;

  // ready clears only at the edge at which the reset takes effect, so it is
  // gated with rst to refuse a partial at that edge
  assign grad_ready = ready & ~rst;
  assign accept = grad_valid & grad_ready;
  assign head_data = entry_data[read_pointer];

  // skid buffer
  // Data stays in its entry and is selected by pointer. Rows move toward the
  // head instead, so that head_row comes straight from a flop into the issue
  // compare and the bank address.
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_data[write_pointer] <= grad_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      buffered <= 2'd0;
    end else begin
      read_pointer <= read_pointer ^ take;
      write_pointer <= write_pointer ^ accept;
      buffered <= buffered + {1'b0, accept} - {1'b0, take};
    end
  end

  // beats left after this edge, oldest first
  logic       keep_head;
  logic       second_valid;
  logic [8:0] second_row;
  logic       first_valid;
  logic [8:0] first_row;
  logic       next_valid;
  logic [8:0] next_row;

  assign keep_head = (buffered != 2'd0) & ~take;
  assign second_valid = buffered[1];

  assign first_valid = keep_head | second_valid | accept;
  assign first_row = keep_head ? head_row : (second_valid ? second_row : grad_row);
  assign next_valid = keep_head ? (second_valid | accept) : (second_valid & accept);
  assign next_row = (keep_head & second_valid) ? second_row : grad_row;

  always_ff @(posedge clk) begin
    head_row <= first_row;
    second_row <= next_row;
  end

  // ready rule
  // grad_ready is 1 for the next edge only if the first beat left issues there
  // on its read edge, or the only beat left issues on its read edge one edge
  // later, each clear of the two rows issued before it. A beat accepted behind
  // any other can miss the 8-cycle write bound.
  logic first_next_edge;
  logic first_later_edge;
  logic next_later_edge;
  logic ready_next;

  assign first_next_edge = (first_row[0] == even_slot) & ~(take & (first_row == head_row)) & ~(issue_valid & (first_row == issue_row));
  assign first_later_edge = (first_row[0] != even_slot) & ~(take & (first_row == head_row));
  assign next_later_edge = (next_row[0] != even_slot) & ~(take & (next_row == head_row));

  assign ready_next = enable & (~first_valid | (~next_valid & (first_next_edge | first_later_edge)) | (next_valid & first_next_edge & next_later_edge));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

`ifndef SYNTHESIS
  // judged only once a reset has been applied, because flops start random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(keep_head & second_valid & accept)) else $error("gradient skid buffer overflow");
    end
  end
`endif

endmodule
