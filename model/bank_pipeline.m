-- llc_tag bank pipeline, one rule per clock edge, checked against atomic lookups

-- Edges are numbered as in the pipeline table: select 2, read 3, compare 4, decide 5,
-- tag and count write 6, predictor update read 6, update match 7, predictor write 8.
-- The bank selects on even edges, so its macros are read on odd edges and written
-- on even ones. Every op is checked at its write edge against the same op applied
-- on its own to tables that have seen every earlier op, and those tables are the
-- macros themselves, because the check keeps them equal at every write.
--
-- The valid and pseudo-LRU flops change with the predictor write at edge 8, so
-- the lookup and update forwards carry the valid bit as well.

-- sizes, and the features a run leaves in
const
  SET_COUNT: 1;
  WAY_COUNT: 3;
  TAG_COUNT: 4;
  COUNT_MAX: 1;
  PRED_WAYS: 2;
  DEFAULT_COUNT: 1;
  -- the insert counter forces an insert when it wraps (31 in the design)
  INSERT_MAX: 1;
  PARITY_INJECT: false;
  PREDICTOR_UPDATE: false;
  WITH_WRITEBACK: true;
  WITH_FLUSH: true;
  WITH_ERROR: true;
  FILL_MODIFIED: true;
  FILL_BAD_STATE: true;
  WITH_OTHER_SET: true;

  -- design variants for the negative runs, all false in the design
  NO_TAG_FORWARD: false;
  FORWARD_ACROSS_SETS: false;
  NO_PENDING_WRITE_FORWARD: false;
  NO_UPDATE_LOOP: false;
  INJECT_WHOLE_ROW: false;

type
  set_t: scalarset(SET_COUNT);
  way_t: 0..WAY_COUNT-1;
  tag_t: scalarset(TAG_COUNT);
  count_t: 0..COUNT_MAX;
  pway_t: 0..PRED_WAYS-1;
  -- two-bit LFSR of period 3 in place of the eight-bit one
  lfsr_t: 1..3;
  insert_t: 0..INSERT_MAX;

  line_t: enum { LINE_INVALID, LINE_SHARED, LINE_EXCLUSIVE, LINE_MODIFIED,
                 LINE_FILL_PENDING, LINE_PENDING_MODIFIED, LINE_PENDING_FLUSHED, LINE_ERROR };
  -- OP_OTHER stands for any op to a set whose tables are not kept here. It writes
  -- one way of its own set with an entry no tracked set can hold, so a wrong
  -- same-set forward shows up in the tracked set.
  kind_t: enum { OP_IDLE, OP_READ, OP_WRITEBACK, OP_FLUSH, OP_FILL, OP_ERROR, OP_OTHER };
  command_t: enum { CMD_NONE, CMD_READ, CMD_FILL, CMD_PASS, CMD_WRITE };
  event_t: enum { EVENT_NONE, EVENT_BYPASS, EVENT_FORCED_INSERT, EVENT_PASS_ALL_PENDING, EVENT_FILL, EVENT_FILL_DROP };

  -- Tag entry with its counts. Bad marks a stored parity that fails. Fields that
  -- cannot change an outcome are left undefined: all of a failed entry, and tag
  -- and counts of an invalid or flushed one.
  entry_t: record
    tag: tag_t;
    state: line_t;
    bad: boolean;
    cur: count_t;
    avg: count_t;
  end;
  row_t: array [way_t] of entry_t;

  -- Predictor entry with its valid bit from the flops, undefined while not valid.
  -- The predictor has one set and the partial tag is the tag itself.
  pentry_t: record
    valid: boolean;
    ptag: tag_t;
    avg: count_t;
  end;
  prow_t: array [pway_t] of pentry_t;

  predictor_t: record
    entry: prow_t;
    lru: pway_t;
  end;

  op_t: record
    kind: kind_t;
    set: set_t;
    tag: tag_t;
    way: way_t;
    fill_state: line_t;
    inject: boolean;
  end;

  outcome_t: record
    hit: boolean;
    bypass: boolean;
    way: way_t;
    state: line_t;
    tag: tag_t;
    command: command_t;
    command_way: way_t;
    writeback: boolean;
    parity_error: boolean;
    event: event_t;
  end;

  -- predictor update request: the evicted or flushed line
  update_t: record
    busy: boolean;
    tag: tag_t;
    avg: count_t;
    cur: count_t;
  end;

  -- lookup register at select
  lookup_t: record
    busy: boolean;
    op: op_t;
  end;

  -- macro outputs after the read edge
  read_t: record
    busy: boolean;
    row: row_t;
    prow: prow_t;
  end;

  compare_t: record
    busy: boolean;
    op: op_t;
    row: row_t;
    view: prow_t;
  end;

  decide_t: record
    busy: boolean;
    op: op_t;
    outcome: outcome_t;
    writes: boolean;
    way: way_t;
    row: row_t;
    update: update_t;
  end;

  -- predictor update: read register and pending write register
  update_read_t: record
    busy: boolean;
    update: update_t;
    prow: prow_t;
  end;

  pending_t: record
    busy: boolean;
    way: pway_t;
    ptag: tag_t;
    avg: count_t;
  end;

