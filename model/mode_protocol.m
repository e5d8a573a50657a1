const
  ROWS: 4;
  MIN_RESET_EDGES: 3;
  BUSY_BOUND: 21;

type
  mode_t: enum { IDLE, ACCUMULATE, UPDATE, FILL, DRAIN };
  beat_t: enum { NO_BEAT, GRADIENT_BEAT, FILL_BEAT };
  handshake_t: enum { QUIET, REQUEST, RETURNING };
  request_state_t: enum { NO_REQUEST, LIVE, TAKEN, COMPLETED, DEAD };

  chain_t: record
    first: boolean;
    second: boolean;
    fresh: boolean;
  end;

  word_t: record
    ack: boolean;
    mode: mode_t;
  end;

var
  -- reset pins (true while low) and their length in clk_cfg edges
  core_pin_low: boolean;
  core_pin_edges: 0..MIN_RESET_EDGES;
  cfg_pin_low: boolean;
  cfg_pin_edges: 0..MIN_RESET_EDGES;

  -- clk_core edges since the last clk_cfg edge, 3 or more for 4.0 ns against 1.176 ns
  core_edges: 0..3;

  -- synchronizers into clk_core
  core_reset_core: chain_t;
  cfg_reset_core: chain_t;
  request_core: chain_t;
  status_ack_core: chain_t;

  -- synchronizers into clk_cfg
  cfg_reset_cfg: chain_t;
  core_reset_cfg: chain_t;
  toggle_cfg: chain_t;

  -- register file
  handshake: handshake_t;
  mode_register: mode_t;
  bus_changed: boolean;
  last_toggle: boolean;
  status_copy: word_t;

  -- mode control
  mode: mode_t;
  pending: boolean;
  target: mode_t;
  settle: boolean;
  owed: boolean;
  request_ack: boolean;
  armed: boolean;
  update_start: boolean;
  drain_start: boolean;
  even_slot: boolean;
  status_toggle: boolean;
  status_word: word_t;
  status_resend: boolean;
  word_changed: boolean;

  -- ports, update sequencer and drain port
  grad_ready: boolean;
  fill_ready: boolean;
  weight_ready: boolean;
  stream: beat_t;
  weight: boolean;
  pass_busy: boolean;
  pass_row: 0..ROWS - 1;

  -- observer
  request_state: request_state_t;
  linked: boolean;
  start_allowed: boolean;
  busy_age: 0..BUSY_BOUND;

function is_pass(m: mode_t): boolean;
begin
  return m = UPDATE | m = DRAIN;
end;

function final_mode(m: mode_t): mode_t;
begin
  if is_pass(m) then
    return IDLE;
  end;
  return m;
end;

-- a first stage may keep its old value only if its input changed since the last edge
function may_lag(c: chain_t; input: boolean): boolean;
begin
  return c.fresh & c.first != input;
end;

procedure clock_chain(var c: chain_t; input: boolean; lag: boolean);
begin
  c.second := c.first;
  if !lag then
    c.first := input;
  end;
  c.fresh := false;
end;

procedure drive_chain(var c: chain_t; old_value: boolean; new_value: boolean);
begin
  if old_value != new_value then
    c.fresh := true;
  end;
end;

procedure reset_chain(var c: chain_t; value: boolean);
begin
  c.first := value;
  c.second := value;
  c.fresh := false;
end;

startstate "power-up with both resets low"
begin
  core_pin_low := true;
  core_pin_edges := 0;
  cfg_pin_low := true;
  cfg_pin_edges := 0;
  core_edges := 3;

  reset_chain(core_reset_core, true);
  reset_chain(cfg_reset_core, true);
  reset_chain(request_core, false);
  reset_chain(status_ack_core, false);
  reset_chain(cfg_reset_cfg, true);
  reset_chain(core_reset_cfg, true);
  reset_chain(toggle_cfg, false);

  handshake := QUIET;
  undefine mode_register;
  bus_changed := false;
  last_toggle := false;
  status_copy.ack := false;
  status_copy.mode := IDLE;

  mode := IDLE;
  pending := false;
  undefine target;
  settle := false;
  owed := false;
  request_ack := false;
  armed := false;
  update_start := false;
  drain_start := false;
  even_slot := true;
  status_toggle := false;
  undefine status_word;
  status_resend := true;
  word_changed := false;

  grad_ready := false;
  fill_ready := false;
  weight_ready := false;
  stream := NO_BEAT;
  weight := false;
  pass_busy := false;
  undefine pass_row;

  request_state := NO_REQUEST;
  linked := false;
  start_allowed := false;
  busy_age := 0;
