-- llc_tag messages: mesh stop, tag block, data sequencer and memory, one rule per clock edge

-- One set per bank, so set and bank are the same index. A lookup takes effect at
-- select, and its response and command leave LATENCY edges after select. The
-- fill-done FIFO has one entry because the model has no fill input register, so a
-- fill done can wait for at most one select slot.
--
-- Without LINE_DATA the lookup outcome is a free choice between no line change and
-- turning a way that is not fill pending into fill pending with a FILL command,
-- which covers every opcode, hit and miss. With LINE_DATA the requests go to bank 0
-- with an opcode, a tag and a data version, the lookup follows the opcode tables
-- with victim and bypass as free choices, and the sequencer moves data between the
-- ways, the requester and memory. Memory applies write-backs from one write queue
-- in order, and serves a read at once from what it holds, so a read can pass a
-- queued write-back of its own line unless it is held.

const
  BANK_COUNT: 2;
  WAY_COUNT: 2;
  CREDITS: 3;
  RESP_DEPTH: 3;
  FILL_DEPTH: 1;
  LATENCY: 4;
  SWEEP_CYCLES: 2;
  WITH_RESET: true;

  -- line data
  LINE_DATA: false;
  TAG_COUNT: 2;
  VERSION_MAX: 1;
  COMMAND_DEPTH: 1;
  WRITE_DEPTH: 2;

  -- design variants for the negative runs, all false in the design
  FILL_HELD_BY_RESPONSE_SPACE: false;
  SEQUENCER_KEEPS_FILLS_OVER_RESET: false;
  INIT_CREDITS_SHARE_PULSE: false;
  READY_WAITS_FOR_CREDIT: false;
  MEMORY_READ_NOT_HELD: false;
  WRITES_REORDER: false;
  WRITEBACK_UNDER_FILL_PASSES: false;
  FLUSH_UNDER_FILL_IGNORED: false;
  FLUSH_UNDER_FILL_INVALIDATES: false;
  WRITEBACK_FILL_LEAVES_FILL_PENDING: false;

type
  bank_t: 0..BANK_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  credit_t: 0..CREDITS;
  track_t: 0..CREDITS+RESP_DEPTH;
  owner_count_t: 0..1+FILL_DEPTH+LATENCY+COMMAND_DEPTH;
  tag_t: scalarset(TAG_COUNT);
  version_t: 0..VERSION_MAX;

  owner_t: enum { OWNER_NONE, OWNER_LIVE, OWNER_STALE };
  opcode_t: enum { OP_READ, OP_WRITEBACK, OP_FLUSH };
  state_t: enum { LINE_INVALID, LINE_SHARED, LINE_MODIFIED,
                  LINE_FILL_PENDING, LINE_PENDING_MODIFIED, LINE_PENDING_FLUSHED };
  command_t: enum { CMD_NONE, CMD_READ, CMD_FILL, CMD_WRITE, CMD_PASS };

  -- A request is known by its set and by how many earlier requests to that set
  -- still wait for their response. This stands for the transaction id, and the
  -- mesh stop checks that a response comes back with nothing ahead of it. With
  -- line data, version is the data of a WRITEBACK, or for a READ the newest data
  -- of its line when it was sent, the oldest it may return.
  request_t: record
    set: bank_t;
    ahead: track_t;
    opcode: opcode_t;
    tag: tag_t;
    version: version_t;
  end;

  line_t: record
    state: state_t;
    tag: tag_t;
  end;

  -- response and command of one lookup between select and the output registers,
  -- and a command waiting in the sequencer
  flight_t: record
    busy: boolean;
    request: request_t;
    command: command_t;
    way: way_t;
    writeback: boolean;
  end;

  fill_t: record
    way: way_t;
    state: state_t;
    stale: boolean;
  end;

  fill_fifo_t: record
    count: 0..FILL_DEPTH;
    entry: array [0..FILL_DEPTH-1] of fill_t;
  end;

  data_t: record
    tag: tag_t;
    version: version_t;
  end;

  write_t: record
    tag: tag_t;
    version: version_t;
  end;