var
  phase: 0..1;

  -- macros and flops
  tags: array [set_t] of row_t;
  predictor: predictor_t;
  lfsr: lfsr_t;
  insert: insert_t;

  -- pipeline registers
  lookup: lookup_t;
  read: read_t;
  compare: compare_t;
  decide: decide_t;
  update_read: update_read_t;
  pending: pending_t;

  -- reference state that the pipeline cannot reach before the write edge; the
  -- reference tag and count tables are the macros themselves, checked at every write
  ref_predictor: predictor_t;
  ref_lfsr: lfsr_t;
  ref_insert: insert_t;


-- lookup function shared by the pipeline and the reference

function is_line(state: line_t): boolean;
begin
  return state = LINE_SHARED | state = LINE_EXCLUSIVE | state = LINE_MODIFIED;
end;

function is_pending(state: line_t): boolean;
begin
  return state = LINE_FILL_PENDING | state = LINE_PENDING_MODIFIED | state = LINE_PENDING_FLUSHED;
end;

function failed(entry: entry_t): boolean;
begin
  return entry.bad | entry.state = LINE_ERROR;
end;

procedure tidy(var entry: entry_t);
begin
  if entry.bad then
    undefine entry;
    entry.bad := true;
  elsif entry.state = LINE_INVALID | entry.state = LINE_PENDING_FLUSHED then
    undefine entry.tag;
    undefine entry.cur;
    undefine entry.avg;
  end;
end;

function matches(entry: entry_t; tag: tag_t): boolean;
begin
  return !failed(entry)
    & (is_line(entry.state) | entry.state = LINE_FILL_PENDING | entry.state = LINE_PENDING_MODIFIED)
    & entry.tag = tag;
end;

function candidate(entry: entry_t): boolean;
begin
  return !failed(entry) & (entry.state = LINE_INVALID | is_line(entry.state));
end;

function key(entry: entry_t): 0..COUNT_MAX+1;
begin
  if entry.state = LINE_INVALID then return 0; end;
  if entry.avg > entry.cur then return 1 + entry.avg - entry.cur; end;
  return 1;
end;

function next_lfsr(value: lfsr_t): lfsr_t;
begin
  switch value
  case 1: return 3;
  case 3: return 2;
  else return 1;
  end;
end;

function predicted(view: prow_t; tag: tag_t): count_t;
begin
  for w: pway_t do
    if view[w].valid & view[w].ptag = tag then return view[w].avg; end;
  end;
  return DEFAULT_COUNT;
end;

function saturate(value: 0..COUNT_MAX+1): count_t;
begin
  if value > COUNT_MAX then return COUNT_MAX; end;
  return value;
end;

procedure clear_outcome(var outcome: outcome_t);
begin
  outcome.hit := false;
  outcome.bypass := false;
  outcome.way := 0;
  outcome.state := LINE_INVALID;
  undefine outcome.tag;
  outcome.command := CMD_NONE;
  outcome.command_way := 0;
  outcome.writeback := false;
  outcome.parity_error := false;
  outcome.event := EVENT_NONE;
end;

-- Applies one op to a row and a predictor view. The row is the full set after
-- forwarding, and way is the one way the op changes when writes is set.
procedure apply_op(op: op_t; var row: row_t; view: prow_t; var lfsr_value: lfsr_t; var insert_value: insert_t;
                   var outcome: outcome_t; var writes: boolean; var way: way_t; var update: update_t);
  var hit: boolean;
  var h: way_t;
  var start: way_t;
  var found: boolean;
  var v: way_t;
  var best: 0..COUNT_MAX+2;
  var p: count_t;
  var victim: entry_t;
  var w: way_t;
