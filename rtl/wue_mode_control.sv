module wue_mode_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_reset,
  input  logic        even_slot,
  input  logic        request,
  input  logic [2:0]  request_mode,
  input  logic [31:0] request_seed,
  input  logic [31:0] request_step,
  input  logic [15:0] request_beta,
  input  logic [15:0] request_lr,
  input  logic        status_ack,
  output logic        status_toggle,
  output logic        status_request_ack,
  output logic [2:0]  status_mode,
  output logic [8:0]  status_next_row,
  output logic [2:0]  mode,
  output logic        pending,
  output logic        accumulate_enable,
  output logic        fill_enable,
  output logic        weight_enable,
  output logic        update_start,
  output logic        drain_start,
  output logic [15:0] beta,
  output logic [15:0] lr,
  output logic [31:0] seed,
  output logic [31:0] step,
  input  logic        accumulate_busy,
  input  logic        fill_busy,
  input  logic        weight_busy,
  input  logic        update_busy,
  input  logic        drain_busy,
  input  logic        update_row_done,
  input  logic        drain_row_done
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ACCUMULATE = 3'd1;
  localparam logic [2:0] UPDATE = 3'd2;
  localparam logic [2:0] FILL = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  logic       request_seen;
  logic       ack_seen;
  logic       crossing_reset;
  logic [2:0] target;
  logic       settle;
  logic       owed;
  logic       acknowledge;
  logic       armed;
  logic       pass_running;
  logic       take_up;
  logic       same_mode;
  logic       change;
  logic       start;
  logic       pass_end;
  logic       complete;
  logic       report;
  logic [8:0] next_row;
  logic       row_moved;
  logic       status_resend;
  logic       status_send;

  // request from the register file
  wue_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  wue_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (ack_seen)
  );

  assign crossing_reset = rst || cfg_reset;

  // take-up, mode change and pass end
  assign pass_running = mode == UPDATE || mode == DRAIN;
  // take-up only in odd slots, so that an update pass from idle always takes the same number of cycles
  assign take_up = armed && request_seen && !even_slot && !crossing_reset && !pending && !pass_running;
  assign same_mode = request_mode == mode;

  // settle covers the cycle in which a port may still accept after its enable fell
  assign change = pending && !settle && !(accumulate_busy || fill_busy || weight_busy) && (target != UPDATE || !even_slot);
  assign start = change && (target == UPDATE || target == DRAIN);
  assign pass_end = (mode == UPDATE && !update_start && !update_busy) || (mode == DRAIN && !drain_start && !drain_busy);
  assign complete = (take_up && same_mode) || (change && !start) || pass_end;
  assign report = complete && (owed || take_up) && !crossing_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
      pending <= 1'b0;
      settle <= 1'b0;
      update_start <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      if (change) begin
        mode <= target;
      end else if (pass_end) begin
        mode <= IDLE;
      end
      if (take_up && !same_mode) begin
        pending <= 1'b1;
      end else if (change) begin
        pending <= 1'b0;
      end
      settle <= take_up;
      update_start <= change && target == UPDATE;
      drain_start <= change && target == DRAIN;
    end
  end

  // holding registers
  always_ff @(posedge clk) begin
    if (take_up) begin
      target <= request_mode;
      seed <= request_seed;
      step <= request_step;
      beta <= request_beta;
      lr <= request_lr;
    end
  end

  // four-phase handshake, core side
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      owed <= 1'b0;
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (take_up && !same_mode) begin
        owed <= 1'b1;
      end else if (complete) begin
        owed <= 1'b0;
      end
      if (!request_seen) begin
        acknowledge <= 1'b0;
      end else if (report) begin
        acknowledge <= 1'b1;
      end
      if (!request_seen) begin
        armed <= 1'b1;
      end else if (take_up) begin
        armed <= 1'b0;
      end
    end
  end

  // next row, kept through a core reset
  always_ff @(posedge clk) begin
    if (start && !rst) begin
      next_row <= 9'd0;
    end else if (update_row_done || drain_row_done) begin
      next_row <= next_row + 9'd1;
    end
  end

  // status word, sent when it changes and the last one has been taken
  assign status_send = ack_seen == status_toggle && (status_resend || row_moved || status_request_ack != acknowledge || status_mode != mode);

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      status_toggle <= 1'b0;
      status_resend <= 1'b1;
    end else if (status_send) begin
      status_toggle <= !status_toggle;
      status_resend <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_moved <= 1'b0;
    end else if (start || update_row_done || drain_row_done) begin
      row_moved <= 1'b1;
    end else if (status_send && !cfg_reset) begin
      row_moved <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_send && !crossing_reset) begin
      status_request_ack <= acknowledge;
      status_mode <= mode;
      status_next_row <= next_row;
    end
  end

  // port enables, registered again in each port
  assign accumulate_enable = mode == ACCUMULATE && !pending;
  assign fill_enable = mode == FILL && !pending;
  assign weight_enable = (mode == IDLE || mode == ACCUMULATE) && !pending;

endmodule
