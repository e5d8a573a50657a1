module wue #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         grad_valid,
  output logic         grad_ready,
  input  logic [8:0]   grad_row,
  input  logic [127:0] grad_data,

  input  logic         weight_req_valid,
  output logic         weight_req_ready,
  input  logic [8:0]   weight_req_row,
  output logic         weight_rsp_valid,
  output logic [63:0]  weight_rsp_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [8:0]   fill_row,
  input  logic [127:0] fill_data,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [8:0]   drain_row,
  output logic [127:0] drain_data,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam logic [2:0] MODE_IDLE = 3'd0;
  localparam logic [2:0] MODE_ACCUMULATE = 3'd1;
  localparam logic [2:0] MODE_UPDATE = 3'd2;
  localparam logic [2:0] MODE_FILL = 3'd3;
  localparam logic [2:0] MODE_DRAIN = 3'd4;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // scan chains are stitched in the layout flow, which replaces this tie
  assign scan_out = '0;

  // resets, each pin synchronized into both clocks
  logic rst;
  logic cfg_rst;
  logic core_reset_in_cfg;
  logic cfg_reset_in_core;

  wue_reset_sync u_core_reset (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  wue_reset_sync u_core_reset_in_cfg (
    .clk       (clk_cfg),
    .reset_n   (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_in_cfg)
  );

  wue_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .reset_n   (rst_cfg_n),
    .test_mode (test_mode),
    .reset     (cfg_rst)
  );

  wue_reset_sync u_cfg_reset_in_core (
    .clk       (clk_core),
    .reset_n   (rst_cfg_n),
    .test_mode (test_mode),
    .reset     (cfg_reset_in_core)
  );

  // slot phase
  logic even_slot;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      even_slot <= 1'b1;
    end else begin
      even_slot <= ~even_slot;
    end
  end

  // register port and mode
  logic        request;
  logic [2:0]  request_mode;
  logic [31:0] request_seed;
  logic [31:0] request_step;
  logic [15:0] request_beta;
  logic [15:0] request_lr;
  logic        status_ack;
  logic        status_toggle;
  logic        status_request_ack;
  logic [2:0]  status_mode;
  logic [8:0]  status_next_row;

  logic [2:0]  mode;
  logic        accumulate_enable;
  logic        fill_enable;
  logic        weight_enable;
  logic        update_start;
  logic        drain_start;
  logic [15:0] beta;
  logic [15:0] lr;
  logic [31:0] seed;
  logic [31:0] step;
  logic        accumulate_busy;
  logic        fill_busy;
  logic        weight_busy;
  logic        update_busy;
  logic        drain_busy;
  logic        update_row_done;
  logic        drain_row_done;

  wue_register_file u_register_file (
    .clk                (clk_cfg),
    .rst                (cfg_rst),
    .core_reset         (core_reset_in_cfg),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .request            (request),
    .request_mode       (request_mode),
    .request_seed       (request_seed),
    .request_step       (request_step),
    .request_beta       (request_beta),
    .request_lr         (request_lr),
    .status_ack         (status_ack),
    .status_toggle      (status_toggle),
    .status_request_ack (status_request_ack),
    .status_mode        (status_mode),
    .status_next_row    (status_next_row)
  );

  wue_mode_control u_mode_control (
    .clk                (clk_core),
    .rst                (rst),
    .cfg_reset          (cfg_reset_in_core),
    .even_slot          (even_slot),
    .request            (request),
    .request_mode       (request_mode),
    .request_seed       (request_seed),
    .request_step       (request_step),
    .request_beta       (request_beta),
    .request_lr         (request_lr),
    .status_ack         (status_ack),
    .status_toggle      (status_toggle),
    .status_request_ack (status_request_ack),
    .status_mode        (status_mode),
    .status_next_row    (status_next_row),
    .mode               (mode),
    .pending            (),
    .accumulate_enable  (accumulate_enable),
    .fill_enable        (fill_enable),
    .weight_enable      (weight_enable),
    .update_start       (update_start),
    .drain_start        (drain_start),
    .beta               (beta),
    .lr                 (lr),
    .seed               (seed),
    .step               (step),
    .accumulate_busy    (accumulate_busy),
    .fill_busy          (fill_busy),
    .weight_busy        (weight_busy),
    .update_busy        (update_busy),
    .drain_busy         (drain_busy),
    .update_row_done    (update_row_done),
    .drain_row_done     (drain_row_done)
  );

  // bank read data
  logic [127:0] gradient_rdata_even;
  logic [127:0] gradient_rdata_odd;
  logic [127:0] gradient_rdata_q_even;
  logic [127:0] gradient_rdata_q_odd;
  logic [63:0]  weight_rdata_even;
  logic [63:0]  weight_rdata_odd;
  logic [63:0]  weight_rdata_q_even;
  logic [63:0]  weight_rdata_q_odd;
  logic [63:0]  moment_rdata_even;
  logic [63:0]  moment_rdata_odd;
  logic [63:0]  moment_rdata_q_even;
  logic [63:0]  moment_rdata_q_odd;

  // accumulate pipeline
  logic [1:0]   gradient_buffered;
  logic [8:0]   gradient_head_row;
  logic [127:0] gradient_head_data;
  logic         gradient_take;
  logic         gradient_issue_valid;
  logic [8:0]   gradient_issue_row;
  logic [1:0]   accumulate_ce;
  logic [1:0]   accumulate_we;
  logic [7:0]   accumulate_addr_even;
  logic [7:0]   accumulate_addr_odd;
  logic [127:0] accumulate_wdata_even;
  logic [127:0] accumulate_wdata_odd;

  wue_gradient_port u_gradient_port (
    .clk         (clk_core),
    .rst         (rst),
    .enable      (accumulate_enable),
    .even_slot   (even_slot),
    .grad_valid  (grad_valid),
    .grad_ready  (grad_ready),
    .grad_row    (grad_row),
    .grad_data   (grad_data),
    .buffered    (gradient_buffered),
    .head_row    (gradient_head_row),
    .head_data   (gradient_head_data),
    .take        (gradient_take),
    .issue_valid (gradient_issue_valid),
    .issue_row   (gradient_issue_row)
  );

  wue_accumulate u_accumulate (
    .clk             (clk_core),
    .rst             (rst),
    .even_slot       (even_slot),
    .buffered        (gradient_buffered),
    .head_row        (gradient_head_row),
    .head_data       (gradient_head_data),
    .take            (gradient_take),
    .issue_valid     (gradient_issue_valid),
    .issue_row       (gradient_issue_row),
    .busy            (accumulate_busy),
    .bank_ce         (accumulate_ce),
    .bank_we         (accumulate_we),
    .bank_addr_even  (accumulate_addr_even),
    .bank_addr_odd   (accumulate_addr_odd),
    .bank_wdata_even (accumulate_wdata_even),
    .bank_wdata_odd  (accumulate_wdata_odd),
    .bank_rdata_even (gradient_rdata_even),
    .bank_rdata_odd  (gradient_rdata_odd)
  );

  // update pass
  logic [1:0]   update_gradient_ce;
  logic [1:0]   update_gradient_we;
  logic [7:0]   update_gradient_addr_even;
  logic [7:0]   update_gradient_addr_odd;
  logic [127:0] update_gradient_wdata_even;
  logic [127:0] update_gradient_wdata_odd;
  logic [1:0]   update_weight_ce;
  logic [1:0]   update_weight_we;
  logic [7:0]   update_weight_addr_even;
  logic [7:0]   update_weight_addr_odd;
  logic [63:0]  update_weight_wdata_even;
  logic [63:0]  update_weight_wdata_odd;
  logic [1:0]   update_moment_ce;
  logic [1:0]   update_moment_we;
  logic [7:0]   update_moment_addr_even;
  logic [7:0]   update_moment_addr_odd;
  logic [63:0]  update_moment_wdata_even;
  logic [63:0]  update_moment_wdata_odd;

  wue_update_sequencer #(
    .LANES (LANES)
  ) u_update_sequencer (
    .clk                 (clk_core),
    .rst                 (rst),
    .even_slot           (even_slot),
    .test_enable         (test_enable),
    .start               (update_start),
    .beta                (beta),
    .lr                  (lr),
    .seed                (seed),
    .step                (step),
    .busy                (update_busy),
    .row_done            (update_row_done),
    .grad_ce             (update_gradient_ce),
    .grad_we             (update_gradient_we),
    .grad_addr_even      (update_gradient_addr_even),
    .grad_addr_odd       (update_gradient_addr_odd),
    .grad_wdata_even     (update_gradient_wdata_even),
    .grad_wdata_odd      (update_gradient_wdata_odd),
    .grad_rdata_q_even   (gradient_rdata_q_even),
    .grad_rdata_q_odd    (gradient_rdata_q_odd),
    .weight_ce           (update_weight_ce),
    .weight_we           (update_weight_we),
    .weight_addr_even    (update_weight_addr_even),
    .weight_addr_odd     (update_weight_addr_odd),
    .weight_wdata_even   (update_weight_wdata_even),
    .weight_wdata_odd    (update_weight_wdata_odd),
    .weight_rdata_q_even (weight_rdata_q_even),
    .weight_rdata_q_odd  (weight_rdata_q_odd),
    .moment_ce           (update_moment_ce),
    .moment_we           (update_moment_we),
    .moment_addr_even    (update_moment_addr_even),
    .moment_addr_odd     (update_moment_addr_odd),
    .moment_wdata_even   (update_moment_wdata_even),
    .moment_wdata_odd    (update_moment_wdata_odd),
    .moment_rdata_q_even (moment_rdata_q_even),
    .moment_rdata_q_odd  (moment_rdata_q_odd)
  );

  // fill port
  logic [1:0]  fill_bank_ce;
  logic [7:0]  fill_bank_addr;
  logic [63:0] fill_weight_wdata;
  logic [63:0] fill_moment_wdata;

  wue_fill_port u_fill_port (
    .clk          (clk_core),
    .rst          (rst),
    .enable       (fill_enable),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_row     (fill_row),
    .fill_data    (fill_data),
    .busy         (fill_busy),
    .bank_ce      (fill_bank_ce),
    .bank_addr    (fill_bank_addr),
    .weight_wdata (fill_weight_wdata),
    .moment_wdata (fill_moment_wdata)
  );

  // drain port
  logic [1:0] drain_bank_ce;
  logic [7:0] drain_bank_addr;

  wue_drain_port u_drain_port (
    .clk               (clk_core),
    .rst               (rst),
    .start             (drain_start),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .drain_row         (drain_row),
    .drain_data        (drain_data),
    .busy              (drain_busy),
    .row_done          (drain_row_done),
    .bank_ce           (drain_bank_ce),
    .bank_addr         (drain_bank_addr),
    .weight_rdata_even (weight_rdata_even),
    .weight_rdata_odd  (weight_rdata_odd),
    .moment_rdata_even (moment_rdata_even),
    .moment_rdata_odd  (moment_rdata_odd)
  );

  // weight read port
  logic [1:0] weight_port_ce;
  logic [7:0] weight_port_addr;

  wue_weight_port u_weight_port (
    .clk               (clk_core),
    .rst               (rst),
    .enable            (weight_enable),
    .weight_req_valid  (weight_req_valid),
    .weight_req_ready  (weight_req_ready),
    .weight_req_row    (weight_req_row),
    .weight_rsp_valid  (weight_rsp_valid),
    .weight_rsp_data   (weight_rsp_data),
    .busy              (weight_busy),
    .bank_ce           (weight_port_ce),
    .bank_addr         (weight_port_addr),
    .bank_rdata_q_even (weight_rdata_q_even),
    .bank_rdata_q_odd  (weight_rdata_q_odd)
  );

  // bank access by mode
  logic [1:0]   gradient_ce;
  logic [1:0]   gradient_we;
  logic [7:0]   gradient_addr_even;
  logic [7:0]   gradient_addr_odd;
  logic [127:0] gradient_wdata_even;
  logic [127:0] gradient_wdata_odd;
  logic [1:0]   weight_ce;
  logic [1:0]   weight_we;
  logic [7:0]   weight_addr_even;
  logic [7:0]   weight_addr_odd;
  logic [63:0]  weight_wdata_even;
  logic [63:0]  weight_wdata_odd;
  logic [1:0]   moment_ce;
  logic [1:0]   moment_we;
  logic [7:0]   moment_addr_even;
  logic [7:0]   moment_addr_odd;
  logic [63:0]  moment_wdata_even;
  logic [63:0]  moment_wdata_odd;

  always_comb begin
    gradient_ce = '0;
    gradient_we = '0;
    gradient_addr_even = '0;
    gradient_addr_odd = '0;
    gradient_wdata_even = '0;
    gradient_wdata_odd = '0;
    case (mode)
      MODE_ACCUMULATE: begin
        gradient_ce = accumulate_ce;
        gradient_we = accumulate_we;
        gradient_addr_even = accumulate_addr_even;
        gradient_addr_odd = accumulate_addr_odd;
        gradient_wdata_even = accumulate_wdata_even;
        gradient_wdata_odd = accumulate_wdata_odd;
      end
      MODE_UPDATE: begin
        gradient_ce = update_gradient_ce;
        gradient_we = update_gradient_we;
        gradient_addr_even = update_gradient_addr_even;
        gradient_addr_odd = update_gradient_addr_odd;
        gradient_wdata_even = update_gradient_wdata_even;
        gradient_wdata_odd = update_gradient_wdata_odd;
      end
      MODE_FILL: begin
        gradient_ce = fill_bank_ce;
        gradient_we = fill_bank_ce;
        gradient_addr_even = fill_bank_addr;
        gradient_addr_odd = fill_bank_addr;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    weight_ce = '0;
    weight_we = '0;
    weight_addr_even = '0;
    weight_addr_odd = '0;
    weight_wdata_even = '0;
    weight_wdata_odd = '0;
    case (mode)
      MODE_IDLE, MODE_ACCUMULATE: begin
        weight_ce = weight_port_ce;
        weight_addr_even = weight_port_addr;
        weight_addr_odd = weight_port_addr;
      end
      MODE_UPDATE: begin
        weight_ce = update_weight_ce;
        weight_we = update_weight_we;
        weight_addr_even = update_weight_addr_even;
        weight_addr_odd = update_weight_addr_odd;
        weight_wdata_even = update_weight_wdata_even;
        weight_wdata_odd = update_weight_wdata_odd;
      end
      MODE_FILL: begin
        weight_ce = fill_bank_ce;
        weight_we = fill_bank_ce;
        weight_addr_even = fill_bank_addr;
        weight_addr_odd = fill_bank_addr;
        weight_wdata_even = fill_weight_wdata;
        weight_wdata_odd = fill_weight_wdata;
      end
      MODE_DRAIN: begin
        weight_ce = drain_bank_ce;
        weight_addr_even = drain_bank_addr;
        weight_addr_odd = drain_bank_addr;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    moment_ce = '0;
    moment_we = '0;
    moment_addr_even = '0;
    moment_addr_odd = '0;
    moment_wdata_even = '0;
    moment_wdata_odd = '0;
    case (mode)
      MODE_UPDATE: begin
        moment_ce = update_moment_ce;
        moment_we = update_moment_we;
        moment_addr_even = update_moment_addr_even;
        moment_addr_odd = update_moment_addr_odd;
        moment_wdata_even = update_moment_wdata_even;
        moment_wdata_odd = update_moment_wdata_odd;
      end
      MODE_FILL: begin
        moment_ce = fill_bank_ce;
        moment_we = fill_bank_ce;
        moment_addr_even = fill_bank_addr;
        moment_addr_odd = fill_bank_addr;
        moment_wdata_even = fill_moment_wdata;
        moment_wdata_odd = fill_moment_wdata;
      end
      MODE_DRAIN: begin
        moment_ce = drain_bank_ce;
        moment_addr_even = drain_bank_addr;
        moment_addr_odd = drain_bank_addr;
      end
      default: begin
      end
    endcase
  end

  // bank pairs
  wue_bank_pair #(
    .WIDTH (128)
  ) u_gradient_banks (
    .clk          (clk_core),
    .test_enable  (test_enable),
    .ce           (gradient_ce),
    .we           (gradient_we),
    .addr_even    (gradient_addr_even),
    .addr_odd     (gradient_addr_odd),
    .wdata_even   (gradient_wdata_even),
    .wdata_odd    (gradient_wdata_odd),
    .rdata_even   (gradient_rdata_even),
    .rdata_odd    (gradient_rdata_odd),
    .rdata_q_even (gradient_rdata_q_even),
    .rdata_q_odd  (gradient_rdata_q_odd)
  );

  wue_bank_pair #(
    .WIDTH (64)
  ) u_weight_banks (
    .clk          (clk_core),
    .test_enable  (test_enable),
    .ce           (weight_ce),
    .we           (weight_we),
    .addr_even    (weight_addr_even),
    .addr_odd     (weight_addr_odd),
    .wdata_even   (weight_wdata_even),
    .wdata_odd    (weight_wdata_odd),
    .rdata_even   (weight_rdata_even),
    .rdata_odd    (weight_rdata_odd),
    .rdata_q_even (weight_rdata_q_even),
    .rdata_q_odd  (weight_rdata_q_odd)
  );

  wue_bank_pair #(
    .WIDTH (64)
  ) u_moment_banks (
    .clk          (clk_core),
    .test_enable  (test_enable),
    .ce           (moment_ce),
    .we           (moment_we),
    .addr_even    (moment_addr_even),
    .addr_odd     (moment_addr_odd),
    .wdata_even   (moment_wdata_even),
    .wdata_odd    (moment_wdata_odd),
    .rdata_even   (moment_rdata_even),
    .rdata_odd    (moment_rdata_odd),
    .rdata_q_even (moment_rdata_q_even),
    .rdata_q_odd  (moment_rdata_q_odd)
  );

endmodule
