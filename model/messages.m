-- llc_tag messages: mesh stop, tag block and data sequencer, one rule per clock edge

-- One set per bank, so set and bank are the same index. A lookup takes effect at
-- select, and its outcome is a free choice between no line change and turning a
-- way that is not fill pending into fill pending with a FILL command, which covers
-- every opcode, hit and miss. Response and command leave LATENCY edges after select.
-- The fill-done FIFO has one entry because the model has no fill input register,
-- so a fill done can wait for at most one select slot.

const
  BANK_COUNT: 2;
  WAY_COUNT: 2;
  CREDITS: 3;
  RESP_DEPTH: 3;
  FILL_DEPTH: 1;
  LATENCY: 4;
  SWEEP_CYCLES: 2;

  -- design variants for the negative runs, all false in the design
  FILL_HELD_BY_RESPONSE_SPACE: false;
  SEQUENCER_KEEPS_FILLS_OVER_RESET: false;
  INIT_CREDITS_SHARE_PULSE: false;
  READY_WAITS_FOR_CREDIT: false;

type
  bank_t: 0..BANK_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  credit_t: 0..CREDITS;
  track_t: 0..CREDITS+RESP_DEPTH;
  owner_count_t: 0..1+FILL_DEPTH+LATENCY;

  owner_t: enum { OWNER_NONE, OWNER_LIVE, OWNER_STALE };

  -- A request is known by its set and by how many earlier requests to that set
  -- still wait for their response. This stands for the transaction id, and the
  -- mesh stop checks that a response comes back with nothing ahead of it.
  request_t: record
    set: bank_t;
    ahead: track_t;
  end;

  -- response and command of one lookup between select and the output registers
  flight_t: record
    busy: boolean;
    request: request_t;
    fill: boolean;
    way: way_t;
  end;

  fill_t: record
    way: way_t;
    stale: boolean;
  end;

  fill_fifo_t: record
    count: 0..FILL_DEPTH;
    entry: array [0..FILL_DEPTH-1] of fill_t;
  end;

var
  -- block
  phase: bank_t;
  sweep: 0..SWEEP_CYCLES;
  owed: credit_t;
  init_credits: credit_t;
  queue_count: credit_t;
  queue: array [0..CREDITS-1] of request_t;
  fill_pending: array [bank_t] of array [way_t] of boolean;
  flight: array [0..LATENCY-1] of flight_t;
  resp_count: 0..RESP_DEPTH;
  resp_fifo: array [0..RESP_DEPTH-1] of request_t;
  fill_fifo: array [bank_t] of fill_fifo_t;

  -- mesh stop
  ms_credits: credit_t;
  ms_outstanding: array [bank_t] of track_t;

  -- data sequencer
  seq_pending: array [bank_t] of array [way_t] of owner_t;
  seq_fill_last: boolean;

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
  if slot.fill then
    assert seq_pending[slot.request.set][slot.way] != OWNER_LIVE "second fill outstanding for one way";
    seq_pending[slot.request.set][slot.way] := OWNER_LIVE;
  end;
end;


-- fill done at select

procedure apply_fill(set: bank_t; fill: fill_t);
begin
  if fill_pending[set][fill.way] then
    assert !fill.stale "stale fill done completes a new line";
    fill_pending[set][fill.way] := false;
  else
    -- dropped and counted in FILL_DROPS
    assert fill.stale "fill done from the owner dropped";
  end;
end;


-- one clock edge

procedure clock_edge(send: boolean; set: bank_t; ready: boolean;
                     fill: boolean; fill_set: bank_t; fill_way: way_t;
                     allocate: boolean; way: way_t);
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
    flight[0].fill := allocate;
    if allocate then
      assert !fill_pending[phase][way] "fill-pending way allocated";
      fill_pending[phase][way] := true;
      flight[0].way := way;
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
    arriving.way := fill_way;
    arriving.stale := seq_pending[fill_set][fill_way] = OWNER_STALE;
    seq_pending[fill_set][fill_way] := OWNER_NONE;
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
    queue[queue_count].set := set;
    queue[queue_count].ahead := ms_outstanding[set];
    queue_count := queue_count + 1;
    ms_credits := ms_credits - 1;
    ms_outstanding[set] := ms_outstanding[set] + 1;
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
      fill_pending[b][w] := false;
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
  reset_left := true;
  core_reset();
end;


-- send: 0 idle, else a request to set send - 1
-- fill: 0 idle, else a fill done for set and way fill - 1
-- allocate: 0 no line change, else the lookup makes way allocate - 1 fill pending
ruleset send: 0..BANK_COUNT; ready: boolean; fill: 0..BANK_COUNT*WAY_COUNT; allocate: 0..WAY_COUNT do
  rule "clock"
    (send = 0 | ms_credits > 0)
    & (!ready | !READY_WAITS_FOR_CREDIT | ms_credits > 0)
    & (fill = 0 | (!seq_fill_last & seq_pending[(fill - 1) / WAY_COUNT][(fill - 1) % WAY_COUNT] != OWNER_NONE))
    & (fill = 0 | seq_pending[(fill - 1) / WAY_COUNT][(fill - 1) % WAY_COUNT] = OWNER_LIVE
       | sweep > 0 | SEQUENCER_KEEPS_FILLS_OVER_RESET)
    & (allocate = 0 | (selects_request() & !fill_pending[phase][allocate - 1]))
  ==>
    clock_edge(send > 0, (send > 0 ? send - 1 : 0), ready,
               fill > 0, (fill > 0 ? (fill - 1) / WAY_COUNT : 0), (fill > 0 ? (fill - 1) % WAY_COUNT : 0),
               allocate > 0, (allocate > 0 ? allocate - 1 : 0));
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
      if flight[i].fill & flight[i].request.set = b then
        if flight[i].way = w then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- Every fill-pending way has exactly one live fill coming back: a FILL command
-- in the pipeline, a fill the sequencer holds, or a fill done in the FIFO.
invariant "one owner per fill-pending way"
  forall b: bank_t do forall w: way_t do
    owners(b, w) <= 1 & (fill_pending[b][w] = (owners(b, w) = 1))
  end end;

invariant "credits conserved"
  ms_credits + owed + init_credits + queue_count = (sweep = 0 ? CREDITS : 0);

invariant "every request tracked"
  ms_count() = queue_count + flight_requests() + resp_count;

invariant "quiet during reset and sweep"
  sweep = 0 | (resp_count = 0 & flight_requests() = 0 & queue_count = 0 & ms_credits = 0);

liveness "traffic drains"
  sweep = 0 & owed = 0 & init_credits = 0 & ms_credits = CREDITS & ms_count() = 0
  & forall b: bank_t do fill_fifo[b].count = 0 end
  & forall b: bank_t do forall w: way_t do seq_pending[b][w] = OWNER_NONE end end;

-- the cases the checks are for must be reached
cover "two requests to one set outstanding"
  exists b: bank_t do ms_outstanding[b] >= 2 end;

cover "fill done waits while the response FIFO is full"
  resp_count = RESP_DEPTH & exists b: bank_t do fill_fifo[b].count > 0 end;

cover "every way of a set fill pending"
  exists b: bank_t do forall w: way_t do fill_pending[b][w] end end;

cover "fill done from before a reset arrives during the sweep"
  sweep > 0 & exists b: bank_t do exists w: way_t do seq_pending[b][w] = OWNER_STALE end end;

cover "request queue full"
  queue_count = CREDITS;