var
  -- block
  phase: bank_t;
  sweep: 0..SWEEP_CYCLES;
  owed: credit_t;
  init_credits: credit_t;
  queue_count: credit_t;
  queue: array [0..CREDITS-1] of request_t;
  lines: array [bank_t] of array [way_t] of line_t;
  flight: array [0..LATENCY-1] of flight_t;
  resp_count: 0..RESP_DEPTH;
  resp_fifo: array [0..RESP_DEPTH-1] of request_t;
  fill_fifo: array [bank_t] of fill_fifo_t;

  -- mesh stop
  ms_credits: credit_t;
  ms_outstanding: array [bank_t] of track_t;

  -- data sequencer
  seq_pending: array [bank_t] of array [way_t] of owner_t;
  seq_fill_state: array [bank_t] of array [way_t] of state_t;
  seq_fill_last: boolean;
  command_count: 0..COMMAND_DEPTH;
  commands: array [0..COMMAND_DEPTH-1] of flight_t;
  way_data: array [way_t] of data_t;

  -- memory
  memory: array [tag_t] of version_t;
  write_count: 0..WRITE_DEPTH;
  writes: array [0..WRITE_DEPTH-1] of write_t;

  -- newest data of each line, and ways that a FLUSH took while their fill was owed
  newest: array [tag_t] of version_t;
  flushed: array [bank_t] of array [way_t] of boolean;

  -- One reset in mid-traffic is allowed. A reset at power on reaches every state
  -- with none left, so the drain property is also checked with reset excluded.
  reset_left: boolean;


-- select conditions

function flight_requests(): 0..LATENCY;
  var n: 0..LATENCY;
begin
  n := 0;
  for i := 0 to LATENCY-1 do
    if flight[i].busy then n := n + 1; end;
  end;
  return n;
end;

function response_room(): boolean;
begin
  return resp_count + flight_requests() + 1 <= RESP_DEPTH;
end;

function oldest_in_bank(bank: bank_t): 0..CREDITS;
begin
  for i := 0 to CREDITS-1 do
    if i < queue_count then
      if queue[i].set = bank then return i; end;
    end;
  end;
  return CREDITS;
end;

function selects_fill(): boolean;
begin
  return fill_fifo[phase].count > 0 & (!FILL_HELD_BY_RESPONSE_SPACE | response_room());
end;

function selects_request(): boolean;
begin
  return !selects_fill() & sweep = 0 & response_room() & oldest_in_bank(phase) < CREDITS;
end;

function ms_count(): track_t;
  var n: track_t;
begin
  n := 0;
  for b: bank_t do n := n + ms_outstanding[b]; end;
  return n;
end;


-- line states

function pending(state: state_t): boolean;
begin
  return state = LINE_FILL_PENDING | state = LINE_PENDING_MODIFIED | state = LINE_PENDING_FLUSHED;
end;

function matches(line: line_t; tag: tag_t): boolean;
begin
  if line.state = LINE_INVALID | line.state = LINE_PENDING_FLUSHED then return false; end;
  return line.tag = tag;
end;

function hit_way(set: bank_t; tag: tag_t): 0..WAY_COUNT;
begin
  for w: way_t do
    if matches(lines[set][w], tag) then return w; end;
  end;
  return WAY_COUNT;
end;

-- Choice 0 is no allocation (a bypass on a miss with line data), and choice w + 1
-- allocates way w, which a miss may take when it is not pending.
function choice_allowed(choice: 0..WAY_COUNT): boolean;
  var request: request_t;
begin
  if choice = 0 then return true; end;
  if !selects_request() | pending(lines[phase][choice - 1].state) then return false; end;
  if !LINE_DATA then return true; end;
  request := queue[oldest_in_bank(phase)];
  return request.opcode != OP_FLUSH & hit_way(phase, request.tag) = WAY_COUNT;
end;


-- lookup with line data

procedure decide_request(var slot: flight_t; choice: 0..WAY_COUNT);
  var set: bank_t;
  var tag: tag_t;
  var h: 0..WAY_COUNT;
  var state: state_t;
  var v: way_t;
