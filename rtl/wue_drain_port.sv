module wue_drain_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [8:0]   drain_row,
  output logic [127:0] drain_data,
  output logic         busy,
  output logic         row_done,
  output logic [1:0]   bank_ce,
  output logic [7:0]   bank_addr,
  input  logic [63:0]  weight_rdata_even,
  input  logic [63:0]  weight_rdata_odd,
  input  logic [63:0]  moment_rdata_even,
  input  logic [63:0]  moment_rdata_odd
);

  // a row read at edge e is taken at e+2 at the earliest and frees its credit
  // for the read at e+3, so three entries keep one beat per cycle flowing
  // while drain_ready is held at 1
  localparam int DEPTH = 3;

  logic         active;
  logic [9:0]   issue_count;
  logic         issue;
  logic         read_valid;
  logic         read_odd;
  logic [127:0] buffer [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   stored;
  logic [1:0]   stored_next;
  logic         valid;
  logic         take;

  // valid clears only at the edge at which the reset takes effect, so it is
  // gated with rst to keep a beat from being taken at that edge
  assign drain_valid = valid & ~rst;
  assign take = drain_valid & drain_ready;

  // pass state
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (take && drain_row == 9'd511) begin
      active <= 1'b0;
    end
  end

  assign busy = active;

  // row reads, with a credit for every buffer entry
  assign issue = active & ~issue_count[9] & ({1'b0, stored} + {2'b0, read_valid} < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (start) begin
      issue_count <= 10'd0;
    end else if (issue) begin
      issue_count <= issue_count + 10'd1;
    end
  end

  assign bank_ce[0] = issue & ~issue_count[0];
  assign bank_ce[1] = issue & issue_count[0];
  assign bank_addr = issue_count[8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= issue_count[0];
  end

  // buffer, written from the raw macro outputs
  always_ff @(posedge clk) begin
    if (read_valid) begin
      if (read_odd) begin
        buffer[write_pointer] <= {moment_rdata_odd, weight_rdata_odd};
      end else begin
        buffer[write_pointer] <= {moment_rdata_even, weight_rdata_even};
      end
    end
  end

  assign stored_next = stored + {1'b0, read_valid} - {1'b0, take};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      stored <= 2'd0;
      valid <= 1'b0;
    end else begin
      if (read_valid) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      stored <= stored_next;
      valid <= stored_next != 2'd0;
    end
  end

  // port outputs
  assign drain_data = buffer[read_pointer];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      drain_row <= 9'd0;
    end else if (take) begin
      drain_row <= drain_row + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    row_done <= take;
  end

endmodule