begin
  clear_outcome(outcome);
  writes := false;
  way := 0;
  undefine update;
  update.busy := false;

  if op.kind = OP_ERROR then
    outcome.state := LINE_ERROR;
    return;
  end;

  if op.kind = OP_FILL then
    if !failed(row[op.way]) & is_pending(row[op.way].state) & is_line(op.fill_state) then
      switch row[op.way].state
      case LINE_FILL_PENDING:
        row[op.way].state := op.fill_state;
      case LINE_PENDING_MODIFIED:
        row[op.way].state := LINE_MODIFIED;
      case LINE_PENDING_FLUSHED:
        row[op.way].state := LINE_INVALID;
      end;
      row[op.way].bad := op.inject;
      tidy(row[op.way]);
      writes := true;
      way := op.way;
      outcome.event := EVENT_FILL;
    else
      outcome.event := EVENT_FILL_DROP;
    end;
    return;
  end;

  for i: way_t do
    if failed(row[i]) then outcome.parity_error := true; end;
  end;

  hit := false;
  for i: way_t do
    if matches(row[i], op.tag) then
      hit := true;
      h := i;
    end;
  end;

  -- hits
  if hit then
    outcome.hit := true;
    outcome.way := h;
    outcome.state := row[h].state;
    outcome.tag := op.tag;
    switch op.kind
    case OP_READ:
      outcome.command := CMD_READ;
      outcome.command_way := h;
      row[h].cur := saturate(row[h].cur + 1);
      row[h].bad := op.inject;
      tidy(row[h]);
      writes := true;
      way := h;
    case OP_WRITEBACK:
      outcome.command_way := h;
      if is_pending(row[h].state) then
        outcome.command := CMD_WRITE;
      else
        outcome.command := CMD_FILL;
      end;
      row[h].state := LINE_PENDING_MODIFIED;
      row[h].cur := saturate(row[h].cur + 1);
      row[h].bad := op.inject;
      tidy(row[h]);
      writes := true;
      way := h;
    case OP_FLUSH:
      if row[h].state = LINE_MODIFIED | row[h].state = LINE_PENDING_MODIFIED then
        outcome.command := CMD_READ;
        outcome.command_way := h;
        outcome.writeback := true;
      end;
      if PREDICTOR_UPDATE then
        update.busy := true;
        update.tag := row[h].tag;
        update.avg := row[h].avg;
        update.cur := row[h].cur;
      end;
      if is_pending(row[h].state) then
        row[h].state := LINE_PENDING_FLUSHED;
      else
        row[h].state := LINE_INVALID;
      end;
      row[h].bad := op.inject;
      tidy(row[h]);
      writes := true;
      way := h;
    end;
    return;
  end;

  -- tag-error response: no good way matches in a set with a failed one
  if outcome.parity_error then
    outcome.state := LINE_ERROR;
    return;
  end;

  -- flush miss
  if op.kind = OP_FLUSH then
    return;
  end;

  -- read or write-back miss
  start := lfsr_value % WAY_COUNT;
  lfsr_value := next_lfsr(lfsr_value);

  found := false;
  best := COUNT_MAX + 2;
  for k := 0 to WAY_COUNT-1 do
    w := (start + k) % WAY_COUNT;
    if candidate(row[w]) then
      if key(row[w]) < best then
        best := key(row[w]);
        v := w;
        found := true;
      end;
    end;
  end;

  if !found then
    outcome.bypass := true;
    outcome.command := CMD_PASS;
    outcome.event := EVENT_PASS_ALL_PENDING;
    return;
  end;

  p := predicted(view, op.tag);
  if p = 0 then
    if insert_value = INSERT_MAX then
      insert_value := 0;
      outcome.event := EVENT_FORCED_INSERT;
    else
      insert_value := insert_value + 1;
      outcome.bypass := true;
      outcome.command := CMD_PASS;
      outcome.event := EVENT_BYPASS;
      return;
    end;
  end;

  victim := row[v];
  outcome.way := v;
  outcome.command := CMD_FILL;
  outcome.command_way := v;
  outcome.state := victim.state;
  outcome.writeback := victim.state = LINE_MODIFIED;
  if victim.state != LINE_INVALID then outcome.tag := victim.tag; end;
  if is_line(victim.state) & PREDICTOR_UPDATE then
    update.busy := true;
    update.tag := victim.tag;
    update.avg := victim.avg;
    update.cur := victim.cur;
  end;
  row[v].tag := op.tag;
  row[v].state := (op.kind = OP_WRITEBACK ? LINE_PENDING_MODIFIED : LINE_FILL_PENDING);
  row[v].bad := op.inject;
  row[v].cur := 0;
  row[v].avg := p;
  tidy(row[v]);
  writes := true;
  way := v;