begin
  set := slot.request.set;
  tag := slot.request.tag;
  h := hit_way(set, tag);

  -- hits
  if h < WAY_COUNT then
    slot.way := h;
    state := lines[set][h].state;
    switch slot.request.opcode
    case OP_READ:
      slot.command := CMD_READ;

    case OP_WRITEBACK:
      if !pending(state) then
        slot.command := CMD_FILL;
        lines[set][h].state := (WRITEBACK_FILL_LEAVES_FILL_PENDING ? LINE_FILL_PENDING : LINE_PENDING_MODIFIED);
      elsif WRITEBACK_UNDER_FILL_PASSES then
        slot.command := CMD_PASS;
      else
        slot.command := CMD_WRITE;
        lines[set][h].state := LINE_PENDING_MODIFIED;
      end;

    case OP_FLUSH:
      if pending(state) then
        flushed[set][h] := true;
      end;
      if pending(state) & FLUSH_UNDER_FILL_IGNORED then
        -- line stays as it is
      elsif pending(state) & FLUSH_UNDER_FILL_INVALIDATES then
        lines[set][h].state := LINE_INVALID;
        undefine lines[set][h].tag;
      else
        if state = LINE_MODIFIED | state = LINE_PENDING_MODIFIED then
          slot.command := CMD_READ;
          slot.writeback := true;
        end;
        if pending(state) then
          lines[set][h].state := LINE_PENDING_FLUSHED;
        else
          lines[set][h].state := LINE_INVALID;
          undefine lines[set][h].tag;
        end;
      end;
    end;
    return;
  end;

  -- misses
  if slot.request.opcode = OP_FLUSH then return; end;
  if choice = 0 then
    -- bypassed, or every way pending
    slot.command := CMD_PASS;
    return;
  end;
  v := choice - 1;
  slot.way := v;
  slot.command := CMD_FILL;
  slot.writeback := lines[set][v].state = LINE_MODIFIED;
  if slot.request.opcode = OP_WRITEBACK & !WRITEBACK_FILL_LEAVES_FILL_PENDING then
    lines[set][v].state := LINE_PENDING_MODIFIED;
  else
    lines[set][v].state := LINE_FILL_PENDING;
  end;
  lines[set][v].tag := tag;
  flushed[set][v] := false;
end;


-- mesh stop takes a response

procedure mesh_stop_receive(response: request_t);
begin
  assert ms_outstanding[response.set] > 0 "response for no outstanding request";
  assert response.ahead = 0 "response out of order for its set";
  ms_outstanding[response.set] := ms_outstanding[response.set] - 1;

  -- the rest of that set moves up
  for i := 0 to CREDITS-1 do
    if i < queue_count then
      if queue[i].set = response.set then queue[i].ahead := queue[i].ahead - 1; end;
    end;
  end;
  for i := 0 to LATENCY-1 do
    if flight[i].busy then
      if flight[i].request.set = response.set then
        flight[i].request.ahead := flight[i].request.ahead - 1;
      end;
    end;
  end;
  for i := 0 to RESP_DEPTH-1 do
    if i < resp_count then
      if resp_fifo[i].set = response.set then resp_fifo[i].ahead := resp_fifo[i].ahead - 1; end;
    end;
  end;
end;


-- sequencer takes a command

procedure sequencer_receive(slot: flight_t);
begin
  if slot.command = CMD_NONE then return; end;
  if LINE_DATA then
    assert command_count < COMMAND_DEPTH "sequencer command overflow";
    commands[command_count] := slot;
    undefine commands[command_count].request.ahead;
    command_count := command_count + 1;
  elsif slot.command = CMD_FILL then
    assert seq_pending[slot.request.set][slot.way] != OWNER_LIVE "second fill outstanding for one way";
    seq_pending[slot.request.set][slot.way] := OWNER_LIVE;
  end;
end;


-- sequencer runs its oldest command

function needs_memory_read(slot: flight_t): boolean;
begin
  return (slot.command = CMD_FILL | slot.command = CMD_PASS) & slot.request.opcode = OP_READ;
end;

function needs_memory_write(slot: flight_t): boolean;
begin
  return slot.writeback | (slot.command = CMD_PASS & slot.request.opcode = OP_WRITEBACK);
end;

function write_queued(tag: tag_t): boolean;
begin
  for i := 0 to WRITE_DEPTH-1 do
    if i < write_count then
      if writes[i].tag = tag then return true; end;
    end;
  end;
  return false;
end;

-- The sequencer issues commands in order, so every earlier write-back of a line
-- is in the write queue before a memory read of that line. A read waits while one
-- is still queued.
function sequencer_ready(): boolean;
begin
  if command_count = 0 then return false; end;
  if needs_memory_write(commands[0]) & write_count = WRITE_DEPTH then return false; end;
  if needs_memory_read(commands[0]) & !MEMORY_READ_NOT_HELD then
    return !write_queued(commands[0].request.tag);
  end;
  return true;
