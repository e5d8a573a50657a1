`timescale 1ns/1ps

module wue_tb;

  localparam int ROWS = 512;
  localparam int WEIGHT_LATENCY = 4;
  localparam int ACCUMULATE_LATENCY = 8;
  localparam int UPDATE_OVERHEAD = 20;
  localparam int CHANGE_LATENCY_MIN = 9;
  localparam int CURRENT_LATENCY_MIN = 8;
  localparam int CHANGE_LATENCY_MAX = 12;
  localparam int FILL_RESET_EDGES = 2;
  localparam real RESET_MIN_NS = 32.0;
  localparam real CFG_PERIOD_NS = 4.0;

  localparam logic [3:0] REG_MODE = 4'h0;
  localparam logic [3:0] REG_STATUS = 4'h1;
  localparam logic [3:0] REG_SEED = 4'h2;
  localparam logic [3:0] REG_STEP = 4'h3;
  localparam logic [3:0] REG_BETA = 4'h4;
  localparam logic [3:0] REG_LR = 4'h5;

  localparam logic [2:0] MODE_IDLE = 3'd0;
  localparam logic [2:0] MODE_ACCUMULATE = 3'd1;
  localparam logic [2:0] MODE_UPDATE = 3'd2;
  localparam logic [2:0] MODE_FILL = 3'd3;
  localparam logic [2:0] MODE_DRAIN = 3'd4;

  localparam int BUSY = 3;
  localparam int DONE = 4;
  localparam int REFUSED = 5;
  localparam int ABORTED = 6;
  localparam int CORE_RESET = 7;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic grad_valid = 1'b0;
  logic grad_ready;
  logic [8:0] grad_row = '0;
  logic [127:0] grad_data = '0;
  logic weight_req_valid = 1'b0;
  logic weight_req_ready;
  logic [8:0] weight_req_row = '0;
  logic weight_rsp_valid;
  logic [63:0] weight_rsp_data;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [8:0] fill_row = '0;
  logic [127:0] fill_data = '0;
  logic drain_valid;
  logic drain_ready = 1'b0;
  logic [8:0] drain_row;
  logic [127:0] drain_data;
  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  wue dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .grad_valid(grad_valid),
    .grad_ready(grad_ready),
    .grad_row(grad_row),
    .grad_data(grad_data),
    .weight_req_valid(weight_req_valid),
    .weight_req_ready(weight_req_ready),
    .weight_req_row(weight_req_row),
    .weight_rsp_valid(weight_rsp_valid),
    .weight_rsp_data(weight_rsp_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_row(fill_row),
    .fill_data(fill_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_row(drain_row),
    .drain_data(drain_data),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  real core_period = 1.176;
  real cfg_phase = 0.0;
  string test_name = "workload";
  string reset_kind = "core";
  int seed = 1;
  int phase_shift = 0;
  real watchdog_ns = 20000.0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    if (errors >= 25) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // reference arithmetic
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] larger_word;
    logic [31:0] smaller_word;
    logic [63:0] larger;
    logic [63:0] smaller;
    logic [63:0] sum;
    logic [63:0] rest;
    logic [63:0] half;
    logic [24:0] kept;
    logic sign;
    int shift;
    int lead;
    int exponent;
    if ((a[30:23] == 8'hff && a[22:0] != 0) || (b[30:23] == 8'hff && b[22:0] != 0))
      return 32'h7fc00000;
    if (a[30:23] == 8'hff && b[30:23] == 8'hff)
      return (a[31] != b[31]) ? 32'h7fc00000 : a;
    if (a[30:23] == 8'hff)
      return a;
    if (b[30:23] == 8'hff)
      return b;
    if (a[30:23] == 0 && b[30:23] == 0)
      return (a[31] && b[31]) ? 32'h80000000 : 32'h0;
    if (a[30:23] == 0)
      return b;
    if (b[30:23] == 0)
      return a;
    if (a[30:0] >= b[30:0]) begin
      larger_word = a;
      smaller_word = b;
    end else begin
      larger_word = b;
      smaller_word = a;
    end
    sign = larger_word[31];
    shift = int'(larger_word[30:23]) - int'(smaller_word[30:23]);
    // the smaller operand is then below a quarter of the larger one's ulp
    if (shift >= 26)
      return larger_word;
    larger = {10'b0, 1'b1, larger_word[22:0], 30'b0};
    smaller = {10'b0, 1'b1, smaller_word[22:0], 30'b0} >> shift;
    sum = (a[31] == b[31]) ? larger + smaller : larger - smaller;
    if (sum == 0)
      return 32'h0;
    lead = 63;
    while (!sum[lead])
      lead--;
    exponent = int'(larger_word[30:23]) + lead - 53;
    if (exponent >= 255)
      return {sign, 8'hff, 23'h0};
    if (exponent <= 0)
      return {sign, 31'h0};
    kept = 25'(sum >> (lead - 23));
    rest = sum & ((64'd1 << (lead - 23)) - 64'd1);
    half = 64'd1 << (lead - 24);
    if (rest > half || (rest == half && kept[0]))
      kept = kept + 25'd1;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end
    if (exponent >= 255)
      return {sign, 8'hff, 23'h0};
    return {sign, 8'(exponent), kept[22:0]};
  endfunction

  function automatic logic [31:0] bf16_mul(input logic [15:0] a, input logic [15:0] b);
    logic sign;
    logic a_nan;
    logic b_nan;
    logic a_inf;
    logic b_inf;
    logic a_zero;
    logic b_zero;
    logic [15:0] product;
    logic [22:0] mantissa;
    int exponent;
    sign = a[15] ^ b[15];
    a_nan = a[14:7] == 8'hff && a[6:0] != 0;
    b_nan = b[14:7] == 8'hff && b[6:0] != 0;
    a_inf = a[14:7] == 8'hff && a[6:0] == 0;
    b_inf = b[14:7] == 8'hff && b[6:0] == 0;
    a_zero = a[14:7] == 0;
    b_zero = b[14:7] == 0;
    if (a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero))
      return 32'h7fc00000;
    if (a_inf || b_inf)
      return {sign, 8'hff, 23'h0};
    if (a_zero || b_zero)
      return {sign, 31'h0};
    product = {8'b0, 1'b1, a[6:0]} * {8'b0, 1'b1, b[6:0]};
    exponent = int'(a[14:7]) + int'(b[14:7]) - 127;
    if (product[15]) begin
      exponent++;
      mantissa = {product[14:0], 8'b0};
    end else begin
      mantissa = {product[13:0], 9'b0};
    end
    if (exponent >= 255)
      return {sign, 8'hff, 23'h0};
    if (exponent <= 0)
      return {sign, 31'h0};
    return {sign, 8'(exponent), mantissa};
  endfunction

  function automatic logic [15:0] stochastic_round(input logic [31:0] x, input logic [15:0] r);
    logic [31:0] sum;
    if (x[30:23] == 8'hff) begin
      if (x[22:0] == 0)
        return x[31:16];
      return {x[31], 8'hff, 1'b1, x[21:16]};
    end
    sum = x + {16'b0, r};
    return sum[31:16];
  endfunction

  function automatic logic [31:0] rotl(input logic [31:0] x, input int amount);
    return (x << amount) | (x >> (32 - amount));
  endfunction

  function automatic logic [31:0] random_words(input logic [31:0] key_seed, input logic [31:0] key_step,
                                               input int row, input int lane);
    logic [31:0] k2;
    logic [31:0] x0;
    logic [31:0] x1;
    int rotation [8];
    rotation = '{13, 15, 26, 6, 17, 29, 16, 24};
    k2 = key_seed ^ key_step ^ 32'h1bd11bda;
    x0 = 32'(row * 4 + lane) + key_seed;
    x1 = key_step;
    for (int i = 0; i < 8; i++) begin
      x0 = x0 + x1;
      x1 = rotl(x1, rotation[i]) ^ x0;
      if (i == 3) begin
        x0 = x0 + key_step;
        x1 = x1 + k2 + 32'd1;
      end
      if (i == 7) begin
        x0 = x0 + k2;
        x1 = x1 + key_seed + 32'd2;
      end
    end
    return {x0[31:16], x1[31:16]};
  endfunction

  // {m', w'} of one parameter
  function automatic logic [31:0] update_parameter(input logic [31:0] g, input logic [15:0] m, input logic [15:0] w,
                                                   input logic [15:0] beta, input logic [15:0] lr,
                                                   input logic [31:0] random_pair);
    logic [31:0] product;
    logic [15:0] m_new;
    logic [15:0] w_new;
    m_new = stochastic_round(fp32_add(bf16_mul(beta, m), g), random_pair[31:16]);
    product = bf16_mul(lr, m_new);
    w_new = stochastic_round(fp32_add({w, 16'h0}, {~product[31], product[30:0]}), random_pair[15:0]);
    return {m_new, w_new};
  endfunction

  // values
  function automatic logic [15:0] random_bf16(input int low, input int high);
    return {1'($urandom), 8'(127 + low + $urandom_range(high - low)), 7'($urandom)};
  endfunction

  function automatic logic [31:0] random_fp32(input int low, input int high);
    return {1'($urandom), 8'(127 + low + $urandom_range(high - low)), 23'($urandom)};
  endfunction

  function automatic logic [31:0] small_integer_fp32(input int value);
    int magnitude;
    int top;
    magnitude = value < 0 ? -value : value;
    if (magnitude == 0)
      return 32'h0;
    top = 0;
    while ((magnitude >> (top + 1)) != 0)
      top++;
    return {value < 0, 8'(127 + top), 23'((magnitude << (23 - top)) & 32'h7fffff)};
  endfunction

  function automatic logic [127:0] random_fill_word();
    logic [127:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[16 * lane +: 16] = random_bf16(-8, -1);
      word[64 + 16 * lane +: 16] = random_bf16(-10, -5);
    end
    return word;
  endfunction

  function automatic logic [127:0] random_partials();
    logic [127:0] word;
    for (int lane = 0; lane < 4; lane++)
      word[32 * lane +: 32] = random_fp32(-12, -6);
    return word;
  endfunction

  // bank contents as the specification predicts them
  logic [127:0] shadow_g [ROWS];
  logic [63:0] shadow_m [ROWS];
  logic [63:0] shadow_w [ROWS];
  bit known_g [ROWS];
  bit known_wm [ROWS];

  // second possible state of a row whose last beat may have been lost in a core reset
  bit alt_on [ROWS];
  logic [127:0] alt_g [ROWS];
  logic [63:0] alt_m [ROWS];
  logic [63:0] alt_w [ROWS];
  bit alt_known_g [ROWS];
  bit alt_known_wm [ROWS];

  typedef struct {
    int edge_index;
    bit is_fill;
    int row;
    logic [127:0] g;
    logic [63:0] m;
    logic [63:0] w;
    bit known_g;
    bit known_wm;
    bit had_alt;
  } history_t;

  history_t history[$];

  function automatic void make_uncertain(input history_t entry);
    int r;
    r = entry.row;
    if (alt_on[r] || entry.had_alt) begin
      if (entry.is_fill || !alt_on[r] || alt_w[r] != shadow_w[r] || alt_m[r] != shadow_m[r])
        known_wm[r] = 1'b0;
      known_g[r] = 1'b0;
      alt_on[r] = 1'b0;
      return;
    end
    alt_on[r] = 1'b1;
    alt_g[r] = entry.g;
    alt_m[r] = entry.m;
    alt_w[r] = entry.w;
    alt_known_g[r] = entry.known_g;
    alt_known_wm[r] = entry.known_wm;
  endfunction

  function automatic logic [127:0] update_row_words(input logic [127:0] g, input logic [63:0] m, input logic [63:0] w,
                                                    input int row, input logic [15:0] beta, input logic [15:0] lr,
                                                    input logic [31:0] key_seed, input logic [31:0] key_step);
    logic [127:0] result;
    logic [31:0] pair;
    for (int lane = 0; lane < 4; lane++) begin
      pair = update_parameter(g[32 * lane +: 32], m[16 * lane +: 16], w[16 * lane +: 16], beta, lr,
                              random_words(key_seed, key_step, row, lane));
      result[64 + 16 * lane +: 16] = pair[31:16];
      result[16 * lane +: 16] = pair[15:0];
    end
    return result;
  endfunction

  function automatic void shadow_update(input int rows, input logic [15:0] beta, input logic [15:0] lr,
                                        input logic [31:0] key_seed, input logic [31:0] key_step);
    logic [127:0] words;
    for (int r = 0; r < rows; r++) begin
      words = update_row_words(shadow_g[r], shadow_m[r], shadow_w[r], r, beta, lr, key_seed, key_step);
      shadow_m[r] = words[127:64];
      shadow_w[r] = words[63:0];
      shadow_g[r] = '0;
      known_wm[r] = known_wm[r] && known_g[r];
      known_g[r] = 1'b1;
      if (alt_on[r]) begin
        words = update_row_words(alt_g[r], alt_m[r], alt_w[r], r, beta, lr, key_seed, key_step);
        alt_m[r] = words[127:64];
        alt_w[r] = words[63:0];
        alt_g[r] = '0;
        alt_known_wm[r] = alt_known_wm[r] && alt_known_g[r];
        alt_known_g[r] = 1'b1;
        if (alt_m[r] == shadow_m[r] && alt_w[r] == shadow_w[r] && alt_known_wm[r] == known_wm[r])
          alt_on[r] = 1'b0;
      end
    end
  endfunction

  function automatic void check_row(input int r, input logic [127:0] data, input string where);
    if (!known_wm[r])
      return;
    if (data == {shadow_m[r], shadow_w[r]}) begin
      if (alt_on[r] && {alt_m[r], alt_w[r]} != data)
        alt_on[r] = 1'b0;
      return;
    end
    if (alt_on[r] && alt_known_wm[r] && data == {alt_m[r], alt_w[r]}) begin
      shadow_m[r] = alt_m[r];
      shadow_w[r] = alt_w[r];
      shadow_g[r] = alt_g[r];
      known_g[r] = alt_known_g[r];
      alt_on[r] = 1'b0;
      return;
    end
    fail($sformatf("%s row %0d: got m %016x w %016x, expected m %016x w %016x", where, r,
                   data[127:64], data[63:0], shadow_m[r], shadow_w[r]));
  endfunction

  // reset pins as the bench drives them
  bit core_pin_low = 1'b1;
  real core_fall_time = 0.0;
  real core_rise_time = -1000.0;
  int core_fall_edge = 0;
  bit cfg_pin_low = 1'b1;
  real cfg_fall_time = 0.0;
  real cfg_rise_time = -1000.0;

  // the logic behind the core ports is surely in reset
  function automatic bit core_quiet(input real now);
    if (now < core_fall_time + 4.0 * core_period)
      return 1'b0;
    if (core_pin_low)
      return 1'b1;
    return now <= core_rise_time + 2.0 * core_period;
  endfunction

  function automatic bit core_near_reset(input real now);
    return core_pin_low || now <= core_rise_time + 4.0 * core_period;
  endfunction

  function automatic bit cfg_quiet(input real now);
    if (now < cfg_fall_time + 4.0 * CFG_PERIOD_NS)
      return 1'b0;
    if (cfg_pin_low)
      return 1'b1;
    return now <= cfg_rise_time + 2.0 * CFG_PERIOD_NS;
  endfunction

  function automatic bit near_clock_edge(input real now);
    real x;
    real frac;
    x = now / (core_period / 2.0);
    frac = (x - $floor(x)) * core_period / 2.0;
    if (frac < 0.02 || core_period / 2.0 - frac < 0.02)
      return 1'b1;
    x = (now - cfg_phase) / (CFG_PERIOD_NS / 2.0);
    frac = (x - $floor(x)) * CFG_PERIOD_NS / 2.0;
    return frac < 0.02 || CFG_PERIOD_NS / 2.0 - frac < 0.02;
  endfunction

  task automatic clear_of_edges();
    while (near_clock_edge($realtime))
      #0.013;
  endtask

  // core side state shared by the monitor and the tests
  int core_edge = 0;
  bit core_judge = 1'b0;
  bit cfg_judge = 1'b0;
  bit grad_taken = 1'b0;
  bit fill_taken = 1'b0;
  bit weight_taken = 1'b0;
  bit drain_taken = 1'b0;
  bit settled = 1'b0;
  logic [2:0] settled_mode = MODE_IDLE;
  logic [2:0] core_mode = MODE_IDLE;
  int grad_accepted = 0;
  int fill_accepted = 0;
  int weight_accepted = 0;
  int weight_answered = 0;
  int weight_ready_falls = 0;
  int last_transfer_edge = -1000;
  bit weight_ready_prev = 1'b0;
  bit fill_ready_prev = 1'b0;
  bit fill_taken_prev = 1'b0;
  int weight_ready_due = 0;
  int fill_last_edge = 0;
  int drain_transfers = 0;
  logic [2:0] request_code = MODE_IDLE;
  logic [2:0] request_old = MODE_IDLE;
  bit grad_record = 1'b0;
  int grad_edges[$];

  typedef struct {
    int edge_index;
    int row;
    bit check;
    logic [63:0] expect_a;
    logic [63:0] expect_b;
    bit optional;
  } weight_pending_t;

  weight_pending_t weight_pending[$];

  bit drain_active = 1'b0;
  bit drain_seen = 1'b0;
  bit drain_steady = 1'b0;
  int drain_next = 0;
  int drain_last_edge = -1;
  bit drain_prev_valid = 1'b0;
  bit drain_prev_taken = 1'b0;
  logic [8:0] drain_prev_row = '0;
  logic [127:0] drain_prev_data = '0;

  bit update_armed = 1'b0;
  bit update_started = 1'b0;
  bit update_applied = 1'b0;
  int update_low = 0;
  int update_measured = -1;
  logic [31:0] request_seed = '0;
  logic [31:0] request_step = '0;
  logic [15:0] request_beta = '0;
  logic [15:0] request_lr = '0;

  function automatic void accept_grad();
    history_t entry;
    int r;
    r = int'(grad_row);
    entry = '{edge_index: core_edge, is_fill: 1'b0, row: r, g: shadow_g[r], m: shadow_m[r], w: shadow_w[r],
              known_g: known_g[r], known_wm: known_wm[r], had_alt: alt_on[r]};
    history.push_back(entry);
    for (int lane = 0; lane < 4; lane++) begin
      shadow_g[r][32 * lane +: 32] = fp32_add(shadow_g[r][32 * lane +: 32], grad_data[32 * lane +: 32]);
      if (alt_on[r])
        alt_g[r][32 * lane +: 32] = fp32_add(alt_g[r][32 * lane +: 32], grad_data[32 * lane +: 32]);
    end
    grad_accepted++;
    if (grad_record)
      grad_edges.push_back(core_edge);
    if (core_pin_low)
      make_uncertain(entry);
  endfunction

  function automatic void accept_fill();
    history_t entry;
    int r;
    r = int'(fill_row);
    entry = '{edge_index: core_edge, is_fill: 1'b1, row: r, g: shadow_g[r], m: shadow_m[r], w: shadow_w[r],
              known_g: known_g[r], known_wm: known_wm[r], had_alt: alt_on[r]};
    history.push_back(entry);
    shadow_w[r] = fill_data[63:0];
    shadow_m[r] = fill_data[127:64];
    shadow_g[r] = '0;
    known_g[r] = 1'b1;
    known_wm[r] = 1'b1;
    alt_on[r] = 1'b0;
    fill_accepted++;
    if (core_pin_low && core_edge > core_fall_edge + FILL_RESET_EDGES)
      make_uncertain(entry);
  endfunction

  function automatic void accept_weight();
    weight_pending_t entry;
    int r;
    r = int'(weight_req_row);
    entry.edge_index = core_edge;
    entry.row = r;
    entry.check = known_wm[r] && !(alt_on[r] && !alt_known_wm[r]);
    entry.expect_a = shadow_w[r];
    entry.expect_b = alt_on[r] ? alt_w[r] : shadow_w[r];
    entry.optional = core_pin_low;
    weight_pending.push_back(entry);
    weight_accepted++;
  endfunction

  // beats and requests that a falling core reset may cut short
  function automatic void core_reset_asserted();
    foreach (history[i])
      if (!history[i].is_fill && history[i].edge_index > core_fall_edge - (ACCUMULATE_LATENCY - 1))
        make_uncertain(history[i]);
    foreach (weight_pending[i])
      if (weight_pending[i].edge_index + WEIGHT_LATENCY > core_fall_edge + 2)
        weight_pending[i].optional = 1'b1;
    settled = 1'b0;
    update_armed = 1'b0;
    drain_active = 1'b0;
  endfunction

  function automatic void check_weight_response();
    weight_pending_t entry;
    while (weight_pending.size() > 0 && weight_pending[0].edge_index + WEIGHT_LATENCY < core_edge)
      void'(weight_pending.pop_front());
    if (weight_pending.size() > 0 && weight_pending[0].edge_index + WEIGHT_LATENCY == core_edge) begin
      entry = weight_pending.pop_front();
      if (weight_rsp_valid) begin
        weight_answered++;
        if (entry.check && weight_rsp_data != entry.expect_a && weight_rsp_data != entry.expect_b)
          fail($sformatf("weight read of row %0d: got %016x, expected %016x", entry.row, weight_rsp_data,
                         entry.expect_a));
      end else if (!entry.optional) begin
        fail($sformatf("no weight response 4 cycles after the request for row %0d", entry.row));
      end
    end else if (weight_rsp_valid) begin
      fail("weight_rsp_valid without a request accepted 4 cycles earlier");
    end
  endfunction

  function automatic void check_drain(input real now);
    bit near;
    near = core_near_reset(now);
    if (drain_prev_valid && !drain_prev_taken && !near) begin
      if (!drain_valid)
        fail($sformatf("drain_valid fell before row %0d was taken", drain_prev_row));
      else if (drain_row != drain_prev_row || drain_data != drain_prev_data)
        fail($sformatf("drain beat of row %0d changed before it was taken", drain_prev_row));
    end
    if (drain_valid && !near) begin
      if (!drain_active)
        fail($sformatf("drain_valid outside a drain pass (drain_row %0d)", drain_row));
      else
        drain_seen = 1'b1;
    end
    if (drain_active && drain_seen && (grad_ready || fill_ready || weight_req_ready))
      fail("grad_ready, fill_ready or weight_req_ready during a drain pass");
    if (drain_taken && drain_active) begin
      if (int'(drain_row) != drain_next)
        fail($sformatf("drain sent row %0d where row %0d was due", drain_row, drain_next));
      else
        check_row(drain_next, drain_data, "drain");
      if (drain_steady && drain_last_edge >= 0 && core_edge != drain_last_edge + 1)
        fail($sformatf("drain left %0d cycles without a beat while drain_ready was held",
                       core_edge - drain_last_edge - 1));
      drain_last_edge = core_edge;
      drain_next++;
      if (drain_next == ROWS)
        drain_active = 1'b0;
    end
    drain_prev_valid = drain_valid;
    drain_prev_taken = drain_taken;
    drain_prev_row = drain_row;
    drain_prev_data = drain_data;
  endfunction

  function automatic void check_mode_ports(input real now);
    if (!settled || core_near_reset(now))
      return;
    case (settled_mode)
      MODE_IDLE: begin
        if (!weight_req_ready)
          fail("weight_req_ready is 0 in idle");
        if (grad_ready || fill_ready)
          fail("grad_ready or fill_ready is 1 in idle");
      end
      MODE_ACCUMULATE: begin
        if (!weight_req_ready)
          fail("weight_req_ready is 0 in accumulate");
        if (fill_ready)
          fail("fill_ready is 1 in accumulate");
      end
      MODE_FILL: begin
        if (!fill_ready)
          fail("fill_ready is 0 in fill");
        if (grad_ready || weight_req_ready)
          fail("grad_ready or weight_req_ready is 1 in fill");
      end
      default: ;
    endcase
  endfunction

  // a change out of fill waits for a beat taken at the last edge with fill_ready high
  function automatic void check_fill_change(input real now);
    if (core_near_reset(now)) begin
      weight_ready_due = 0;
      return;
    end
    if (fill_ready_prev && !fill_ready && (request_code == MODE_IDLE || request_code == MODE_ACCUMULATE)) begin
      fill_last_edge = core_edge - 1;
      weight_ready_due = fill_last_edge + (fill_taken_prev ? 4 : 3);
    end
    if (weight_ready_due == 0)
      return;
    if (weight_req_ready != (core_edge == weight_ready_due))
      fail($sformatf("weight_req_ready %0d at L + %0d after the change from fill, expected 1 first at L + %0d",
                     weight_req_ready, core_edge - fill_last_edge, weight_ready_due - fill_last_edge));
    if (weight_req_ready || core_edge >= weight_ready_due)
      weight_ready_due = 0;
  endfunction

  function automatic void count_update_pass();
    if (!update_armed)
      return;
    if (!weight_req_ready) begin
      update_low++;
      update_started = 1'b1;
      if (grad_ready || fill_ready)
        fail("grad_ready or fill_ready during an update pass");
    end else if (update_started) begin
      // the block is back in idle and may answer weight reads before done crosses over
      update_armed = 1'b0;
      update_measured = update_low;
      shadow_update(ROWS, request_beta, request_lr, request_seed, request_step);
      update_applied = 1'b1;
    end
  endfunction

  always @(posedge clk_core) begin
    real now;
    now = $realtime;
    core_edge = core_edge + 1;
    grad_taken = grad_valid && grad_ready;
    fill_taken = fill_valid && fill_ready;
    weight_taken = weight_req_valid && weight_req_ready;
    drain_taken = drain_valid && drain_ready;
    if (core_judge) begin
      // no transfer at the edge at which the core reset takes effect, the third after the pin falls
      if (core_pin_low && core_edge >= core_fall_edge + 3 &&
          (grad_ready || fill_ready || weight_req_ready || drain_valid || weight_rsp_valid))
        fail($sformatf("core port active %0d edges after rst_core_n fell (grad_ready %0d fill_ready %0d weight_req_ready %0d drain_valid %0d weight_rsp_valid %0d)",
                       core_edge - core_fall_edge, grad_ready, fill_ready, weight_req_ready, drain_valid, weight_rsp_valid));
      if (core_quiet(now) && (grad_ready || fill_ready || weight_req_ready || drain_valid || weight_rsp_valid))
        fail($sformatf("core port active in reset (grad_ready %0d fill_ready %0d weight_req_ready %0d drain_valid %0d weight_rsp_valid %0d)",
                       grad_ready, fill_ready, weight_req_ready, drain_valid, weight_rsp_valid));
      if (weight_ready_prev && !weight_req_ready)
        weight_ready_falls++;
      check_weight_response();
      check_drain(now);
      check_mode_ports(now);
      count_update_pass();
      check_fill_change(now);
      if (grad_taken)
        accept_grad();
      if (fill_taken)
        accept_fill();
      if (weight_taken)
        accept_weight();
    end
    if (grad_taken || fill_taken || weight_taken)
      last_transfer_edge = core_edge;
    if (drain_taken)
      drain_transfers++;
    weight_ready_prev = weight_req_ready;
    fill_ready_prev = fill_ready;
    fill_taken_prev = fill_taken;
    while (history.size() > 0 && history[0].edge_index < core_edge - 32)
      void'(history.pop_front());
  end

  bit cfg_ack_prev = 1'b0;

  always @(posedge clk_cfg) begin
    real now;
    now = $realtime;
    if (cfg_judge) begin
      if (cfg_quiet(now) && cfg_ack)
        fail("cfg_ack while the register port is in reset");
      if (!cfg_ack && cfg_rdata != 32'h0)
        fail($sformatf("cfg_rdata is %08x while cfg_ack is 0", cfg_rdata));
      if (cfg_ack && cfg_ack_prev)
        fail("cfg_ack high in two consecutive cycles");
      if (cfg_ack && !cfg_req)
        fail("cfg_ack without cfg_req");
    end
    cfg_ack_prev = cfg_ack;
  end

  // port traffic
  typedef struct {
    bit valid;
    logic [8:0] row;
    logic [127:0] data;
  } beat_t;

  beat_t grad_queue[$];
  beat_t fill_queue[$];
  int weight_rate = 0;
  int drain_rate = 100;

  always @(negedge clk_core) begin
    beat_t next;
    if (grad_taken || !grad_valid) begin
      if (grad_queue.size() > 0) begin
        next = grad_queue.pop_front();
        grad_valid = next.valid;
        grad_row = next.valid ? next.row : 9'($urandom);
        grad_data = next.valid ? next.data : {$urandom, $urandom, $urandom, $urandom};
      end else begin
        grad_valid = 1'b0;
        grad_row = 9'($urandom);
        grad_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  always @(negedge clk_core) begin
    beat_t next;
    if (fill_taken || !fill_valid) begin
      if (fill_queue.size() > 0) begin
        next = fill_queue.pop_front();
        fill_valid = next.valid;
        fill_row = next.valid ? next.row : 9'($urandom);
        fill_data = next.valid ? next.data : {$urandom, $urandom, $urandom, $urandom};
      end else begin
        fill_valid = 1'b0;
        fill_row = 9'($urandom);
        fill_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  always @(negedge clk_core) begin
    if (weight_taken || !weight_req_valid) begin
      weight_req_valid = $urandom_range(99) < weight_rate;
      weight_req_row = 9'($urandom);
    end
  end

  always @(negedge clk_core)
    drain_ready = $urandom_range(99) < drain_rate;

  task automatic push_grad(input int row, input logic [127:0] data, input int gap);
    repeat (gap)
      grad_queue.push_back('{valid: 1'b0, row: 9'h0, data: 128'h0});
    grad_queue.push_back('{valid: 1'b1, row: 9'(row), data: data});
  endtask

  task automatic push_fill(input int row, input logic [127:0] data, input int gap);
    repeat (gap)
      fill_queue.push_back('{valid: 1'b0, row: 9'h0, data: 128'h0});
    fill_queue.push_back('{valid: 1'b1, row: 9'(row), data: data});
  endtask

  task automatic wait_grad_sent(input int limit);
    int cycles;
    cycles = 0;
    while (grad_queue.size() != 0 || grad_valid) begin
      @(negedge clk_core);
      #0.1;
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("gradient beats not taken within %0d cycles (%0d left)", limit, grad_queue.size()));
        flush_grad();
        return;
      end
    end
  endtask

  task automatic wait_fill_sent(input int limit);
    int cycles;
    cycles = 0;
    while (fill_queue.size() != 0 || fill_valid) begin
      @(negedge clk_core);
      #0.1;
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("fill beats not taken within %0d cycles (%0d left)", limit, fill_queue.size()));
        flush_fill();
        return;
      end
    end
  endtask

  // drops the offered beat before the next edge
  task automatic flush_grad();
    @(negedge clk_core);
    #(core_period / 4.0);
    grad_queue.delete();
    grad_valid = 1'b0;
  endtask

  task automatic flush_fill();
    @(negedge clk_core);
    #(core_period / 4.0);
    fill_queue.delete();
    fill_valid = 1'b0;
  endtask

  task automatic stop_weights();
    weight_rate = 0;
    @(negedge clk_core);
    #(core_period / 4.0);
    weight_req_valid = 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles)
      @(negedge clk_core);
  endtask

  // the beats pushed after this are offered from a known edge, phase_shift cycles later
  task automatic start_traffic();
    @(negedge clk_core);
    #0.1;
    repeat (phase_shift)
      @(negedge clk_core);
    #0.1;
  endtask

  // register contents as written
  logic [31:0] reg_seed = '0;
  logic [31:0] reg_step = '0;
  logic [15:0] reg_beta = '0;
  logic [15:0] reg_lr = '0;
  logic [2:0] reg_mode = MODE_IDLE;

  // resets
  task automatic drive_core_reset(input bit level);
    rst_core_n = level;
    if (!level) begin
      core_pin_low = 1'b1;
      core_fall_time = $realtime;
      core_fall_edge = core_edge;
      core_reset_asserted();
    end else begin
      core_pin_low = 1'b0;
      core_rise_time = $realtime;
    end
  endtask

  task automatic drive_cfg_reset(input bit level);
    rst_cfg_n = level;
    if (!level) begin
      cfg_pin_low = 1'b1;
      cfg_fall_time = $realtime;
      reg_seed = '0;
      reg_step = '0;
      reg_beta = '0;
      reg_lr = '0;
      reg_mode = MODE_IDLE;
    end else begin
      cfg_pin_low = 1'b0;
      cfg_rise_time = $realtime;
    end
  endtask

  task automatic pulse_resets(input bit core, input bit cfg, input real length);
    clear_of_edges();
    if (core)
      drive_core_reset(1'b0);
    if (cfg)
      drive_cfg_reset(1'b0);
    #(length);
    clear_of_edges();
    if (core)
      drive_core_reset(1'b1);
    if (cfg)
      drive_cfg_reset(1'b1);
  endtask

  // register port
  real cfg_completed_at = 0.0;

  task automatic cfg_access(input bit write, input logic [3:0] address, input logic [31:0] data, input bit hold,
                            output logic [31:0] rdata, output bit completed);
    int edges;
    real raised;
    bit strict;
    @(negedge clk_cfg);
    raised = $realtime;
    strict = !cfg_pin_low && raised > cfg_rise_time + 4.0 * CFG_PERIOD_NS;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : $urandom;
    completed = 1'b0;
    rdata = '0;
    edges = 0;
    while (!completed) begin
      @(posedge clk_cfg);
      edges++;
      if (cfg_ack) begin
        completed = 1'b1;
        rdata = cfg_rdata;
        cfg_completed_at = $realtime;
      end else if (cfg_pin_low && cfg_quiet($realtime)) begin
        break;
      end else if (edges > 16) begin
        fail($sformatf("no cfg_ack within 16 cycles (offset %0d)", address));
        break;
      end
    end
    if (completed && strict && cfg_fall_time < raised && edges != 2)
      fail($sformatf("cfg_ack came %0d cycles after cfg_req instead of 2", edges));
    if (completed && edges < 2)
      fail("cfg_ack in the first cycle of a request");
    if (!hold || !completed) begin
      @(negedge clk_cfg);
      cfg_req = 1'b0;
      cfg_write = 1'b0;
      cfg_addr = 4'($urandom);
      cfg_wdata = $urandom;
    end
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    cfg_access(1'b1, address, data, 1'b0, unused, completed);
    if (!completed)
      fail($sformatf("write to offset %0d not acknowledged", address));
    case (address)
      REG_SEED: reg_seed = data;
      REG_STEP: reg_step = data;
      REG_BETA: reg_beta = data[15:0];
      REG_LR: reg_lr = data[15:0];
      default: ;
    endcase
  endtask

  task automatic read_register(input logic [3:0] address, output logic [31:0] data);
    bit completed;
    cfg_access(1'b0, address, 32'h0, 1'b0, data, completed);
    if (!completed)
      fail($sformatf("read of offset %0d not acknowledged", address));
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("offset %0d reads %08x, expected %08x", address, value, expected));
  endtask

  function automatic void check_status_format(input logic [31:0] status);
    if (status[15:8] != 0 || status[31:25] != 0)
      fail($sformatf("STATUS %08x has reserved bits set", status));
  endfunction

  task automatic write_operands(input logic [31:0] key_seed, input logic [31:0] key_step, input logic [15:0] beta,
                                input logic [15:0] lr);
    write_register(REG_SEED, key_seed);
    write_register(REG_STEP, key_step);
    write_register(REG_BETA, {16'h0, beta});
    write_register(REG_LR, {16'h0, lr});
  endtask

  task automatic clear_flags();
    write_register(REG_STATUS, 32'h70);
  endtask

  // mode requests
  bit request_timed = 1'b0;
  real mode_written_at = 0.0;
  bit change_timed = 1'b0;
  int change_minimum = CHANGE_LATENCY_MIN;

  // no transfer offered or in flight, except fill beats in fill mode
  function automatic bit change_time_defined(input real now);
    bit from_fill;
    from_fill = core_mode == MODE_FILL;
    if (grad_queue.size() != 0 || grad_valid)
      return 1'b0;
    if (!from_fill && (fill_queue.size() != 0 || fill_valid))
      return 1'b0;
    if (weight_rate != 0 || weight_req_valid)
      return 1'b0;
    if (!from_fill && core_edge - last_transfer_edge <= ACCUMULATE_LATENCY)
      return 1'b0;
    return !core_near_reset(now) && !cfg_pin_low && now > cfg_rise_time + 4.0 * CFG_PERIOD_NS;
  endfunction

  task automatic start_mode(input logic [2:0] code, input logic [31:0] word, input bit hold, input bit timed);
    logic [31:0] unused;
    bit completed;
    request_code = code;
    request_old = core_mode;
    request_seed = reg_seed;
    request_step = reg_step;
    request_beta = reg_beta;
    request_lr = reg_lr;
    request_timed = timed;
    settled = 1'b0;
    if (code == MODE_DRAIN) begin
      drain_next = 0;
      drain_transfers = 0;
      drain_seen = 1'b0;
      drain_last_edge = -1;
      drain_steady = drain_rate >= 100;
      drain_active = 1'b1;
    end
    if (code == MODE_UPDATE) begin
      update_started = 1'b0;
      update_applied = 1'b0;
      update_low = 0;
      update_measured = -1;
      update_armed = 1'b1;
    end
    cfg_access(1'b1, REG_MODE, word, hold, unused, completed);
    if (!completed)
      fail($sformatf("MODE write of %0d not acknowledged", code));
    reg_mode = code;
    mode_written_at = cfg_completed_at;
    change_minimum = code == request_old ? CURRENT_LATENCY_MIN : CHANGE_LATENCY_MIN;
    change_timed = completed && (code == MODE_IDLE || code == MODE_ACCUMULATE || code == MODE_FILL)
                   && change_time_defined($realtime);
  endtask

  task automatic finish_mode(input bit gap, input int limit);
    logic [31:0] status;
    logic [2:0] final_mode;
    bit completed;
    bit in_pass;
    int last_row;
    int reads;
    int elapsed;
    final_mode = (request_code == MODE_UPDATE || request_code == MODE_DRAIN) ? MODE_IDLE : request_code;
    in_pass = 1'b0;
    last_row = 0;
    reads = 0;
    forever begin
      cfg_access(1'b0, REG_STATUS, 32'h0, !gap, status, completed);
      reads++;
      check_status_format(status);

      // a read returns the state from before the edge that first sees it, one or two cycles behind busy itself
      elapsed = int'((cfg_completed_at - mode_written_at) / CFG_PERIOD_NS);
      if (change_timed && status[BUSY] && elapsed >= CHANGE_LATENCY_MAX + 2)
        fail($sformatf("busy still 1 %0d cycles after the MODE write of %0d", elapsed, request_code));
      if (change_timed && !status[BUSY] && elapsed <= change_minimum + 1)
        fail($sformatf("busy 0 only %0d cycles after the MODE write of %0d", elapsed, request_code));

      if (status[REFUSED] || status[ABORTED] || status[CORE_RESET])
        fail($sformatf("STATUS %08x after the MODE write of %0d: refused, aborted or core_reset set", status,
                       request_code));
      if (status[BUSY] && !status[DONE]) begin
        if (status[2:0] != request_old && status[2:0] != request_code && status[2:0] != final_mode)
          fail($sformatf("STATUS mode %0d while changing from %0d to %0d", status[2:0], request_old, request_code));
        if ((request_code == MODE_UPDATE || request_code == MODE_DRAIN) && status[2:0] == request_code) begin
          if (in_pass && int'(status[24:16]) < last_row && status[24:16] != 0)
            fail($sformatf("next_row went back from %0d to %0d", last_row, status[24:16]));
          in_pass = 1'b1;
          last_row = int'(status[24:16]);
        end
      end else if (!status[BUSY] && status[DONE]) begin
        if (status[2:0] != final_mode)
          fail($sformatf("STATUS mode %0d with done, expected %0d", status[2:0], final_mode));
        break;
      end else begin
        fail($sformatf("torn STATUS %08x (busy %0d done %0d) after the MODE write of %0d", status, status[BUSY],
                       status[DONE], request_code));
        if (!status[BUSY])
          break;
      end
      if (reads >= limit) begin
        fail($sformatf("MODE change to %0d not done after %0d STATUS reads", request_code, reads));
        break;
      end
    end
    if (cfg_req) begin
      @(negedge clk_cfg);
      cfg_req = 1'b0;
    end
    core_mode = final_mode;
    change_timed = 1'b0;
    if (request_code == MODE_UPDATE) begin
      if (status[24:16] != 0)
        fail($sformatf("next_row %0d after a complete update pass", status[24:16]));
      if (!update_applied)
        fail("update pass done without weight_req_ready rising again");
      if (request_timed) begin
        if (update_measured != ROWS + UPDATE_OVERHEAD)
          fail($sformatf("update pass held weight_req_ready low for %0d cycles, expected %0d", update_measured,
                         ROWS + UPDATE_OVERHEAD));
      end
      update_armed = 1'b0;
    end
    if (request_code == MODE_DRAIN) begin
      if (drain_next != ROWS)
        fail($sformatf("drain pass done after %0d rows", drain_next));
      if (status[24:16] != 0)
        fail($sformatf("next_row %0d after a complete drain pass", status[24:16]));
      drain_active = 1'b0;
    end
    settled_mode = final_mode;
    settled = 1'b1;
  endtask

  // the pass length is specified from idle, or from accumulate with no beat in flight
  function automatic bit length_defined();
    return core_mode == MODE_IDLE || (core_mode == MODE_ACCUMULATE && grad_queue.size() == 0 && !grad_valid);
  endfunction

  task automatic request_mode(input logic [2:0] code);
    start_mode(code, {29'h0, code}, 1'b1, code == MODE_UPDATE && length_defined());
    finish_mode(1'b0, (code == MODE_UPDATE || code == MODE_DRAIN) ? 400 : 60);
  endtask

  task automatic request_mode_spaced(input logic [2:0] code);
    start_mode(code, {29'h0, code}, 1'b0, code == MODE_UPDATE && length_defined());
    finish_mode(1'b1, (code == MODE_UPDATE || code == MODE_DRAIN) ? 300 : 40);
  endtask

  function automatic logic [2:0] other_mode(input logic [2:0] current);
    logic [2:0] choice;
    do
      case ($urandom_range(2))
        0: choice = MODE_IDLE;
        1: choice = MODE_ACCUMULATE;
        default: choice = MODE_FILL;
      endcase
    while (choice == current);
    return choice;
  endfunction

  // fill helpers
  task automatic fill_random();
    request_mode(MODE_FILL);
    for (int r = 0; r < ROWS; r++)
      push_fill(r, random_fill_word(), 0);
    wait_fill_sent(4 * ROWS);
  endtask

  // generated cases
  logic [31:0] case_ops [0:13];
  logic [127:0] case_image [0:ROWS - 1];
  logic [143:0] case_grad [0:2047];

  task automatic compare_case_gradients(input string file);
    int mismatches;
    int first;
    $readmemh(file, case_image);
    mismatches = 0;
    first = -1;
    for (int r = 0; r < ROWS; r++)
      if (known_g[r] && shadow_g[r] != case_image[r]) begin
        mismatches++;
        if (first < 0)
          first = r;
      end
    if (mismatches != 0)
      fail($sformatf("bench gradient sums differ from %s in %0d rows, first row %0d: %032x against %032x", file,
                     mismatches, first, shadow_g[first], case_image[first]));
  endtask

  task automatic compare_case_image(input string file);
    int mismatches;
    int first;
    $readmemh(file, case_image);
    mismatches = 0;
    first = -1;
    for (int r = 0; r < ROWS; r++)
      if (known_wm[r] && {shadow_m[r], shadow_w[r]} != case_image[r]) begin
        mismatches++;
        if (first < 0)
          first = r;
      end
    if (mismatches != 0)
      fail($sformatf("bench update results differ from %s in %0d rows, first row %0d: %032x against %032x", file,
                     mismatches, first, {shadow_m[first], shadow_w[first]}, case_image[first]));
  endtask

  real accumulate_figure = 0.0;
  real update_figure = 0.0;

  task automatic run_case(input string name, input bit measure);
    string path;
    int beats;
    int passes;
    int first;
    int last;
    int in_window;
    path = {"tests/cases/", name};
    for (int i = 0; i < 14; i++)
      case_ops[i] = '0;
    $readmemh({path, "_ops.hex"}, case_ops);
    $readmemh({path, "_grad.hex"}, case_grad);
    beats = int'(case_ops[0]);
    passes = int'(case_ops[1]);
    if (beats < 1 || beats > 2048 || passes < 1 || passes > 3) begin
      fail($sformatf("%s_ops.hex gives %0d beats and %0d passes", path, beats, passes));
      return;
    end

    // fill
    $readmemh({path, "_fill.hex"}, case_image);
    request_mode(MODE_FILL);
    for (int r = 0; r < ROWS; r++)
      push_fill(r, case_image[r], 0);
    wait_fill_sent(4 * ROWS);

    // accumulate
    request_mode(MODE_ACCUMULATE);
    start_traffic();
    weight_rate = 25;
    grad_edges.delete();
    grad_record = measure;
    for (int i = 0; i < beats; i++)
      push_grad(int'(case_grad[i][136:128]), case_grad[i][127:0], int'(case_grad[i][143:140]));
    wait_grad_sent(8 * beats);
    grad_record = 1'b0;
    stop_weights();
    wait_core(12);
    compare_case_gradients({path, "_gsum.hex"});

    if (measure) begin
      if (grad_edges.size() < 256) begin
        fail("too few gradient beats to measure throughput");
      end else begin
        first = grad_edges[0] + 32;
        last = grad_edges[grad_edges.size() - 1] - 32;
        in_window = 0;
        foreach (grad_edges[i])
          if (grad_edges[i] >= first && grad_edges[i] <= last)
            in_window++;
        accumulate_figure = 4.0 * in_window / ((last - first + 1) * core_period * 1.0e-3);
        $display("FIGURE accumulate_mparams_per_s %0.1f", accumulate_figure);
        if (in_window != last - first + 1)
          fail($sformatf("grad_ready dropped in steady state: %0d beats in %0d cycles", in_window, last - first + 1));
      end
    end

    // update passes, each drained and compared
    for (int pass = 0; pass < passes; pass++) begin
      write_operands(case_ops[2 + 4 * pass], case_ops[3 + 4 * pass], case_ops[4 + 4 * pass][15:0],
                     case_ops[5 + 4 * pass][15:0]);
      request_mode(MODE_UPDATE);
      if (measure && pass == 0 && update_measured > UPDATE_OVERHEAD) begin
        update_figure = 4.0 * (real'(ROWS) / (update_measured - UPDATE_OVERHEAD)) / (core_period * 1.0e-3);
        $display("FIGURE update_mparams_per_s %0.1f", update_figure);
      end
      compare_case_image($sformatf("%s_drain%0d.hex", path, pass + 1));
      drain_rate = measure ? 100 : 80;
      request_mode(MODE_DRAIN);
      drain_rate = 100;
      weight_rate = 50;
      wait_core(40);
      stop_weights();
    end
  endtask

  // same-row returns with operands that expose the gradient sums
  beat_t trace[$];
  int trace_uses [ROWS];
  logic [127:0] trace_sum [ROWS];

  function automatic void trace_add(input int row, input int gap);
    logic [127:0] data;
    for (int lane = 0; lane < 2; lane++)
      data[32 * lane +: 32] = small_integer_fp32(int'($urandom_range(14)) - 7);
    for (int lane = 2; lane < 4; lane++)
      data[32 * lane +: 32] = random_fp32(-3, 3);
    for (int i = 0; i < gap; i++)
      trace.push_back('{valid: 1'b0, row: 9'h0, data: 128'h0});
    trace.push_back('{valid: 1'b1, row: 9'(row), data: data});
    for (int lane = 0; lane < 4; lane++)
      trace_sum[row][32 * lane +: 32] = fp32_add(trace_sum[row][32 * lane +: 32], data[32 * lane +: 32]);
    trace_uses[row]++;
  endfunction

  function automatic int trace_row(input int parity);
    int row;
    do
      row = 2 * int'($urandom_range(ROWS / 2 - 1)) + parity;
    while (trace_uses[row] >= 20);
    return row;
  endfunction

  task automatic run_returns(input int beats);
    logic [127:0] word;
    logic [31:0] sum;
    int row;
    int back;
    trace.delete();
    for (int r = 0; r < ROWS; r++) begin
      trace_uses[r] = 0;
      trace_sum[r] = '0;
    end

    // directed distances, both parities, by filler beats and by idle cycles
    for (int distance = 1; distance <= 6; distance++)
      for (int parity = 0; parity < 2; parity++) begin
        row = trace_row(parity);
        trace_add(row, 0);
        for (int k = 1; k < distance; k++)
          trace_add(trace_row((parity + k) % 2), 0);
        trace_add(row, 0);
        row = trace_row(parity);
        trace_add(row, 0);
        trace_add(row, distance - 1);
      end
    trace_add(6, 0);
    trace_add(6, 2);
    trace_add(2, 0);
    trace_add(6, 0);
    trace_add(6, 2);
    trace_add(0, 0);
    trace_add(2, 0);
    trace_add(2, 2);
    trace_add(1, 0);
    row = trace_row(1);
    for (int k = 0; k < 4; k++)
      trace_add(row, 0);

    // accumulate pipeline cases, each from an empty pipeline
    row = 100;
    trace_add(row, 12);
    trace_add(row + 2, 0);
    trace_add(row, 0);
    row = 110;
    trace_add(row, 12);
    trace_add(row, 1);
    trace_add(row, 0);
    row = 120;
    trace_add(row, 12);
    trace_add(row, 1);
    row = 130;
    trace_add(row, 12);
    trace_add(row + 2, 1);
    trace_add(row, 0);
    row = 140;
    trace_add(row, 12);
    trace_add(row + 1, 0);
    trace_add(row, 0);
    trace_add(row, 0);
    row = 150;
    for (int k = 0; k < 7; k++)
      trace_add(row, k == 0 ? 12 : 0);
    row = 161;
    for (int k = 0; k < 5; k++)
      trace_add(row, k == 0 ? 12 : 0);
    row = 170;
    trace_add(row, 12);
    trace_add(row + 1, 1);
    trace_add(row, 0);
    trace_add(row + 1, 0);

    // random traffic with returns
    while (trace.size() < beats) begin
      back = int'($urandom_range(1, 6));
      if ($urandom_range(99) < 45 && trace.size() >= back && trace[trace.size() - back].valid
          && trace_uses[trace[trace.size() - back].row] < 20)
        trace_add(int'(trace[trace.size() - back].row), $urandom_range(99) < 10 ? 1 : 0);
      else
        trace_add(trace_row(int'($urandom_range(1))), $urandom_range(99) < 10 ? 1 : 0);
    end

    // moments cancel the upper half of lanes 2 and 3 when beta is 1
    request_mode(MODE_FILL);
    for (int r = 0; r < ROWS; r++) begin
      for (int lane = 0; lane < 4; lane++) begin
        sum = trace_sum[r][32 * lane +: 32];
        word[16 * lane +: 16] = random_bf16(-4, 2);
        word[64 + 16 * lane +: 16] = lane < 2 ? 16'h0000 : {~sum[31], sum[30:16]};
      end
      push_fill(r, word, 0);
    end
    wait_fill_sent(4 * ROWS);

    request_mode(MODE_ACCUMULATE);
    start_traffic();
    weight_rate = 30;
    foreach (trace[i])
      grad_queue.push_back(trace[i]);
    wait_grad_sent(8 * beats);
    stop_weights();
    wait_core(12);
    for (int r = 0; r < ROWS; r++)
      if (shadow_g[r] != trace_sum[r])
        fail($sformatf("row %0d accepted partials that differ from the offered ones", r));

    write_operands($urandom, $urandom, 16'h3f80, 16'h3e80);
    request_mode(MODE_UPDATE);
    drain_rate = 100;
    request_mode(MODE_DRAIN);
  endtask

  // runs
  task automatic test_workload();
    run_case("workload", 1'b1);
  endtask

  task automatic test_returns();
    run_case("returns", 1'b0);
    run_returns(600);
  endtask

  task automatic test_specials();
    run_case("specials", 1'b0);
  endtask

  task automatic test_drain();
    int order [ROWS];
    int swap;
    int other;

    // rows in random order with gaps, then repeats where the later beat wins
    request_mode(MODE_FILL);
    for (int r = 0; r < ROWS; r++)
      order[r] = r;
    for (int r = ROWS - 1; r > 0; r--) begin
      other = int'($urandom_range(r));
      swap = order[r];
      order[r] = order[other];
      order[other] = swap;
    end
    for (int r = 0; r < ROWS; r++)
      push_fill(order[r], random_fill_word(), $urandom_range(99) < 20 ? int'($urandom_range(1, 2)) : 0);
    for (int i = 0; i < 96; i++) begin
      other = int'($urandom_range(ROWS - 1));
      push_fill(other, random_fill_word(), 0);
      if (i % 3 == 0)
        push_fill(other, random_fill_word(), 0);
    end
    wait_fill_sent(8 * ROWS);

    // backpressure
    drain_rate = 40;
    request_mode(MODE_DRAIN);

    // changes out of fill with fill_valid held high
    for (int i = 0; i < 4; i++) begin
      request_mode(MODE_FILL);
      for (int k = 0; k < 200; k++)
        push_fill(int'($urandom_range(ROWS - 1)), random_fill_word(), 0);
      wait_core(20 + int'($urandom_range(20)));
      if (i < 2)
        request_mode(i == 0 ? MODE_IDLE : MODE_ACCUMULATE);
      else
        request_mode_spaced(i == 2 ? MODE_IDLE : MODE_ACCUMULATE);
      flush_fill();
    end

    // drain_ready held high
    request_mode(MODE_FILL);
    for (int i = 0; i < 64; i++)
      push_fill(int'($urandom_range(ROWS - 1)), random_fill_word(), 0);
    wait_fill_sent(4 * 64);
    request_mode(MODE_IDLE);
    drain_rate = 100;
    request_mode_spaced(MODE_DRAIN);
  endtask

  task automatic test_weights();
    int accepted_before;

    fill_random();
    request_mode(MODE_IDLE);

    // one request in every cycle in idle
    weight_rate = 100;
    wait_core(4);
    accepted_before = weight_accepted;
    wait_core(64);
    if (weight_accepted - accepted_before != 64)
      fail($sformatf("%0d weight requests accepted in 64 cycles of idle", weight_accepted - accepted_before));

    // accumulate, then to fill with gradient and weight requests held high
    request_mode(MODE_ACCUMULATE);
    for (int i = 0; i < 400; i++)
      push_grad((2 * i) % ROWS + (i % 2), random_partials(), 0);
    wait_core(100);
    request_mode(MODE_FILL);
    flush_grad();

    // fill with fill_valid held high, then to drain
    for (int i = 0; i < 300; i++)
      push_fill(i, random_fill_word(), 0);
    wait_core(60);
    drain_rate = 100;
    request_mode(MODE_DRAIN);
    flush_fill();
    wait_core(20);

    // update from idle with requests in every cycle
    write_operands($urandom, $urandom, 16'h3f66, 16'h3e4d);
    request_mode(MODE_UPDATE);
    wait_core(40);

    // update from accumulate with gradients held high
    request_mode(MODE_ACCUMULATE);
    for (int i = 0; i < 1000; i++)
      push_grad(i % ROWS, random_partials(), 0);
    wait_core(80);
    write_operands($urandom, $urandom, 16'h3f00, 16'h3dcd);
    request_mode(MODE_UPDATE);
    flush_grad();
    wait_core(20);

    drain_rate = 100;
    request_mode(MODE_DRAIN);
    stop_weights();
    wait_core(2 * WEIGHT_LATENCY);
    if (weight_answered != weight_accepted)
      fail($sformatf("%0d weight requests accepted, %0d answered", weight_accepted, weight_answered));
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] seed_a;
    logic [31:0] step_a;
    int falls;

    // reset values
    expect_register(REG_MODE, 32'h0);
    expect_register(REG_SEED, 32'h0);
    expect_register(REG_STEP, 32'h0);
    expect_register(REG_BETA, 32'h0);
    expect_register(REG_LR, 32'h0);
    read_register(REG_STATUS, status);
    check_status_format(status);
    if (status[2:0] != MODE_IDLE || status[BUSY] || status[REFUSED] || status[ABORTED] || status[CORE_RESET])
      fail($sformatf("STATUS %08x after reset", status));

    // plain registers
    write_register(REG_SEED, 32'ha5c3_0f96);
    write_register(REG_STEP, 32'h1234_5678);
    write_register(REG_BETA, 32'hdead_3f80);
    write_register(REG_LR, 32'hbeef_3c23);
    expect_register(REG_SEED, 32'ha5c3_0f96);
    expect_register(REG_STEP, 32'h1234_5678);
    expect_register(REG_BETA, 32'h0000_3f80);
    expect_register(REG_LR, 32'h0000_3c23);
    for (int address = 6; address < 16; address++)
      write_register(4'(address), 32'hffff_ffff);
    for (int address = 6; address < 16; address++)
      expect_register(4'(address), 32'h0);
    expect_register(REG_SEED, 32'ha5c3_0f96);
    expect_register(REG_MODE, 32'h0);

    // codes above 4 are refused
    for (int code = 5; code < 8; code++) begin
      write_register(REG_MODE, 32'(code));
      read_register(REG_STATUS, status);
      if (!status[REFUSED] || status[BUSY])
        fail($sformatf("MODE write of %0d: STATUS %08x, expected refused and not busy", code, status));
      expect_register(REG_MODE, 32'h0);
      write_register(REG_STATUS, 32'h0);
      read_register(REG_STATUS, status);
      if (!status[REFUSED])
        fail("writing 0 to STATUS cleared refused");
      write_register(REG_STATUS, 32'h20);
      read_register(REG_STATUS, status);
      if (status[REFUSED])
        fail("writing 1 to STATUS bit 5 did not clear refused");
    end

    // a request for the current mode, then done cleared by writing 1
    request_mode(MODE_IDLE);
    write_register(REG_STATUS, 32'h10);
    read_register(REG_STATUS, status);
    if (status[DONE])
      fail("writing 1 to STATUS bit 4 did not clear done");

    // unused MODE bits
    start_mode(MODE_ACCUMULATE, 32'hffff_fff9, 1'b1, 1'b0);
    finish_mode(1'b0, 60);
    expect_register(REG_MODE, 32'h1);
    request_mode_spaced(MODE_IDLE);
    request_mode_spaced(MODE_ACCUMULATE);
    request_mode(MODE_FILL);
    request_mode_spaced(MODE_IDLE);

    fill_random();
    request_mode_spaced(MODE_IDLE);

    // writes while busy are refused and keep the old value
    seed_a = $urandom;
    step_a = $urandom;
    write_operands(seed_a, step_a, 16'h3f66, 16'h3e4d);
    start_mode(MODE_UPDATE, {29'h0, MODE_UPDATE}, 1'b0, 1'b1);
    for (int address = 0; address < 6; address++) begin
      if (address == int'(REG_STATUS))
        continue;
      write_register(4'(address), 32'h0000_0003);
      read_register(REG_STATUS, status);
      if (!status[REFUSED] || !status[BUSY])
        fail($sformatf("write to offset %0d during an update pass: STATUS %08x, expected busy and refused", address,
                       status));
      write_register(REG_STATUS, 32'h20);
    end
    reg_seed = seed_a;
    reg_step = step_a;
    reg_beta = 16'h3f66;
    reg_lr = 16'h3e4d;
    expect_register(REG_MODE, {29'h0, MODE_UPDATE});
    expect_register(REG_SEED, seed_a);
    expect_register(REG_STEP, step_a);
    expect_register(REG_BETA, 32'h3f66);
    expect_register(REG_LR, 32'h3e4d);
    finish_mode(1'b1, 300);
    request_mode_spaced(MODE_DRAIN);

    // one pass per request, with no access for 2 us
    write_operands($urandom, $urandom, 16'hbf00, 16'h4000);
    falls = weight_ready_falls;
    start_mode(MODE_UPDATE, {29'h0, MODE_UPDATE}, 1'b0, 1'b1);
    wait_core(1700);
    if (weight_ready_falls - falls != 1)
      fail($sformatf("weight_req_ready fell %0d times after one MODE write of update", weight_ready_falls - falls));
    finish_mode(1'b0, 10);
    request_mode(MODE_DRAIN);
    read_register(REG_STATUS, status);
    if (!status[DONE] || status[BUSY] || status[REFUSED])
      fail($sformatf("STATUS %08x after the drain", status));
    write_register(REG_STATUS, 32'h10);
    read_register(REG_STATUS, value);
    if (value[DONE])
      fail("done not cleared by writing 1");
  endtask

  // status after a reset, polled until the crossing has settled
  task automatic wait_recovered(output logic [31:0] status);
    int reads;
    reads = 0;
    do begin
      read_register(REG_STATUS, status);
      check_status_format(status);
      reads++;
    end while ((status[CORE_RESET] || status[BUSY]) && reads < 40);
    if (status[CORE_RESET] || status[BUSY])
      fail($sformatf("STATUS %08x 40 reads after a reset", status));
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] later;
    logic [31:0] seed_a;
    logic [31:0] step_a;
    int stopped_row;
    int start;

    fill_random();
    request_mode(MODE_ACCUMULATE);

    // reset in accumulate with every port offered
    weight_rate = 100;
    start = int'($urandom_range(ROWS - 1));
    for (int i = 0; i < 200; i++)
      push_grad((start + i) % ROWS, random_partials(), 0);
    for (int i = 0; i < 40; i++)
      push_fill(i, random_fill_word(), 0);
    wait_core(40 + int'($urandom_range(40)));
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    wait_recovered(status);
    if (status[2:0] != MODE_IDLE || status[ABORTED] || status[REFUSED])
      fail($sformatf("STATUS %08x after a core reset in accumulate", status));
    core_mode = MODE_IDLE;
    settled_mode = MODE_IDLE;
    settled = 1'b1;
    wait_core(20);
    flush_grad();
    flush_fill();

    // long reset with core_reset seen and a MODE write refused
    fork
      pulse_resets(1'b1, 1'b0, 160.0);
      begin
        #60.0;
        read_register(REG_STATUS, status);
        if (!status[CORE_RESET] || status[BUSY])
          fail($sformatf("STATUS %08x during a core reset", status));
        write_register(REG_MODE, {29'h0, MODE_FILL});
        read_register(REG_STATUS, status);
        if (!status[REFUSED] || status[BUSY])
          fail($sformatf("MODE write during a core reset: STATUS %08x, expected refused", status));
        expect_register(REG_MODE, {29'h0, reg_mode});
      end
    join
    wait_recovered(status);
    if (status[2:0] != MODE_IDLE)
      fail($sformatf("STATUS %08x after the long core reset", status));
    clear_flags();
    settled = 1'b1;
    wait_core(20);

    // reset in fill with fill_valid held high
    request_mode(MODE_FILL);
    start = int'($urandom_range(ROWS - 1));
    for (int i = 0; i < 150; i++)
      push_fill((start + i) % ROWS, random_fill_word(), 0);
    wait_core(30 + int'($urandom_range(60)));
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    wait_recovered(status);
    if (status[2:0] != MODE_IDLE || status[ABORTED])
      fail($sformatf("STATUS %08x after a core reset in fill", status));
    core_mode = MODE_IDLE;
    settled_mode = MODE_IDLE;
    settled = 1'b1;
    wait_core(10);
    flush_fill();

    // more partials on the kept banks
    request_mode(MODE_ACCUMULATE);
    for (int i = 0; i < 300; i++)
      push_grad(int'($urandom_range(ROWS - 1)), random_partials(), int'($urandom_range(1)));
    wait_grad_sent(2000);
    stop_weights();
    wait_core(12);

    // core reset during the update request, at three points of the pass
    for (int attempt = 0; attempt < 3; attempt++) begin
      seed_a = $urandom;
      step_a = $urandom;
      write_operands(seed_a, step_a, 16'h3f66, 16'h3e4d);
      start_mode(MODE_UPDATE, {29'h0, MODE_UPDATE}, 1'b0, 1'b0);
      while (!update_started)
        @(negedge clk_core);
      wait_core(UPDATE_OVERHEAD + 20 + int'($urandom_range(300)));
      start = update_low;
      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      wait_recovered(status);
      if (!status[ABORTED] || status[DONE] || status[BUSY] || status[2:0] != MODE_IDLE)
        fail($sformatf("STATUS %08x after a core reset in an update pass, expected aborted in idle", status));

      // no pass runs, so next_row must not move
      wait_core(40);
      read_register(REG_STATUS, later);
      stopped_row = int'(later[24:16]);
      if (later[24:16] != status[24:16])
        fail($sformatf("next_row read %0d once core_reset was 0 and %0d 40 cycles later", status[24:16],
                       later[24:16]));
      if (stopped_row == 0 || stopped_row > start + 8)
        fail($sformatf("next_row %0d after a core reset %0d cycles into the pass", stopped_row, start));
      shadow_update(stopped_row, 16'h3f66, 16'h3e4d, seed_a, step_a);
      core_mode = MODE_IDLE;
      settled_mode = MODE_IDLE;
      settled = 1'b1;
      write_register(REG_STATUS, 32'h40);
      read_register(REG_STATUS, status);
      if (status[ABORTED])
        fail("writing 1 to STATUS bit 6 did not clear aborted");
    end

    // core reset in a drain pass, with every port offered as it ends
    drain_rate = 70;
    start_mode(MODE_DRAIN, {29'h0, MODE_DRAIN}, 1'b0, 1'b0);
    start = 40 + int'($urandom_range(400));
    while (drain_next < start)
      @(negedge clk_core);
    weight_rate = 100;
    for (int i = 0; i < 20; i++) begin
      push_grad(int'($urandom_range(ROWS - 1)), random_partials(), 0);
      push_fill(int'($urandom_range(ROWS - 1)), random_fill_word(), 0);
    end
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    core_mode = MODE_IDLE;
    settled_mode = MODE_IDLE;
    settled = 1'b1;
    wait_recovered(status);
    if (!status[ABORTED] || status[DONE] || status[2:0] != MODE_IDLE)
      fail($sformatf("STATUS %08x after a core reset in a drain pass, expected aborted in idle", status));
    if (int'(status[24:16]) != drain_transfers % ROWS)
      fail($sformatf("next_row %0d after a core reset in a drain pass that handed over %0d rows", status[24:16],
                     drain_transfers));
    clear_flags();
    flush_grad();
    flush_fill();
    stop_weights();
    drain_rate = 100;

    // a new request is accepted and completes
    write_operands($urandom, $urandom, 16'h3f00, 16'h3f80);
    request_mode(MODE_UPDATE);
    request_mode(MODE_DRAIN);
  endtask

  task automatic test_cfg_reset();
    logic [31:0] status;
    logic [31:0] value;
    bit completed;
    int reads;

    fill_random();
    write_operands($urandom, $urandom, 16'h3f66, 16'h3e4d);
    request_mode(MODE_ACCUMULATE);

    // reset in accumulate traffic, a read in the first cycle after it
    weight_rate = 50;
    for (int i = 0; i < 300; i++)
      push_grad(int'($urandom_range(ROWS - 1)), random_partials(), 0);
    wait_core(50);
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    cfg_access(1'b0, REG_SEED, 32'h0, 1'b0, value, completed);
    if (!completed || value != 0)
      fail($sformatf("SEED read right after a cfg reset: completed %0d value %08x", completed, value));
    expect_register(REG_STEP, 32'h0);
    expect_register(REG_BETA, 32'h0);
    expect_register(REG_LR, 32'h0);
    expect_register(REG_MODE, 32'h0);
    reads = 0;
    do begin
      read_register(REG_STATUS, status);
      reads++;
    end while (status[2:0] != MODE_ACCUMULATE && reads < 20);
    if (status[2:0] != MODE_ACCUMULATE || status[BUSY] || status[REFUSED] || status[ABORTED])
      fail($sformatf("STATUS %08x after a cfg reset in accumulate", status));
    wait_grad_sent(2000);
    stop_weights();
    wait_core(12);

    // cfg reset in an update pass, then MODE = idle at once waits for the pass
    write_operands($urandom, $urandom, 16'h3f80, 16'h3e80);
    start_mode(MODE_UPDATE, {29'h0, MODE_UPDATE}, 1'b0, 1'b1);
    while (!update_started)
      @(negedge clk_core);
    wait_core(100 + int'($urandom_range(200)));
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    request_old = MODE_UPDATE;
    request_code = MODE_IDLE;
    cfg_access(1'b1, REG_MODE, {29'h0, MODE_IDLE}, 1'b1, value, completed);
    if (!completed)
      fail("MODE write right after a cfg reset not acknowledged");
    reg_mode = MODE_IDLE;
    finish_mode(1'b0, 300);
    if (!update_applied || update_measured != ROWS + UPDATE_OVERHEAD)
      fail($sformatf("update pass with a cfg reset held weight_req_ready low for %0d cycles", update_measured));
    request_mode(MODE_DRAIN);

    // the same with MODE = update: a second pass with the reset operands
    write_operands($urandom, $urandom, 16'h3f66, 16'h3e4d);
    start_mode(MODE_UPDATE, {29'h0, MODE_UPDATE}, 1'b0, 1'b1);
    while (!update_started)
      @(negedge clk_core);
    wait_core(100 + int'($urandom_range(200)));
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    request_old = MODE_UPDATE;
    request_code = MODE_UPDATE;
    cfg_access(1'b1, REG_MODE, {29'h0, MODE_UPDATE}, 1'b0, value, completed);
    if (!completed)
      fail("MODE write right after a cfg reset not acknowledged");
    reg_mode = MODE_UPDATE;
    reads = 0;
    while (!update_applied && reads < 2000) begin
      @(negedge clk_core);
      reads++;
    end
    if (update_measured != ROWS + UPDATE_OVERHEAD)
      fail($sformatf("update pass with a cfg reset held weight_req_ready low for %0d cycles", update_measured));
    request_seed = '0;
    request_step = '0;
    request_beta = '0;
    request_lr = '0;
    update_started = 1'b0;
    update_applied = 1'b0;
    update_low = 0;
    update_measured = -1;
    update_armed = 1'b1;
    finish_mode(1'b0, 400);
    request_mode(MODE_DRAIN);

    // cfg_req held through a cfg reset
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = REG_MODE;
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    reads = 0;
    while (!cfg_ack && reads < 8) begin
      @(posedge clk_cfg);
      reads++;
    end
    if (!cfg_ack || $realtime > cfg_rise_time + 5.0 * CFG_PERIOD_NS)
      fail($sformatf("cfg_ack %0d cycles after a cfg reset with cfg_req held", reads));
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    request_mode(MODE_ACCUMULATE);
    request_mode(MODE_IDLE);
  endtask

  // resets in every cycle of a mode change, from traffic in flight
  task automatic test_reset_sweep();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] unused;
    logic [2:0] from_mode;
    logic [2:0] to_mode;
    logic [2:0] seen_mode;
    bit do_core;
    bit do_cfg;
    bit written;
    bit completed;
    bit pulse_over;
    real offset;
    int next_row;

    do_core = reset_kind == "core" || reset_kind == "both";
    do_cfg = reset_kind == "cfg" || reset_kind == "both";
    fill_random();
    request_mode(MODE_IDLE);
    next_row = 0;
    weight_rate = 100;

    for (int step = 0; step < 32; step++) begin
      offset = 1.25 * step + 0.1 * $urandom_range(9);
      from_mode = core_mode;
      to_mode = other_mode(from_mode);

      // traffic in flight
      if (from_mode == MODE_ACCUMULATE)
        for (int i = 0; i < 24; i++)
          push_grad((next_row + i) % ROWS, random_partials(), 0);
      if (from_mode == MODE_FILL)
        for (int i = 0; i < 24; i++)
          push_fill((next_row + i) % ROWS, random_fill_word(), 0);
      next_row = (next_row + 24) % ROWS;
      wait_core(int'($urandom_range(6)));

      settled = 1'b0;
      request_old = from_mode;
      request_code = to_mode;
      written = 1'b0;
      pulse_over = 1'b0;
      fork
        begin
          cfg_access(1'b1, REG_MODE, {29'h0, to_mode}, 1'b1, unused, written);

          // STATUS in every other cycle through the reset
          while (!pulse_over) begin
            cfg_access(1'b0, REG_STATUS, 32'h0, 1'b1, value, completed);
            if (completed && value[BUSY] && value[DONE])
              fail($sformatf("STATUS %08x: busy together with done", value));
            if (completed && !do_cfg && written && !value[BUSY] && !value[DONE] && !value[ABORTED]
                && !value[REFUSED])
              fail($sformatf("torn STATUS %08x during a core reset %0.2f ns after the MODE write", value, offset));
          end
        end
        begin
          @(negedge clk_cfg);
          #(offset);
          pulse_resets(do_core, do_cfg, RESET_MIN_NS);
          pulse_over = 1'b1;
        end
      join
      if (cfg_req) begin
        @(negedge clk_cfg);
        cfg_req = 1'b0;
      end

      if (do_cfg) begin
        cfg_access(1'b0, REG_SEED, 32'h0, 1'b0, value, completed);
        if (!completed || value != 0)
          fail($sformatf("SEED read right after a cfg reset: completed %0d value %08x", completed, value));
      end
      wait_recovered(status);

      if (do_core) begin
        if (status[2:0] != MODE_IDLE)
          fail($sformatf("STATUS %08x after a core reset at %0.2f ns into a change to %0d", status, offset, to_mode));
        if (do_cfg && (status[ABORTED] || status[REFUSED]))
          fail($sformatf("STATUS %08x after both resets", status));
        if (!do_cfg && status[ABORTED] && status[DONE])
          fail($sformatf("STATUS %08x: aborted together with done", status));
        if (!do_cfg && written && !status[ABORTED] && !status[DONE] && !status[REFUSED])
          fail($sformatf("STATUS %08x: MODE write neither done, aborted nor refused", status));
        seen_mode = MODE_IDLE;
      end else begin
        if (status[REFUSED] || status[ABORTED])
          fail($sformatf("STATUS %08x after a cfg reset", status));
        wait_core(30);
        read_register(REG_STATUS, status);
        seen_mode = status[2:0];
        if (seen_mode != from_mode && (seen_mode != to_mode || !written))
          fail($sformatf("mode %0d after a cfg reset at %0.2f ns into a change from %0d to %0d", seen_mode, offset,
                         from_mode, to_mode));
      end
      clear_flags();
      core_mode = seen_mode;
      settled_mode = seen_mode;
      settled = 1'b1;
      wait_core(8);
      flush_grad();
      flush_fill();

      // a following request completes
      request_mode(other_mode(core_mode));
    end

    stop_weights();
    if (core_mode != MODE_IDLE)
      request_mode(MODE_IDLE);
    request_mode(MODE_DRAIN);
  endtask

  // both resets at the minimum length from the power-up state
  task automatic startup();
    logic [31:0] status;
    fork
      begin
        #(4.0 * core_period + 0.01);
        core_judge = 1'b1;
      end
      begin
        #(4.0 * CFG_PERIOD_NS + cfg_phase + 0.01);
        cfg_judge = 1'b1;
      end
    join_none
    #(RESET_MIN_NS);
    clear_of_edges();
    drive_core_reset(1'b1);
    drive_cfg_reset(1'b1);
    wait_recovered(status);
    if (status[2:0] != MODE_IDLE || status[REFUSED] || status[ABORTED])
      fail($sformatf("STATUS %08x after the first reset", status));
    settled_mode = MODE_IDLE;
    settled = 1'b1;
  endtask

  initial begin
    for (int r = 0; r < ROWS; r++) begin
      shadow_g[r] = '0;
      shadow_m[r] = '0;
      shadow_w[r] = '0;
      known_g[r] = 1'b0;
      known_wm[r] = 1'b0;
      alt_on[r] = 1'b0;
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("kind=%s", reset_kind));
    void'($value$plusargs("phase=%d", phase_shift));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("run %s seed %0d clk_core %0.3f ns clk_cfg phase %0.3f ns", test_name, seed, core_period, cfg_phase);

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(cfg_phase);
        forever begin
          #(CFG_PERIOD_NS / 2.0);
          clk_cfg = ~clk_cfg;
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        $finish;
      end
    join_none

    startup();
    case (test_name)
      "workload": test_workload();
      "returns": test_returns();
      "specials": test_specials();
      "drain": test_drain();
      "weights": test_weights();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(16);
    if (weight_pending.size() != 0)
      fail($sformatf("%0d weight requests still unanswered", weight_pending.size()));
    $display("run %s: %0d gradient beats, %0d fill beats, %0d weight reads, %0d errors, %0.1f ns", test_name,
             grad_accepted, fill_accepted, weight_accepted, errors, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