end;

-- Predictor update on a set view: returns the way written and its new entry.
procedure update_choice(update: update_t; view: prow_t; lru: pway_t; var result: pending_t);
  var found: boolean;
begin
  result.busy := true;
  result.ptag := update.tag;
  found := false;
  for w: pway_t do
    if !found & view[w].valid & view[w].ptag = update.tag then
      found := true;
      result.way := w;
      result.avg := (update.avg + update.cur + (update.cur > update.avg ? 1 : 0)) / 2;
    end;
  end;
  if found then return; end;

  result.avg := update.cur;
  for w: pway_t do
    if !found & !view[w].valid then
      found := true;
      result.way := w;
    end;
  end;
  if !found then result.way := lru; end;
end;

procedure predictor_write(var table: predictor_t; write: pending_t);
begin
  table.entry[write.way].valid := true;
  table.entry[write.way].ptag := write.ptag;
  table.entry[write.way].avg := write.avg;
  -- two ways: the one bit points away from the way touched
  table.lru := PRED_WAYS - 1 - write.way;
end;


-- even edge: select, compare, tag and count write, predictor update read and write

procedure even_edge(op: op_t);
  var next_compare: compare_t;
  var next_update_read: update_read_t;
  var ref_row: row_t;
  var ref_outcome: outcome_t;
  var ref_writes: boolean;
  var ref_way: way_t;
  var ref_update: update_t;
  var ref_write: pending_t;
begin
  -- compare: the previous op's one changed way replaces the macro data
  undefine next_compare;
  next_compare.busy := false;
  if lookup.busy then
    next_compare.busy := true;
    next_compare.op := lookup.op;
    if lookup.op.kind != OP_ERROR & lookup.op.kind != OP_OTHER then
      next_compare.row := read.row;
      if decide.busy & !NO_TAG_FORWARD then
        if decide.writes & (FORWARD_ACROSS_SETS | (decide.op.kind != OP_OTHER & decide.op.set = lookup.op.set)) then
          next_compare.row[decide.way] := decide.row[decide.way];
        end;
      end;
    end;
    if lookup.op.kind = OP_READ | lookup.op.kind = OP_WRITEBACK | lookup.op.kind = OP_FLUSH then
      next_compare.view := read.prow;
      if pending.busy & !NO_PENDING_WRITE_FORWARD then
        next_compare.view[pending.way].valid := true;
        next_compare.view[pending.way].ptag := pending.ptag;
        next_compare.view[pending.way].avg := pending.avg;
      end;
    end;
  end;

  -- predictor update read, beside the write below, so it sees the old entry
  undefine next_update_read;
  next_update_read.busy := false;
  if decide.busy then
    if decide.update.busy then
      next_update_read.busy := true;
      next_update_read.update := decide.update;
      next_update_read.prow := predictor.entry;
    end;
  end;

  -- predictor write of the op two ahead
  if pending.busy then
    predictor_write(predictor, pending);
  end;
  assert predictor = ref_predictor "predictor differs from the atomic reference";

  -- tag and count write, checked against the op applied on its own
  if decide.busy then
    if decide.op.kind = OP_ERROR | decide.op.kind = OP_OTHER then
      ref_outcome := decide.outcome;
      ref_writes := decide.writes;
      ref_update.busy := false;
      if decide.op.kind = OP_ERROR then
        clear_outcome(ref_outcome);
        ref_outcome.state := LINE_ERROR;
        ref_writes := false;
      end;
    else
      ref_row := tags[decide.op.set];
      apply_op(decide.op, ref_row, ref_predictor.entry, ref_lfsr, ref_insert, ref_outcome, ref_writes, ref_way, ref_update);
    end;
    assert decide.outcome = ref_outcome "outcome differs from the atomic reference";
    assert decide.writes = ref_writes "write enable differs from the atomic reference";
    if ref_writes & decide.op.kind != OP_OTHER then
      assert decide.row = ref_row "written row differs from the atomic reference";
      if INJECT_WHOLE_ROW & decide.op.inject then
        for w: way_t do
          decide.row[w].bad := true;
          tidy(decide.row[w]);
        end;
      end;
      tags[decide.op.set] := decide.row;
    end;
    if ref_update.busy then
      update_choice(ref_update, ref_predictor.entry, ref_predictor.lru, ref_write);
      predictor_write(ref_predictor, ref_write);
    end;
  end;

  compare := next_compare;
  update_read := next_update_read;
  undefine decide;
  decide.busy := false;
  undefine read;
  read.busy := false;
  undefine lookup;
  lookup.busy := false;
  if op.kind != OP_IDLE then
    lookup.busy := true;
    lookup.op := op;
  end;
  phase := 1;
