-- One rule firing is one clk_core edge. A partial carries its rank among the
-- unwritten partials of its row, and a sum the rank of the last partial in it,
-- both counted from the bank word.

const
  SLOT_CYCLES: 1;
  ROWS: 4;
  MAX_AGE: 8;
  -- 0 as first planned, 1 as built, 2 one beat at a time
  READY_RULE: 1;
  RUN_NEEDED: 3;
  MAX_STALL: 3;

  PHASES: 2 * SLOT_CYCLES;
  DEPTH: 3 + 2 * SLOT_CYCLES;
  MAX_RANK: 10;
  MAX_RUN: 3;

type
  row_t: 0..ROWS - 1;
  bank_t: 0..1;
  phase_t: 0..PHASES - 1;
  stage_t: 0..DEPTH - 1;
  age_t: 0..MAX_AGE;
  rank_t: -1..MAX_RANK;
  wait_t: 0..DEPTH + 1;
  count_t: 0..2;
  slot_t: 0..1;

  beat_t: record
    row: row_t;
    rank: rank_t;
    age: age_t;
  end;

  -- wait counts the edges up to the bank write, 0 once written
  sum_t: record
    valid: boolean;
    row: row_t;
    rank: rank_t;
    age: age_t;
    wait: wait_t;
  end;

  optional_row_t: record
    valid: boolean;
    row: row_t;
  end;

var
  phase: phase_t;
  ready: boolean;
  buffer: array [slot_t] of beat_t;
  buffered: count_t;
  -- issue, P1, adder, S and W1 at slot cycles of 1
  pipe: array [stage_t] of sum_t;
  pending: array [row_t] of 0..MAX_RANK;

  -- throughput and progress bookkeeping
  last_row: optional_row_t;
  second_row: optional_row_t;
  run: 0..MAX_RUN;
  stall: 0..MAX_STALL;

function bank_of(row: row_t): bank_t;
begin
  return row % 2;
end;

-- phase is that of the edge ending the current cycle
function read_edge(bank: bank_t; edge_phase: phase_t): boolean;
begin
  return (edge_phase < SLOT_CYCLES) = (bank = 0);
end;

function ahead(edges: 0..2): phase_t;
begin
  return (phase + edges) % PHASES;
end;

-- edges from issue to the first write edge of the bank at or after issue + 4
function write_offset(bank: bank_t; edge_phase: phase_t): wait_t;
var offset: wait_t;
begin
  offset := 4;
  while read_edge(bank, (edge_phase + offset) % PHASES) do
    offset := offset + 1;
  end;
  return offset;
end;

function same_row(slot: optional_row_t; row: row_t): boolean;
begin
  return slot.valid & slot.row = row;
end;

function stage_row(stage: stage_t): optional_row_t;
var result: optional_row_t;
begin
  result.valid := pipe[stage].valid;
  if result.valid then
    result.row := pipe[stage].row;
  else
    undefine result.row;
  end;
  return result;
end;

function some_row(row: row_t): optional_row_t;
var result: optional_row_t;
begin
  result.valid := true;
  result.row := row;
  return result;
end;

function no_row(): optional_row_t;
var result: optional_row_t;
begin
  result.valid := false;
  undefine result.row;
  return result;
end;

-- youngest stage holding a sum of the row, DEPTH if none
function youngest(row: row_t): wait_t;
var found: wait_t;
begin
  found := DEPTH;
  for stage: stage_t do
    if found = DEPTH & pipe[stage].valid & pipe[stage].row = row then
      found := stage;
    end;
  end;
  return found;
end;

-- the forward multiplexer sees S, W1 and W2 only
function forward_stage(row: row_t): wait_t;
var found: wait_t;
begin
  found := DEPTH;
  for stage: stage_t do
    if found = DEPTH & stage >= 2 & pipe[stage].valid & pipe[stage].row = row then
      found := stage;
    end;
  end;
  return found;
end;

-- issue rule of the head for the edge ending this cycle
function may_issue(row: row_t; edge_phase: phase_t): boolean;
var
  match: wait_t;
  offset: wait_t;
  taken: boolean;
begin
  match := youngest(row);
  if match < 2 then
    return false;
  end;
  if match = DEPTH & !read_edge(bank_of(row), edge_phase) then
    return false;
  end;
  offset := write_offset(bank_of(row), edge_phase);
  taken := false;
  for stage: stage_t do
    if pipe[stage].valid & pipe[stage].wait = offset + 1 & bank_of(pipe[stage].row) = bank_of(row) then
      taken := true;
    end;
  end;
  return !taken;
