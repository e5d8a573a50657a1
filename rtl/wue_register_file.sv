module wue_register_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_reset,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic [2:0]  request_mode,
  output logic [31:0] request_seed,
  output logic [31:0] request_step,
  output logic [15:0] request_beta,
  output logic [15:0] request_lr,
  output logic        status_ack,
  input  logic        status_toggle,
  input  logic        status_request_ack,
  input  logic [2:0]  status_mode,
  input  logic [8:0]  status_next_row
);

  localparam logic [3:0] MODE = 4'h0;
  localparam logic [3:0] STATUS = 4'h1;
  localparam logic [3:0] SEED = 4'h2;
  localparam logic [3:0] STEP = 4'h3;
  localparam logic [3:0] BETA = 4'h4;
  localparam logic [3:0] LR = 4'h5;

  logic        returning;
  logic        busy;
  logic        done;
  logic        refused;
  logic        aborted;
  logic        toggle_seen;
  logic        capture;
  logic        copy_ack;
  logic [2:0]  copy_mode;
  logic [8:0]  copy_next_row;
  logic        status_current;
  logic        core_in_reset;
  logic        acknowledge;
  logic [31:0] read_register;
  logic        start_access;
  logic        write;
  logic        operand_write;
  logic        mode_write;
  logic        mode_accept;
  logic        refuse;
  logic        abort;
  logic        finish;
  logic [31:0] status_word;
  logic [31:0] read_data;

  assign busy = request | returning;

  // status word from the core
  wue_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk (clk),
    .d   (status_toggle),
    .q   (toggle_seen)
  );

  assign capture = toggle_seen != status_ack;

  always_ff @(posedge clk) begin
    if (rst || core_reset) begin
      status_ack <= 1'b0;
      copy_ack <= 1'b0;
      copy_mode <= 3'd0;
    end else if (capture) begin
      status_ack <= toggle_seen;
      copy_ack <= status_request_ack;
      copy_mode <= status_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_next_row <= 9'd0;
    end else if (capture && !core_reset) begin
      copy_next_row <= status_next_row;
    end
  end

  // A core reset leaves the copy of the status word stale until the core has
  // sent its first word afterwards, so STATUS keeps reporting the core in
  // reset until then. next_row is otherwise read from before the last rows
  // of an interrupted pass.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_current <= 1'b0;
    end else if (capture) begin
      status_current <= 1'b1;
    end
  end

  assign core_in_reset = core_reset || !status_current;

  // register port
  assign start_access = cfg_req && !acknowledge;
  assign write = cfg_req && acknowledge && cfg_write;
  assign mode_write = write && cfg_addr == MODE;
  assign operand_write = write && (cfg_addr == SEED || cfg_addr == STEP || cfg_addr == BETA || cfg_addr == LR);
  assign mode_accept = mode_write && !busy && !core_in_reset && cfg_wdata[2:0] <= 3'd4;
  assign refuse = (mode_write && !mode_accept) || (operand_write && busy);

  assign status_word = {7'd0, copy_next_row, 8'd0, core_in_reset, aborted, refused, done, busy, copy_mode};

  always_comb begin
    case (cfg_addr)
      MODE: read_data = {29'd0, request_mode};
      STATUS: read_data = status_word;
      SEED: read_data = request_seed;
      STEP: read_data = request_step;
      BETA: read_data = {16'd0, request_beta};
      LR: read_data = {16'd0, request_lr};
      default: read_data = 32'd0;
    endcase
  end

  // the reset gates the acknowledge directly, so no access completes at the edge that resets the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      read_register <= 32'd0;
    end else begin
      acknowledge <= start_access;
      read_register <= start_access && !cfg_write ? read_data : 32'd0;
    end
  end

  assign cfg_ack = acknowledge && !rst;
  assign cfg_rdata = rst ? 32'd0 : read_register;

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      request_mode <= 3'd0;
      request_seed <= 32'd0;
      request_step <= 32'd0;
      request_beta <= 16'd0;
      request_lr <= 16'd0;
    end else if (!busy) begin
      if (mode_accept) begin
        request_mode <= cfg_wdata[2:0];
      end
      if (write && cfg_addr == SEED) begin
        request_seed <= cfg_wdata;
      end
      if (write && cfg_addr == STEP) begin
        request_step <= cfg_wdata;
      end
      if (write && cfg_addr == BETA) begin
        request_beta <= cfg_wdata[15:0];
      end
      if (write && cfg_addr == LR) begin
        request_lr <= cfg_wdata[15:0];
      end
    end
  end

  // request handshake
  assign abort = core_reset && busy;
  assign finish = returning && !copy_ack && !core_reset;

  always_ff @(posedge clk) begin
    if (rst || core_reset) begin
      request <= 1'b0;
      returning <= 1'b0;
    end else if (request && copy_ack) begin
      request <= 1'b0;
      returning <= 1'b1;
    end else if (finish) begin
      returning <= 1'b0;
    end else if (mode_accept) begin
      request <= 1'b1;
    end
  end

  // flags, where a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      refused <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (finish) begin
        done <= 1'b1;
      end else if (mode_accept || (write && cfg_addr == STATUS && cfg_wdata[4])) begin
        done <= 1'b0;
      end
      if (refuse) begin
        refused <= 1'b1;
      end else if (write && cfg_addr == STATUS && cfg_wdata[5]) begin
        refused <= 1'b0;
      end
      if (abort) begin
        aborted <= 1'b1;
      end else if (write && cfg_addr == STATUS && cfg_wdata[6]) begin
        aborted <= 1'b0;
      end
    end
  end

endmodule