end;


-- odd edge: read, decide, predictor update match

procedure odd_edge();
  var next_pending: pending_t;
  var next_decide: decide_t;
  var prow: prow_t;
  var view: prow_t;
begin
  -- update match: the pending write of the op ahead was not in the read data
  undefine next_pending;
  next_pending.busy := false;
  if update_read.busy then
    prow := update_read.prow;
    if pending.busy & !NO_PENDING_WRITE_FORWARD then
      prow[pending.way].valid := true;
      prow[pending.way].ptag := pending.ptag;
      prow[pending.way].avg := pending.avg;
    end;
    for w: pway_t do
      prow[w].valid := predictor.entry[w].valid;
    end;
    update_choice(update_read.update, prow, predictor.lru, next_pending);
  end;

  -- decide, with the update one op ahead taken from its match stage
  undefine next_decide;
  next_decide.busy := false;
  if compare.busy then
    next_decide.busy := true;
    next_decide.op := compare.op;
    if compare.op.kind = OP_OTHER then
      clear_outcome(next_decide.outcome);
      next_decide.writes := true;
      next_decide.way := compare.op.way;
      undefine next_decide.row;
      next_decide.row[compare.op.way].state := LINE_ERROR;
      next_decide.row[compare.op.way].bad := false;
      next_decide.update.busy := false;
    elsif compare.op.kind = OP_ERROR then
      clear_outcome(next_decide.outcome);
      next_decide.outcome.state := LINE_ERROR;
      next_decide.writes := false;
      next_decide.update.busy := false;
    else
      next_decide.row := compare.row;
      if compare.op.kind = OP_FILL then
        for w: pway_t do
          undefine view[w];
          view[w].valid := false;
        end;
      else
        view := compare.view;
        if next_pending.busy & !NO_UPDATE_LOOP then
          view[next_pending.way].valid := true;
          view[next_pending.way].ptag := next_pending.ptag;
          view[next_pending.way].avg := next_pending.avg;
        end;
      end;
      apply_op(compare.op, next_decide.row, view, lfsr, insert,
               next_decide.outcome, next_decide.writes, next_decide.way, next_decide.update);
    end;
    if !next_decide.writes then
      undefine next_decide.row;
      next_decide.way := 0;
    end;
  end;

  -- read slot: tag and count rows, and the predictor for requests
  undefine read;
  read.busy := false;
  if lookup.busy then
    if lookup.op.kind != OP_ERROR & lookup.op.kind != OP_OTHER then
      read.busy := true;
      read.row := tags[lookup.op.set];
      if lookup.op.kind != OP_FILL then
        read.prow := predictor.entry;
      end;
    end;
  end;

  pending := next_pending;
  decide := next_decide;
  undefine compare;
  compare.busy := false;
  undefine update_read;
  update_read.busy := false;
  phase := 0;
end;


startstate "after the init sweep"
begin
  phase := 0;
  for s: set_t do
    for w: way_t do
      undefine tags[s][w];
      tags[s][w].state := LINE_INVALID;
      tags[s][w].bad := false;
    end;
  end;
  for w: pway_t do
    undefine predictor.entry[w];
    predictor.entry[w].valid := false;
  end;
  predictor.lru := 0;
  lfsr := 1;
  insert := 0;
  ref_predictor := predictor;
  ref_lfsr := lfsr;
  ref_insert := insert;

  undefine lookup;
  lookup.busy := false;
  undefine read;
  read.busy := false;
  undefine compare;
  compare.busy := false;
  undefine decide;
  decide.busy := false;
  undefine update_read;
  update_read.busy := false;
  undefine pending;
  pending.busy := false;
end;


ruleset kind: kind_t; set: set_t; tag: tag_t; inject: boolean do
  rule "select request"
    phase = 0 & (PARITY_INJECT | !inject)
    & (kind = OP_READ | kind = OP_WRITEBACK & WITH_WRITEBACK | kind = OP_FLUSH & WITH_FLUSH)
  ==>
    var op: op_t;
  begin
    undefine op;
    op.kind := kind;
    op.set := set;
    op.tag := tag;
    op.inject := inject;
    even_edge(op);
  end;
end;