end;

procedure write_memory(tag: tag_t; version: version_t);
begin
  writes[write_count].tag := tag;
  writes[write_count].version := version;
  write_count := write_count + 1;
end;

procedure check_read(request: request_t; data: data_t);
begin
  assert data.tag = request.tag & data.version >= request.version
    "read returned another line or data older than the newest write";
end;

procedure sequencer_run();
  var slot: flight_t;
  var old: data_t;
  var fresh: data_t;
begin
  slot := commands[0];
  for i := 0 to COMMAND_DEPTH-1 do
    if i + 1 < command_count then commands[i] := commands[i + 1]; end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];

  -- way read out first
  if slot.command = CMD_READ | slot.command = CMD_FILL | slot.command = CMD_WRITE then
    old := way_data[slot.way];
    if slot.writeback then
      write_memory(old.tag, old.version);
    end;
  end;

  -- new data from memory or from the requester
  undefine fresh;
  if slot.command != CMD_READ & slot.request.opcode != OP_FLUSH then
    fresh.tag := slot.request.tag;
    if slot.request.opcode = OP_READ then
      fresh.version := memory[slot.request.tag];
    else
      fresh.version := slot.request.version;
    end;
  end;

  switch slot.command
  case CMD_READ:
    if slot.request.opcode = OP_READ then check_read(slot.request, old); end;

  case CMD_FILL, CMD_WRITE:
    if slot.request.opcode = OP_READ then check_read(slot.request, fresh); end;
    way_data[slot.way] := fresh;
    if slot.command = CMD_FILL then
      seq_pending[slot.request.set][slot.way] := OWNER_LIVE;
      seq_fill_state[slot.request.set][slot.way] :=
        (slot.request.opcode = OP_READ ? LINE_SHARED : LINE_MODIFIED);
    end;

  case CMD_PASS:
    if slot.request.opcode = OP_READ then
      check_read(slot.request, fresh);
    else
      write_memory(fresh.tag, fresh.version);
    end;
  end;
end;


-- fill done at select

procedure apply_fill(set: bank_t; fill: fill_t);
begin
  if pending(lines[set][fill.way].state) then
    assert !fill.stale "stale fill done completes a new line";
    if !LINE_DATA then
      -- without line data a way is only pending or not
      lines[set][fill.way].state := LINE_INVALID;
    else
      switch lines[set][fill.way].state
      case LINE_FILL_PENDING:
        lines[set][fill.way].state := fill.state;
      case LINE_PENDING_MODIFIED:
        lines[set][fill.way].state := LINE_MODIFIED;
      case LINE_PENDING_FLUSHED:
        lines[set][fill.way].state := LINE_INVALID;
        undefine lines[set][fill.way].tag;
      end;
    end;
  else
    -- dropped and counted in FILL_DROPS
    assert fill.stale "fill done from the owner dropped";
  end;
end;


-- one clock edge

procedure clock_edge(send: boolean; incoming: request_t; ready: boolean;
                     fill: boolean; fill_set: bank_t; fill_way: way_t;
                     choice: 0..WAY_COUNT);
  var take_fill: boolean;
  var take_request: boolean;
  var index: 0..CREDITS;
  var head: fill_t;
  var arriving: fill_t;
  var pulse: boolean;
  var head_response: request_t;
