`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real CFG_PERIOD = 4.0;
  localparam real WATCH_LENGTH = 300.0;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  wire grad_ready;
  wire weight_req_ready;
  wire weight_rsp_valid;
  wire [63:0] weight_rsp_data;
  wire fill_ready;
  wire drain_valid;
  wire [8:0] drain_row;
  wire [127:0] drain_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [8:0] scan_out;

  wue dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .grad_valid       (1'b0),
    .grad_ready       (grad_ready),
    .grad_row         (9'd0),
    .grad_data        (128'd0),
    .weight_req_valid (1'b0),
    .weight_req_ready (weight_req_ready),
    .weight_req_row   (9'd0),
    .weight_rsp_valid (weight_rsp_valid),
    .weight_rsp_data  (weight_rsp_data),
    .fill_valid       (1'b0),
    .fill_ready       (fill_ready),
    .fill_row         (9'd0),
    .fill_data        (128'd0),
    .drain_valid      (drain_valid),
    .drain_ready      (1'b0),
    .drain_row        (drain_row),
    .drain_data       (drain_data),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out)
  );

  // clocks
  // clk_cfg starts 0.3 ns late so that the first edges of the two clocks do not coincide
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  // control outputs
  wire [5:0] control = {grad_ready, weight_req_ready, weight_rsp_valid, fill_ready, drain_valid, cfg_ack};
  string names [6] = '{"grad_ready", "weight_req_ready", "weight_rsp_valid", "fill_ready", "drain_valid", "cfg_ack"};
  real reset_length = 32.0;
  real release_time;
  bit watching = 1'b0;
  bit accessed = 1'b0;
  bit accumulating = 1'b0;
  int samples = 0;
  int unknown = 0;

  // outputs are sampled in the low phase of each clock, where a zero-delay netlist has settled
  task automatic sample(string clock);
    if (watching) begin
      samples++;
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (control[5 - bit_index] !== 1'b0 && control[5 - bit_index] !== 1'b1) begin
          unknown++;
          if (unknown <= 10) begin
            $display("%s is %b at %0.3f ns (%s)", names[bit_index], control[5 - bit_index], $realtime, clock);
          end
        end
      end
    end
  endtask

  always @(negedge clk_core) begin
    sample("clk_core");
    if (accessed && grad_ready === 1'b1) begin
      accumulating = 1'b1;
    end
  end

  always @(negedge clk_cfg) sample("clk_cfg");

  // register access, completed at the edge where cfg_ack is 1
  task automatic access(input logic write, input logic [3:0] address, input logic [31:0] data);
    @(posedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    do @(posedge clk_cfg); while (cfg_ack !== 1'b1);
    cfg_req <= 1'b0;
    cfg_write <= 1'b0;
  endtask

  // both resets at their minimum length from power-up, every flop and memory word unknown
  initial begin
    void'($value$plusargs("reset_ns=%f", reset_length));
    #(reset_length);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    watching = 1'b1;
    release_time = $realtime;

    // idle, then a status read and a change to accumulate mode
    #(WATCH_LENGTH / 3);
    fork
      begin
        access(1'b0, 4'h1, 32'd0);
        access(1'b1, 4'h0, 32'd1);
        accessed = 1'b1;
      end
      #(WATCH_LENGTH / 3);
    join_any
    #(release_time + WATCH_LENGTH - $realtime);

    if (!accessed) begin
      $display("FAIL reset X check: the register accesses after reset did not complete");
    end else if (!accumulating) begin
      $display("FAIL reset X check: grad_ready did not rise after the change to accumulate mode");
    end else if (unknown == 0 && samples > 0) begin
      $display("PASS reset X check: 6 control outputs known at %0d samples over %0.0f ns after a %0.1f ns reset",
               samples, WATCH_LENGTH, reset_length);
    end else begin
      $display("FAIL reset X check: %0d unknown values in %0d samples after a %0.1f ns reset", unknown, samples, reset_length);
    end
    $finish;
  end

endmodule
