`timescale 1ns/1ps

module scan_flush_tb;

  parameter int CYCLES = 1024;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  logic [8:0] pattern [0:CYCLES-1];
  string pattern_file;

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

  wue dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .rst_core_n       (1'b1),
    .rst_cfg_n        (1'b1),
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
    .cfg_req          (1'b0),
    .cfg_ack          (cfg_ack),
    .cfg_write        (1'b0),
    .cfg_addr         (4'd0),
    .cfg_wdata        (32'd0),
    .cfg_rdata        (cfg_rdata),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // both clocks shift in phase at 100 MHz, and scan_out is printed after each edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $fatal(1, "no +pattern file");
    end
    $readmemb(pattern_file, pattern);
    #10;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #5;
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #4;
      $display("out %b", scan_out);
      #1;
      clk_core = 1'b0;
      clk_cfg = 1'b0;
    end
    $finish;
  end

endmodule