end;

-- reset pins

rule "rst_core_n falls"
  !core_pin_low
==>
begin
  core_pin_low := true;
  core_pin_edges := 0;
  drive_chain(core_reset_core, false, true);
  drive_chain(core_reset_cfg, false, true);
end;

rule "rst_core_n rises"
  core_pin_low & core_pin_edges = MIN_RESET_EDGES
==>
begin
  core_pin_low := false;
  undefine core_pin_edges;
  drive_chain(core_reset_core, true, false);
  drive_chain(core_reset_cfg, true, false);
end;

rule "rst_cfg_n falls"
  !cfg_pin_low
==>
begin
  cfg_pin_low := true;
  cfg_pin_edges := 0;
  drive_chain(cfg_reset_core, false, true);
  drive_chain(cfg_reset_cfg, false, true);
end;

rule "rst_cfg_n rises"
  cfg_pin_low & cfg_pin_edges = MIN_RESET_EDGES
==>
begin
  cfg_pin_low := false;
  undefine cfg_pin_edges;
  drive_chain(cfg_reset_core, true, false);
  drive_chain(cfg_reset_cfg, true, false);
end;

-- clk_core edge

ruleset lag_core_reset: boolean; lag_cfg_reset: boolean; lag_request: boolean;
        lag_status_ack: boolean; valid: boolean do
rule "clk_core edge"
  (!lag_core_reset | may_lag(core_reset_core, core_pin_low))
  & (!lag_cfg_reset | may_lag(cfg_reset_core, cfg_pin_low))
  & (!lag_request | may_lag(request_core, handshake = REQUEST))
  & (!lag_status_ack | may_lag(status_ack_core, last_toggle))
  & (!valid | grad_ready | fill_ready | weight_ready)
==>
var
  rst: boolean;
  crossing_reset: boolean;
  request_seen: boolean;
  ack_seen: boolean;
  ports_busy: boolean;
  old_mode: mode_t;
  old_pending: boolean;
  old_ack: boolean;
  old_toggle: boolean;
  old_start: boolean;
  old_pass_busy: boolean;
  old_even_slot: boolean;
  take_up: boolean;
  complete: boolean;
  report: boolean;