begin
  -- decided on the state before the edge
  take_fill := selects_fill();
  take_request := selects_request();
  index := oldest_in_bank(phase);

  -- response channel
  if ready & resp_count > 0 then
    head_response := resp_fifo[0];
    for i := 0 to RESP_DEPTH-1 do
      if i + 1 < resp_count then resp_fifo[i] := resp_fifo[i + 1]; end;
    end;
    resp_count := resp_count - 1;
    undefine resp_fifo[resp_count];
    mesh_stop_receive(head_response);
  end;

  -- output registers: response FIFO and command
  if flight[LATENCY-1].busy then
    assert resp_count < RESP_DEPTH "response FIFO overflow";
    resp_fifo[resp_count] := flight[LATENCY-1].request;
    undefine resp_fifo[resp_count].opcode;
    undefine resp_fifo[resp_count].tag;
    undefine resp_fifo[resp_count].version;
    resp_count := resp_count + 1;
    sequencer_receive(flight[LATENCY-1]);
  end;
  for i := LATENCY-1 to 1 by -1 do
    flight[i] := flight[i - 1];
  end;
  undefine flight[0];
  flight[0].busy := false;

  -- select
  if take_fill then
    head := fill_fifo[phase].entry[0];
    for i := 0 to FILL_DEPTH-1 do
      if i + 1 < fill_fifo[phase].count then
        fill_fifo[phase].entry[i] := fill_fifo[phase].entry[i + 1];
      end;
    end;
    fill_fifo[phase].count := fill_fifo[phase].count - 1;
    undefine fill_fifo[phase].entry[fill_fifo[phase].count];
    apply_fill(phase, head);
  elsif take_request then
    flight[0].busy := true;
    flight[0].request := queue[index];
    flight[0].command := CMD_NONE;
    flight[0].writeback := false;
    if LINE_DATA then
      decide_request(flight[0], choice);
    elsif choice > 0 then
      assert !pending(lines[phase][choice - 1].state) "fill-pending way allocated";
      lines[phase][choice - 1].state := LINE_FILL_PENDING;
      flight[0].command := CMD_FILL;
      flight[0].way := choice - 1;
    end;
    for i := 0 to CREDITS-1 do
      if i >= index & i + 1 < queue_count then queue[i] := queue[i + 1]; end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    owed := owed + 1;
  end;

  -- fill done, ignored during the sweep
  if fill then
    undefine arriving;
    arriving.way := fill_way;
    if LINE_DATA then
      arriving.state := seq_fill_state[fill_set][fill_way];
    end;
    arriving.stale := seq_pending[fill_set][fill_way] = OWNER_STALE;
    seq_pending[fill_set][fill_way] := OWNER_NONE;
    undefine seq_fill_state[fill_set][fill_way];
    if sweep = 0 then
      assert fill_fifo[fill_set].count < FILL_DEPTH "fill-done FIFO overflow";
      fill_fifo[fill_set].entry[fill_fifo[fill_set].count] := arriving;
      fill_fifo[fill_set].count := fill_fifo[fill_set].count + 1;
    end;
  end;
  seq_fill_last := fill;

  -- request
  if send then
    assert ms_credits > 0 "request without a credit";
    assert queue_count < CREDITS "request queue overflow";
    queue[queue_count] := incoming;
    queue[queue_count].ahead := ms_outstanding[incoming.set];
    queue_count := queue_count + 1;
    ms_credits := ms_credits - 1;
    ms_outstanding[incoming.set] := ms_outstanding[incoming.set] + 1;
  end;

  -- credit return, one pulse a cycle
  pulse := false;
  if INIT_CREDITS_SHARE_PULSE & init_credits > 0 then
    -- an initial pulse and a select pulse on the same cycle merge
    if take_request then owed := owed - 1; end;
    init_credits := init_credits - 1;
    pulse := true;
  elsif owed > 0 then
    owed := owed - 1;
    pulse := true;
  end;
  if pulse then
    assert ms_credits < CREDITS "credit beyond the queue depth";
    ms_credits := ms_credits + 1;
  end;

  -- init sweep
  if sweep > 0 then
    sweep := sweep - 1;
    if sweep = 0 then
      if INIT_CREDITS_SHARE_PULSE then
        init_credits := CREDITS;
      else
        owed := CREDITS;
      end;
      if !SEQUENCER_KEEPS_FILLS_OVER_RESET then
        for b: bank_t do
          for w: way_t do
            seq_pending[b][w] := OWNER_NONE;
          end;
        end;
      end;
    end;
  end;

  phase := 1 - phase;
end;


-- reset of the whole core domain