end;

-- prediction used by the ready rule: the beat issues on its read edge, one
-- or two edges ahead, and the two rows issued just before it differ from it
function issues_on_read(row: row_t; edges: 1..2; before: optional_row_t; earlier: optional_row_t): boolean;
begin
  return read_edge(bank_of(row), ahead(edges)) & !same_row(before, row) & !same_row(earlier, row);
end;

-- ready rule as first planned, on the state after the edge: low when the
-- buffer will be full or its head will be held with a beat behind it
function planned_ready(): boolean;
var
  issue: boolean;
  rest: 0..2;
  head_row: row_t;
  before: optional_row_t;
begin
  if buffered = 0 then
    return true;
  end;
  issue := may_issue(buffer[0].row, ahead(1));
  if issue then
    rest := buffered - 1;
    before := some_row(buffer[0].row);
  else
    rest := buffered;
    before := no_row();
  end;
  if rest = 0 then
    return true;
  end;
  if rest = 2 then
    return false;
  end;
  if issue then
    head_row := buffer[1].row;
  else
    head_row := buffer[0].row;
  end;
  return !same_row(before, head_row) & !same_row(stage_row(0), head_row);
end;

function unwritten(row: row_t): 0..MAX_RANK;
var count: 0..MAX_RANK;
begin
  count := 0;
  for slot: slot_t do
    if slot < buffered & buffer[slot].row = row then
      count := count + 1;
    end;
  end;
  for stage: stage_t do
    if pipe[stage].valid & pipe[stage].row = row & pipe[stage].wait > 0 then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_sum(stage: stage_t);
begin
  pipe[stage].valid := false;
  undefine pipe[stage].row;
  undefine pipe[stage].rank;
  undefine pipe[stage].age;
  undefine pipe[stage].wait;
end;

procedure clear_buffer(slot: slot_t);
begin
  undefine buffer[slot];
end;

procedure written(row: row_t);
begin
  pending[row] := pending[row] - 1;
  for slot: slot_t do
    if slot < buffered & buffer[slot].row = row then
      buffer[slot].rank := buffer[slot].rank - 1;
    end;
  end;
  for stage: stage_t do
    if pipe[stage].valid & pipe[stage].row = row then
      pipe[stage].rank := pipe[stage].rank - 1;
    end;
  end;
end;

procedure edge(offered: boolean; row: row_t; enable: boolean);
var
  issue: boolean;
  forward: wait_t;
  head: beat_t;
  issued_row: optional_row_t;
  accept: boolean;
  queue: array [0..2] of optional_row_t;
  queued: 0..3;
  ready_next: boolean;
  read_bank: optional_row_t;
  write_count: array [bank_t] of 0..DEPTH;
  good: boolean;