begin
  rst := core_reset_core.second;
  crossing_reset := rst | cfg_reset_core.second;
  request_seen := request_core.second;
  ack_seen := status_ack_core.second;
  ports_busy := stream != NO_BEAT | weight;
  old_mode := mode;
  old_pending := pending;
  old_ack := request_ack;
  old_toggle := status_toggle;
  old_start := update_start | drain_start;
  old_pass_busy := pass_busy;
  old_even_slot := even_slot;

  if core_edges < 3 then
    core_edges := core_edges + 1;
  end;
  clock_chain(core_reset_core, core_pin_low, lag_core_reset);
  clock_chain(cfg_reset_core, cfg_pin_low, lag_cfg_reset);
  clock_chain(request_core, handshake = REQUEST, lag_request);
  clock_chain(status_ack_core, last_toggle, lag_status_ack);

  if rst then
    -- core reset: ports, units, mode and the core side of both crossings
    grad_ready := false;
    fill_ready := false;
    weight_ready := false;
    stream := NO_BEAT;
    weight := false;
    pass_busy := false;
    undefine pass_row;

    mode := IDLE;
    pending := false;
    undefine target;
    settle := false;
    update_start := false;
    drain_start := false;
    even_slot := true;
    owed := false;
    request_ack := false;
    armed := false;
    status_toggle := false;
    status_resend := true;
    drive_chain(toggle_cfg, old_toggle, false);

    linked := false;
    start_allowed := false;
    if request_state = LIVE | request_state = TAKEN then
      request_state := DEAD;
    end;
  else
    -- a gradient or fill beat accepted at the last edge is written now
    if stream = GRADIENT_BEAT then
      assert mode = ACCUMULATE "gradient beat written outside accumulate";
    end;
    if stream = FILL_BEAT then
      assert mode = FILL "fill beat written outside fill";
    end;
    stream := NO_BEAT;
    if valid & grad_ready then
      stream := GRADIENT_BEAT;
    end;
    if valid & fill_ready then
      stream := FILL_BEAT;
    end;

    -- a weight request accepted at the last edge reads its bank now
    if weight then
      assert (mode = IDLE | mode = ACCUMULATE) & !pass_busy "weight request read a bank owned by a pass";
    end;
    weight := valid & weight_ready;

    -- registered readies
    grad_ready := mode = ACCUMULATE & !pending;
    fill_ready := mode = FILL & !pending;
    weight_ready := (mode = IDLE | mode = ACCUMULATE) & !pending;

    -- update sequencer or drain port
    if old_start then
      assert !old_pass_busy "start while a pass runs";
      assert !update_start | old_even_slot "update_start outside an even slot";
      pass_busy := true;
      pass_row := 0;
    end;

    even_slot := !old_even_slot;

    -- request take-up, in odd slots only
    take_up := !crossing_reset & armed & request_seen & !old_even_slot & !old_pending & !is_pass(old_mode);
    complete := false;
    report := false;
    update_start := false;
    drain_start := false;

    if owed & !request_seen & !crossing_reset then
      error "request withdrawn before completion";
    end;

    if take_up then
      assert !old_pass_busy & !old_start "operands captured while a pass runs";
      assert request_state = LIVE "request taken up that is not live";
      assert !bus_changed "request bus changed in the capture cycle";
      request_state := TAKEN;
      linked := true;
      if mode_register = old_mode then
        complete := true;
        report := true;
      else
        target := mode_register;
        pending := true;
        settle := true;
        owed := true;
        start_allowed := is_pass(mode_register);
      end;

    -- mode change once the old mode has drained
    elsif old_pending then
      if settle then
        settle := false;
      elsif !ports_busy & (target != UPDATE | !old_even_slot) then
        if is_pass(target) then
          assert start_allowed "pass started without its own request";
          start_allowed := false;
          update_start := target = UPDATE;
          drain_start := target = DRAIN;
        else
          complete := true;
          report := owed;
        end;
        mode := target;
        pending := false;
        undefine target;
      end;

    -- pass end
    elsif is_pass(old_mode) & !old_pass_busy & !old_start then
      mode := IDLE;
      complete := true;
      report := owed;
    end;

    if complete then
      owed := false;
      if report & !crossing_reset then
        assert linked & request_state = TAKEN "completion reported for another request";
        request_ack := true;
        request_state := COMPLETED;
      end;
      linked := false;
    end;

    if crossing_reset then
      owed := false;
      request_ack := false;
      armed := false;
    elsif !request_seen then
      request_ack := false;
      armed := true;
    elsif take_up then
      armed := false;
    end;

    -- status word, sent on a change once the last one was taken
    if crossing_reset then
      status_toggle := false;
      status_resend := true;
    elsif ack_seen = old_toggle & (status_resend | status_word.ack != old_ack | status_word.mode != old_mode) then
      status_resend := false;
      status_word.ack := old_ack;
      status_word.mode := old_mode;
      status_toggle := !old_toggle;
      word_changed := true;
    end;
    drive_chain(toggle_cfg, old_toggle, status_toggle);
  end;

  bus_changed := false;
end;
end;

-- clk_cfg edge

procedure cfg_edge(lag_cfg_reset: boolean; lag_core_reset: boolean; lag_toggle: boolean;
                   write_mode: boolean; value: mode_t; write_operand: boolean);
var
  rst: boolean;
  core_reset: boolean;
  toggle_seen: boolean;
  busy: boolean;
  old_copy: word_t;