procedure core_reset();
begin
  phase := 0;
  sweep := SWEEP_CYCLES;
  owed := 0;
  init_credits := 0;
  queue_count := 0;
  undefine queue;
  for b: bank_t do
    for w: way_t do
      undefine lines[b][w];
      lines[b][w].state := LINE_INVALID;
      flushed[b][w] := false;
      -- a fill done in flight at reset may still reach the port during the sweep
      if seq_pending[b][w] != OWNER_NONE then
        seq_pending[b][w] := OWNER_STALE;
      end;
    end;
    fill_fifo[b].count := 0;
    undefine fill_fifo[b].entry;
  end;
  for i := 0 to LATENCY-1 do
    undefine flight[i];
    flight[i].busy := false;
  end;
  resp_count := 0;
  undefine resp_fifo;
  command_count := 0;
  undefine commands;
  ms_credits := 0;
  for b: bank_t do ms_outstanding[b] := 0; end;
  seq_fill_last := false;
end;


startstate "power on"
begin
  for b: bank_t do
    for w: way_t do
      seq_pending[b][w] := OWNER_NONE;
    end;
  end;
  undefine seq_fill_state;
  undefine way_data;
  for t: tag_t do
    memory[t] := 0;
    newest[t] := 0;
  end;
  write_count := 0;
  undefine writes;
  reset_left := WITH_RESET;
  core_reset();
end;


-- A command reaches the sequencer only when it has room, which stands for a
-- sequencer that keeps up with the command rate.
function clock_allowed(ready: boolean; fill: 0..BANK_COUNT*WAY_COUNT; choice: 0..WAY_COUNT): boolean;
begin
  return (!ready | !READY_WAITS_FOR_CREDIT | ms_credits > 0)
    & (fill = 0 | (!seq_fill_last & seq_pending[(fill - 1) / WAY_COUNT][(fill - 1) % WAY_COUNT] != OWNER_NONE))
    & (fill = 0 | seq_pending[(fill - 1) / WAY_COUNT][(fill - 1) % WAY_COUNT] = OWNER_LIVE
       | sweep > 0 | SEQUENCER_KEEPS_FILLS_OVER_RESET)
    & choice_allowed(choice)
    & !(flight[LATENCY-1].busy & flight[LATENCY-1].command != CMD_NONE
        & LINE_DATA & command_count = COMMAND_DEPTH);
end;

-- send: 0 idle, else a request to set send - 1 (only idle with line data)
-- fill: 0 idle, else a fill done for set and way fill - 1
-- choice: see choice_allowed
ruleset send: 0..BANK_COUNT; ready: boolean; fill: 0..BANK_COUNT*WAY_COUNT; choice: 0..WAY_COUNT do
  rule "clock"
    (send = 0 | !LINE_DATA & ms_credits > 0)
    & clock_allowed(ready, fill, choice)
  ==>
    var incoming: request_t;
  begin
    undefine incoming;
    incoming.set := (send > 0 ? send - 1 : 0);
    clock_edge(send > 0, incoming, ready,
               fill > 0, (fill > 0 ? (fill - 1) / WAY_COUNT : 0), (fill > 0 ? (fill - 1) % WAY_COUNT : 0),
               choice);
  end;
end;

-- A WRITEBACK carries the next version of its line.
ruleset opcode: opcode_t; tag: tag_t; ready: boolean; fill: 0..BANK_COUNT*WAY_COUNT; choice: 0..WAY_COUNT do
  rule "clock with a request"
    LINE_DATA & ms_credits > 0
    & (opcode != OP_WRITEBACK | newest[tag] < VERSION_MAX)
    & clock_allowed(ready, fill, choice)
  ==>
    var incoming: request_t;
  begin
    undefine incoming;
    incoming.set := 0;
    incoming.opcode := opcode;
    incoming.tag := tag;
    if opcode = OP_WRITEBACK then
      newest[tag] := newest[tag] + 1;
    end;
    if opcode != OP_FLUSH then
      incoming.version := newest[tag];
    end;
    clock_edge(true, incoming, ready,
               fill > 0, (fill > 0 ? (fill - 1) / WAY_COUNT : 0), (fill > 0 ? (fill - 1) % WAY_COUNT : 0),
               choice);
  end;
end;

rule "sequencer"
  LINE_DATA & sequencer_ready()
==>
  sequencer_run();
end;

ruleset i: 0..WRITE_DEPTH-1 do
  rule "memory write"
    LINE_DATA & i < write_count & (i = 0 | WRITES_REORDER)
  ==>
    memory[writes[i].tag] := writes[i].version;
    for j := 0 to WRITE_DEPTH-1 do
      if j >= i & j + 1 < write_count then writes[j] := writes[j + 1]; end;
    end;
    write_count := write_count - 1;
    undefine writes[write_count];
  end;