ruleset set: set_t; way: way_t; fill_state: line_t; inject: boolean do
  rule "select fill done"
    phase = 0
    & (fill_state = LINE_SHARED | fill_state = LINE_MODIFIED & FILL_MODIFIED | fill_state = LINE_INVALID & FILL_BAD_STATE)
    & (PARITY_INJECT | !inject)
  ==>
    var op: op_t;
  begin
    undefine op;
    op.kind := OP_FILL;
    op.set := set;
    op.way := way;
    op.fill_state := fill_state;
    op.inject := inject;
    even_edge(op);
  end;
end;

rule "select error request"
  phase = 0 & WITH_ERROR
==>
  var op: op_t;
begin
  undefine op;
  op.kind := OP_ERROR;
  even_edge(op);
end;

ruleset way: way_t do
  rule "select other set"
    phase = 0 & WITH_OTHER_SET
  ==>
    var op: op_t;
  begin
    undefine op;
    op.kind := OP_OTHER;
    op.way := way;
    even_edge(op);
  end;
end;

rule "select nothing"
  phase = 0
==>
  var op: op_t;
begin
  undefine op;
  op.kind := OP_IDLE;
  even_edge(op);
end;

rule "read edge"
  phase = 1
==>
  odd_edge();
end;


invariant "lfsr and insert counter agree when idle"
  (lookup.busy | compare.busy | decide.busy) | (lfsr = ref_lfsr & insert = ref_insert);

-- the cases the checks are for must be reached
function same_set(first: op_t; second: op_t): boolean;
begin
  return (first.kind = OP_READ | first.kind = OP_WRITEBACK | first.kind = OP_FLUSH | first.kind = OP_FILL)
       & (second.kind = OP_READ | second.kind = OP_WRITEBACK | second.kind = OP_FLUSH | second.kind = OP_FILL)
       & first.set = second.set;
end;

function is_request(op: op_t): boolean;
begin
  return op.kind = OP_READ | op.kind = OP_WRITEBACK | op.kind = OP_FLUSH;
end;

cover "write of one op forwarded to the next in the same set"
  phase = 0 & lookup.busy & decide.busy & decide.writes & same_set(decide.op, lookup.op);

cover "write of another set ahead of a lookup"
  !WITH_OTHER_SET | (phase = 0 & lookup.busy & decide.busy & decide.op.kind = OP_OTHER & is_request(lookup.op));

cover "predictor pending write forwarded to a lookup"
  !PREDICTOR_UPDATE | (phase = 0 & lookup.busy & pending.busy & is_request(lookup.op));

cover "predictor update one op ahead of a deciding lookup"
  !PREDICTOR_UPDATE | (phase = 1 & compare.busy & update_read.busy & is_request(compare.op));

cover "predictor pending write forwarded to an update"
  !PREDICTOR_UPDATE | (phase = 1 & update_read.busy & pending.busy);

cover "zero prediction bypassed"
  !PREDICTOR_UPDATE | (decide.busy & decide.outcome.event = EVENT_BYPASS);

cover "zero prediction inserted by the insert counter"
  !PREDICTOR_UPDATE | (decide.busy & decide.outcome.event = EVENT_FORCED_INSERT);

cover "miss with every way fill pending"
  decide.busy & decide.outcome.event = EVENT_PASS_ALL_PENDING;

cover "lookup reads a parity-failed way"
  !PARITY_INJECT | (decide.busy & decide.outcome.parity_error);

cover "fill done dropped"
  decide.busy & decide.outcome.event = EVENT_FILL_DROP;

cover "WRITEBACK hit under fill"
  !WITH_WRITEBACK | (decide.busy & decide.outcome.command = CMD_WRITE);

cover "FLUSH of a pending way"
  !WITH_FLUSH | (decide.busy & decide.op.kind = OP_FLUSH & decide.outcome.hit & is_pending(decide.outcome.state));

cover "fill done empties a flushed way"
  !WITH_FLUSH
  | (phase = 1 & compare.busy & compare.op.kind = OP_FILL & compare.op.fill_state != LINE_INVALID
     & !failed(compare.row[compare.op.way]) & compare.row[compare.op.way].state = LINE_PENDING_FLUSHED);

cover "tag-error response"
  !PARITY_INJECT | (decide.busy & is_request(decide.op) & decide.outcome.state = LINE_ERROR);

cover "hit beside a parity-failed way"
  !PARITY_INJECT | (decide.busy & decide.outcome.hit & decide.outcome.parity_error);