begin
  -- issue decision
  issue := buffered > 0;
  if issue then
    issue := may_issue(buffer[0].row, phase);
  end;
  if issue then
    head := buffer[0];
    issued_row := some_row(head.row);
    forward := forward_stage(head.row);
  else
    undefine head;
    issued_row := no_row();
    forward := DEPTH;
  end;
  accept := offered & ready;

  -- ready for the next edge
  queued := 0;
  for slot: slot_t do
    if slot < buffered & !(slot = 0 & issue) then
      queue[queued] := some_row(buffer[slot].row);
      queued := queued + 1;
    end;
  end;
  if accept then
    queue[queued] := some_row(row);
    queued := queued + 1;
  end;
  if queued = 0 | READY_RULE = 2 then
    ready_next := queued = 0;
  elsif queued = 1 then
    ready_next := issues_on_read(queue[0].row, 1, issued_row, stage_row(0))
                | issues_on_read(queue[0].row, 2, no_row(), issued_row);
  elsif queued = 2 then
    ready_next := issues_on_read(queue[0].row, 1, issued_row, stage_row(0))
                & issues_on_read(queue[1].row, 2, queue[0], issued_row);
  else
    error "skid buffer overflow";
  end;
  ready_next := ready_next & enable;

  -- operand of the issued partial
  if issue then
    if forward = DEPTH then
      assert head.rank = 1 "bank read misses an earlier partial";
      read_bank := some_row(head.row);
    else
      assert pipe[forward].rank = head.rank - 1 "forwarded sum has lost or doubled a partial";
      read_bank := no_row();
    end;
  else
    read_bank := no_row();
  end;

  -- bank accesses at this edge
  for bank: bank_t do
    write_count[bank] := 0;
  end;
  for stage: stage_t do
    if pipe[stage].valid & pipe[stage].wait = 1 then
      assert !read_edge(bank_of(pipe[stage].row), phase) "write on a read edge";
      assert !(read_bank.valid & bank_of(read_bank.row) = bank_of(pipe[stage].row)) "read and write of one macro at one edge";
      assert pipe[stage].rank = 1 "bank write out of order";
      write_count[bank_of(pipe[stage].row)] := write_count[bank_of(pipe[stage].row)] + 1;
    end;
  end;
  for bank: bank_t do
    assert write_count[bank] <= 1 "two writes to one macro at one edge";
  end;
  if read_bank.valid then
    assert read_edge(bank_of(read_bank.row), phase) "read on a write edge";
  end;
  for stage: stage_t do
    if pipe[stage].valid & pipe[stage].wait = 1 then
      written(pipe[stage].row);
      if issue & head.row = pipe[stage].row then
        head.rank := head.rank - 1;
      end;
    end;
  end;

  -- pipeline advance
  if pipe[DEPTH - 1].valid then
    assert pipe[DEPTH - 1].wait <= 1 "sum leaves the forward stages unwritten";
  end;
  for stage := DEPTH - 1 to 1 by -1 do
    pipe[stage] := pipe[stage - 1];
  end;
  if issue then
    pipe[0].valid := true;
    pipe[0].row := head.row;
    pipe[0].rank := head.rank;
    pipe[0].age := head.age;
    pipe[0].wait := write_offset(bank_of(head.row), phase) + 1;
  else
    clear_sum(0);
  end;
  for stage: stage_t do
    if pipe[stage].valid & pipe[stage].wait > 0 then
      pipe[stage].wait := pipe[stage].wait - 1;
      if pipe[stage].wait = 0 then
        undefine pipe[stage].age;
      else
        assert pipe[stage].age < MAX_AGE - 1 "accepted partial not written within 8 cycles";
        pipe[stage].age := pipe[stage].age + 1;
      end;
    end;
  end;

  -- a written sum behind a younger one of its row is never selected again
  for stage: stage_t do
    if pipe[stage].valid & pipe[stage].wait = 0 & youngest(pipe[stage].row) < stage then
      clear_sum(stage);
    end;
  end;

  -- skid buffer
  if issue then
    buffer[0] := buffer[1];
    clear_buffer(1);
    buffered := buffered - 1;
  end;
  for slot: slot_t do
    if slot < buffered then
      assert buffer[slot].age < MAX_AGE - 1 "accepted partial not written within 8 cycles";
      buffer[slot].age := buffer[slot].age + 1;
    end;
  end;
  if accept then
    pending[row] := pending[row] + 1;
    buffer[buffered].row := row;
    buffer[buffered].rank := pending[row];
    buffer[buffered].age := 0;
    buffered := buffered + 1;
  end;

  if READY_RULE = 0 then
    ready_next := enable & planned_ready();
  end;

  -- throughput: a beat that follows a beat of the other bank at the previous
  -- edge, and differs from the row two edges back, extends the run
  if accept then
    good := last_row.valid & bank_of(last_row.row) != bank_of(row) & !same_row(second_row, row);
    if good then
      if run < MAX_RUN then
        run := run + 1;
      end;
    else
      run := 1;
    end;
    second_row := last_row;
    last_row := some_row(row);
  else
    run := 0;
    second_row := last_row;
    last_row := no_row();
  end;
  if enable & run >= RUN_NEEDED then
    assert ready_next "alternating stream stalled";
  end;

  -- progress
  if enable & !ready_next then
    assert stall < MAX_STALL "grad_ready held low";
    stall := stall + 1;
  else
    stall := 0;
  end;

  ready := ready_next;
  phase := (phase + 1) % PHASES;
end;

ruleset row: row_t; enable: boolean do
  rule "offer"
    true
  ==>
  begin
    edge(true, row, enable);
  end;
end;

ruleset enable: boolean do
  rule "idle"
    true
  ==>
  var row: row_t;
  begin
    row := 0;
    edge(false, row, enable);
  end;
end;

ruleset start: phase_t do
  startstate "reset"
  begin
    phase := start;
    ready := true;
    buffered := 0;
    undefine buffer;
    for stage: stage_t do
      clear_sum(stage);
    end;
    for row: row_t do
      pending[row] := 0;
    end;
    last_row := no_row();
    second_row := no_row();
    run := 0;
    stall := 0;
  end;
end;

invariant "pending partials match the buffer and pipeline"
  forall row: row_t do
    pending[row] = unwritten(row)
  end;

liveness "grad_ready returns"
  ready;