end;

rule "core reset"
  reset_left
==>
  reset_left := false;
  core_reset();
end;


-- properties

function owners(b: bank_t; w: way_t): owner_count_t;
  var n: owner_count_t;
begin
  n := 0;
  if seq_pending[b][w] = OWNER_LIVE then n := n + 1; end;
  for i := 0 to FILL_DEPTH-1 do
    if i < fill_fifo[b].count then
      if fill_fifo[b].entry[i].way = w & !fill_fifo[b].entry[i].stale then n := n + 1; end;
    end;
  end;
  for i := 0 to LATENCY-1 do
    if flight[i].busy then
      if flight[i].command = CMD_FILL & flight[i].request.set = b then
        if flight[i].way = w then n := n + 1; end;
      end;
    end;
  end;
  for i := 0 to COMMAND_DEPTH-1 do
    if i < command_count then
      if commands[i].command = CMD_FILL & commands[i].request.set = b then
        if commands[i].way = w then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- Every fill-pending way has exactly one live fill coming back: a FILL command
-- in the pipeline or the sequencer, a fill the sequencer holds, or a fill done in
-- the FIFO.
invariant "one owner per fill-pending way"
  forall b: bank_t do forall w: way_t do
    owners(b, w) <= 1 & (pending(lines[b][w].state) = (owners(b, w) = 1))
  end end;

invariant "credits conserved"
  ms_credits + owed + init_credits + queue_count = (sweep = 0 ? CREDITS : 0);

invariant "every request tracked"
  ms_count() = queue_count + flight_requests() + resp_count;

invariant "quiet during reset and sweep"
  sweep = 0 | (resp_count = 0 & flight_requests() = 0 & queue_count = 0 & ms_credits = 0);

-- A way that a FILL had been sent to when it was flushed gets no line from that fill.
invariant "flushed line never revived"
  forall b: bank_t do forall w: way_t do
    !flushed[b][w] | (lines[b][w].state != LINE_SHARED & lines[b][w].state != LINE_MODIFIED)
  end end;

liveness "traffic drains"
  sweep = 0 & owed = 0 & init_credits = 0 & ms_credits = CREDITS & ms_count() = 0
  & command_count = 0 & write_count = 0
  & forall b: bank_t do fill_fifo[b].count = 0 end
  & forall b: bank_t do forall w: way_t do seq_pending[b][w] = OWNER_NONE end end;

-- the cases the checks are for must be reached
cover "two requests to one set outstanding"
  exists b: bank_t do ms_outstanding[b] >= 2 end;

cover "fill done waits while the response FIFO is full"
  resp_count = RESP_DEPTH & exists b: bank_t do fill_fifo[b].count > 0 end;

cover "every way of a set fill pending"
  exists b: bank_t do forall w: way_t do pending(lines[b][w].state) end end;

cover "fill done from before a reset arrives during the sweep"
  !WITH_RESET
  | sweep > 0 & exists b: bank_t do exists w: way_t do seq_pending[b][w] = OWNER_STALE end end;

cover "request queue full"
  queue_count = CREDITS;

cover "modified line evicted by a READ"
  !LINE_DATA | TAG_COUNT = 1
  | command_count > 0 & commands[0].command = CMD_FILL & commands[0].writeback
    & commands[0].request.opcode = OP_READ;

cover "memory read held behind a write-back of its line"
  !LINE_DATA
  | command_count > 0 & needs_memory_read(commands[0]) & write_queued(commands[0].request.tag);

cover "WRITEBACK meets a fill-pending line"
  !LINE_DATA
  | exists i: 0..LATENCY-1 do flight[i].busy & flight[i].command = CMD_WRITE end;

cover "flushed way waits for its fill done while its line is allocated again"
  !LINE_DATA | WAY_COUNT = 1
  | exists w: way_t do exists x: way_t do
      lines[0][w].state = LINE_PENDING_FLUSHED & matches(lines[0][x], lines[0][w].tag)
    end end;

cover "WRITEBACK's fill flushed before its fill done"
  !LINE_DATA
  | exists w: way_t do
      lines[0][w].state = LINE_PENDING_FLUSHED & seq_pending[0][w] = OWNER_LIVE
      & seq_fill_state[0][w] = LINE_MODIFIED
    end;