begin
  rst := cfg_reset_cfg.second;
  core_reset := core_reset_cfg.second;
  toggle_seen := toggle_cfg.second;
  busy := handshake != QUIET;
  old_copy := status_copy;

  core_edges := 0;
  if core_pin_low & core_pin_edges < MIN_RESET_EDGES then
    core_pin_edges := core_pin_edges + 1;
  end;
  if cfg_pin_low & cfg_pin_edges < MIN_RESET_EDGES then
    cfg_pin_edges := cfg_pin_edges + 1;
  end;
  clock_chain(cfg_reset_cfg, cfg_pin_low, lag_cfg_reset);
  clock_chain(core_reset_cfg, core_pin_low, lag_core_reset);
  clock_chain(toggle_cfg, status_toggle, lag_toggle);

  -- a pass row per clk_cfg edge, so that a pass outlasts a reset and a new request
  if pass_busy then
    if pass_row = ROWS - 1 then
      pass_busy := false;
      undefine pass_row;
    else
      pass_row := pass_row + 1;
    end;
  end;

  if rst then
    -- cfg reset: registers, flags and the cfg side of both crossings
    bus_changed := true;
    handshake := QUIET;
    undefine mode_register;
    last_toggle := false;
    status_copy.ack := false;
    status_copy.mode := IDLE;
    linked := false;
    request_state := NO_REQUEST;
  else
    -- status word
    if core_reset then
      last_toggle := false;
      status_copy.ack := false;
      status_copy.mode := IDLE;
    elsif toggle_seen != last_toggle then
      assert !word_changed "status word changed in the capture cycle";
      status_copy := status_word;
      last_toggle := toggle_seen;
    end;

    -- register writes completing at this edge
    if write_mode & !busy & !core_reset then
      bus_changed := true;
      mode_register := value;
      handshake := REQUEST;
      request_state := LIVE;
    end;
    if write_operand & !busy then
      bus_changed := true;
    end;

    -- request handshake
    if core_reset then
      if busy then
        assert request_state != LIVE & request_state != TAKEN "abort of a request that the core may still take up";
        request_state := NO_REQUEST;
        undefine mode_register;
      end;
      handshake := QUIET;
    elsif handshake = QUIET & old_copy.ack then
      error "acknowledge with no request";
    elsif handshake = REQUEST & old_copy.ack then
      assert request_state = COMPLETED "acknowledge before the request completed";
      handshake := RETURNING;
    elsif handshake = RETURNING & !old_copy.ack then
      assert old_copy.mode = final_mode(mode_register) "STATUS shows done with a mode that the request did not leave";
      handshake := QUIET;
      request_state := NO_REQUEST;
      undefine mode_register;
    end;
  end;

  if handshake != QUIET then
    assert busy_age < BUSY_BOUND "MODE request outstanding too long";
    busy_age := busy_age + 1;
  else
    busy_age := 0;
  end;
  word_changed := false;
end;

ruleset lag_cfg_reset: boolean; lag_core_reset: boolean; lag_toggle: boolean; value: mode_t do
rule "clk_cfg edge with a MODE write"
  core_edges = 3
  & (!lag_cfg_reset | may_lag(cfg_reset_cfg, cfg_pin_low))
  & (!lag_core_reset | may_lag(core_reset_cfg, core_pin_low))
  & (!lag_toggle | may_lag(toggle_cfg, status_toggle))
==>
begin
  cfg_edge(lag_cfg_reset, lag_core_reset, lag_toggle, true, value, false);
end;
end;

ruleset lag_cfg_reset: boolean; lag_core_reset: boolean; lag_toggle: boolean; write_operand: boolean do
rule "clk_cfg edge with another access or none"
  core_edges = 3
  & (!lag_cfg_reset | may_lag(cfg_reset_cfg, cfg_pin_low))
  & (!lag_core_reset | may_lag(core_reset_cfg, core_pin_low))
  & (!lag_toggle | may_lag(toggle_cfg, status_toggle))
==>
begin
  cfg_edge(lag_cfg_reset, lag_core_reset, lag_toggle, false, IDLE, write_operand);
end;
end;

-- checks

invariant "one stream port ready at a time"
  !(grad_ready & fill_ready);

invariant "no beat of the old mode left once a pass runs"
  pass_busy -> stream = NO_BEAT & !weight;
