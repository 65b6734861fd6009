// Tag bank: lookup pipeline of one set-interleaved bank
//
// In its own slot the bank takes a waiting fill done, or else the oldest queued request, reads the set's two tag
// macros and its count macro in the next cycle, compares the sixteen ways in the cycle after and decides the hit or
// victim, the response, the command and the new row in the one after that. The row is written back in the other
// slot, after the next lookup of the bank has already read, so the compare stage replaces the one way that the
// previous lookup changed with its write data when both are to the same set. After reset the bank writes every row
// invalid before it selects anything.

module tag_bank
  import llc_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  control_t     control,

  // queue and fill-done heads
  input  logic         queue_valid,
  input  request_t     queue_request,
  output logic         queue_pop,
  input  logic         fill_valid,
  input  fill_t        fill,
  output logic         fill_pop,

  // response and command
  input  logic         resp_space,
  output logic         request_selected,
  output logic         resp_push,
  output response_t    resp_data,
  output logic         cmd_push,
  output command_t     cmd_data,

  output bank_events_t events,
  output logic         init_done
);

  localparam int KEYS = (1 << COUNT_BITS) + 1;
  localparam int TAG_MACROS = WAYS / WAYS_PER_TAG_MACRO;
  localparam int WAY_COUNT_BITS = 2 * COUNT_BITS;
  localparam int LFSR_BITS = 8;
  localparam int INSERT_BITS = 5;
  localparam int STATE_BITS = 3;
  localparam logic [BANK_SET_BITS-1:0] LAST_ROW = '1;

  // slot, sweep and stage valids
  logic select_slot;
  logic sweeping;
  logic sweep_done;
  logic [BANK_SET_BITS-1:0] sweep_row;
  logic predictor_done;
  logic select_fill;
  logic select_request;
  logic read_valid;
  logic compare_valid;
  logic decide_valid;

  // lookup register
  logic lookup_clk;
  logic lookup_is_fill;
  request_t lookup_request;
  fill_t lookup_fill;
  logic [BANK_SET_BITS-1:0] lookup_set;
  logic lookup_reads;
  logic lookup_allocating;

  // arrays
  logic [TAG_MACROS-1:0] tag_enable;
  logic [TAG_MACROS-1:0] tag_write;
  logic [TAG_MACROS-1:0][TAG_ROW_BITS-1:0] tag_wdata;
  logic [TAG_MACROS-1:0][TAG_ROW_BITS-1:0] tag_rdata;
  logic [WAYS-1:0][ENTRY_BITS-1:0] write_entry;
  logic [WAYS-1:0][ENTRY_BITS-1:0] array_entry;
  logic count_enable;
  logic count_write;
  logic [COUNT_ROW_BITS-1:0] count_wdata;
  logic [COUNT_ROW_BITS-1:0] count_rdata;
  logic [BANK_SET_BITS-1:0] array_addr;
  logic array_read;

  // compare stage, combinational
  logic [WAYS-1:0][ENTRY_BITS-1:0] read_entry;
  logic [WAYS-1:0][WAY_COUNT_BITS-1:0] read_counts;
  logic [WAYS-1:0][STATE_BITS-1:0] read_state;
  logic [WAYS-1:0] way_failed;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_fill_ready;
  logic [KEYS-1:0][WAYS-1:0] way_keys;
  logic [KEYS-1:0][WAYS-1:0] way_below;
  logic [KEYS-1:0] least_key;
  logic [WAYS-1:0] fill_way;
  logic lookup_checked;
  logic any_match;
  logic any_failed;
  logic [STATE_BITS-1:0] target_state_next;
  logic fill_state_good;

  // compare registers
  logic compare_clk;
  logic compare_is_fill;
  logic compare_read;
  logic compare_writeback;
  logic compare_flush;
  logic compare_error;
  logic compare_txn_error;
  logic [TXN_BITS-1:0] compare_txn;
  logic [SRC_BITS-1:0] compare_src;
  logic [TAG_BITS-1:0] compare_tag;
  logic [BANK_SET_BITS-1:0] compare_set;
  logic [STATE_BITS-1:0] compare_fill_state;
  logic [WAYS-1:0] compare_fill_way;
  logic [WAYS-1:0] compare_match;
  logic compare_hit;
  logic compare_miss;
  logic compare_tag_error;
  logic [STATE_BITS-1:0] compare_target_state;
  logic compare_fill_apply;
  logic [KEYS-1:0][WAYS-1:0] compare_keys;
  logic [KEYS-1:0] compare_least;
  logic [WAYS-1:0][ENTRY_BITS-1:0] compare_entry;
  logic [WAYS-1:0][WAY_COUNT_BITS-1:0] compare_counts;
  logic compare_parity_error;

  // decide stage, combinational
  logic [LFSR_BITS-1:0] lfsr;
  logic [INSERT_BITS-1:0] insert_count;
  logic [COUNT_BITS-1:0] predicted_count;
  logic [WAYS-1:0] victim;
  logic [WAY_BITS-1:0] victim_way;
  logic no_candidate;
  logic hit;
  logic [WAY_BITS-1:0] hit_way;
  logic [WAYS-1:0] target;
  logic has_target;
  logic [WAY_COUNT_BITS-1:0] target_counts;
  logic [TAG_BITS-1:0] fill_tag;
  logic hit_pending;
  logic hit_dirty;
  logic flush_dirty;
  logic [STATE_BITS-1:0] victim_state;
  logic [TAG_BITS-1:0] victim_tag;
  logic [WAY_COUNT_BITS-1:0] victim_counts;
  logic [WAYS-1:0][STATE_BITS-1:0] stored_state;
  logic [WAYS-1:0][TAG_BITS-1:0] stored_tag;
  logic lookup;
  logic miss;
  logic zero_prediction;
  logic insert_due;
  logic insert_step;
  logic bypass;
  logic forced_insert;
  logic allocate;
  logic pass;
  logic evict;
  logic fill_apply;
  logic command;
  logic [1:0] kind;
  logic [WAY_BITS-1:0] way;
  logic [STATE_BITS-1:0] state;
  logic [TAG_BITS-1:0] tag;
  logic writeback;
  logic tag_written;
  logic count_written;
  logic upper_half;
  logic [WAYS-1:0] changed;
  logic [STATE_BITS-1:0] new_state;
  logic [TAG_BITS-1:0] new_tag;
  logic [ENTRY_BITS-1:0] new_entry;
  logic [WAY_COUNT_BITS-1:0] new_counts;
  logic [COUNT_BITS-1:0] next_current;
  logic update;
  bank_events_t decided_events;

  // decide registers
  logic same_set;
  logic [WAYS-1:0] forward_entry;
  logic [WAYS-1:0] forward_counts;
  logic decide_clk;
  logic [TXN_BITS-1:0] decide_txn;
  logic [SRC_BITS-1:0] decide_src;
  logic [BANK_SET_BITS-1:0] decide_set;
  logic decide_hit;
  logic decide_bypass;
  logic [WAY_BITS-1:0] decide_way;
  logic [STATE_BITS-1:0] decide_state;
  logic [TAG_BITS-1:0] decide_tag;
  logic [1:0] decide_kind;
  logic decide_writeback;
  logic [WAYS-1:0] decide_changed;
  logic [ENTRY_BITS-1:0] decide_entry;
  logic [WAY_COUNT_BITS-1:0] decide_counts;
  logic [WAY_COUNT_BITS-1:0] decide_update_counts;
  logic decide_resp;
  logic decide_command;
  logic decide_update;
  logic [TAG_MACROS-1:0] decide_tag_write;
  logic decide_count_write;
  logic decide_write;

  // own slot, alternating with the other bank
  always_ff @(posedge clk) begin
    if (reset) begin
      select_slot <= (BANK == 0);
    end else begin
      select_slot <= ~select_slot;
    end
  end

  // init sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_done <= 1'b0;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweeping <= sweep_row != LAST_ROW;
      sweep_done <= sweep_row == LAST_ROW;
      sweep_row <= sweep_row + 1'b1;
    end
  end

  assign init_done = sweep_done & predictor_done;

  // A fill done goes first. A request also needs room in the response FIFO.
  assign select_fill = select_slot & init_done & fill_valid;
  assign select_request = select_slot & init_done & ~fill_valid & queue_valid & resp_space;
  assign fill_pop = select_fill;
  assign queue_pop = select_request;
  assign request_selected = select_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      read_valid <= select_fill | select_request;
      compare_valid <= read_valid;
      decide_valid <= compare_valid;
    end
  end

  // lookup register, loaded in every own slot
  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (select_slot | reset),
    .test_enable (test_enable),
    .clk_gated   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_is_fill <= fill_valid;
    lookup_request <= queue_request;
    lookup_fill <= fill;
  end

  assign lookup_set = lookup_is_fill ? lookup_fill.set : lookup_request.set[SET_BITS-1:1];
  assign lookup_reads = lookup_is_fill | ~lookup_request.request_error;
  assign lookup_allocating = ~lookup_is_fill & ~lookup_request.request_error &
                             ((lookup_request.opcode == OPCODE_READ) | (lookup_request.opcode == OPCODE_WRITEBACK));

  // array access
  // Reads come in the cycle after select and writes in the cycle after decide, which is always the other slot.
  assign array_read = read_valid & lookup_reads;
  assign decide_write = |decide_tag_write | decide_count_write;

  always_comb begin
    if (sweeping) begin
      array_addr = sweep_row;
    end else if (decide_write) begin
      array_addr = decide_set;
    end else begin
      array_addr = lookup_set;
    end
  end

  always_comb begin
    for (int k = 0; k < TAG_MACROS; k++) begin
      tag_write[k] = sweeping | decide_tag_write[k];
      tag_enable[k] = tag_write[k] | array_read;
    end
  end

  assign count_write = sweeping | decide_count_write;
  assign count_enable = count_write | array_read;

  // write-back rows
  // Reset marks every way changed with a zero entry, so the sweep writes zero rows through the same muxes.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      write_entry[w] = decide_changed[w] ? decide_entry : compare_entry[w];
    end
  end

  // way w sits in macro w / 8 at entry w % 8
  assign tag_wdata = write_entry;
  assign array_entry = tag_rdata;

  always_comb begin
    count_wdata = '0;
    for (int w = 0; w < WAYS; w++) begin
      count_wdata[WAY_COUNT_BITS * w +: WAY_COUNT_BITS] = decide_changed[w] ? decide_counts : compare_counts[w];
    end
  end

  for (genvar k = 0; k < TAG_MACROS; k++) begin : g_tag
    sram_tag u_sram (
      .clk    (clk),
      .enable (tag_enable[k]),
      .write  (tag_write[k]),
      .addr   (array_addr),
      .wdata  (tag_wdata[k]),
      .rdata  (tag_rdata[k])
    );
  end

  sram_count u_count_sram (
    .clk    (clk),
    .enable (count_enable),
    .write  (count_write),
    .addr   (array_addr),
    .wdata  (count_wdata),
    .rdata  (count_rdata)
  );

  // forward of the previous lookup's write
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_entry[w] = array_entry[w];
      read_counts[w] = count_rdata[WAY_COUNT_BITS * w +: WAY_COUNT_BITS];
      if (forward_entry[w]) begin
        read_entry[w] = decide_entry;
      end
      if (forward_counts[w]) begin
        read_counts[w] = decide_counts;
      end
    end
  end

  // per-way parity, match and key class
  assign lookup_checked = ~lookup_is_fill & ~lookup_request.request_error;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [STATE_BITS-1:0] way_state;
    logic [COUNT_BITS-1:0] average;
    logic [COUNT_BITS-1:0] current;
    logic [COUNT_BITS-1:0] remaining;
    logic [COUNT_BITS:0] key;
    logic live;
    logic pending;
    logic present;

    assign way_state = read_entry[w][TAG_BITS +: STATE_BITS];
    assign average = read_counts[w][COUNT_BITS +: COUNT_BITS];
    assign current = read_counts[w][0 +: COUNT_BITS];
    assign remaining = (average > current) ? average - current : '0;

    // parity and state classes
    assign way_failed[w] = (read_entry[w][ENTRY_BITS-1 -: 2] != entry_parity(read_entry[w][ENTRY_BITS-3:0])) |
                           (way_state == STATE_ERROR);
    assign live = ~way_failed[w] &
                  ((way_state == STATE_SHARED) | (way_state == STATE_EXCLUSIVE) | (way_state == STATE_MODIFIED));
    assign pending = ~way_failed[w] &
                     ((way_state == STATE_FILL_PENDING) | (way_state == STATE_PENDING_MODIFIED) |
                      (way_state == STATE_PENDING_FLUSHED));
    assign present = live | (pending & (way_state != STATE_PENDING_FLUSHED));

    assign read_state[w] = way_state;
    assign way_match[w] = lookup_checked & present & (read_entry[w][TAG_BITS-1:0] == lookup_request.tag);
    assign key = {1'b0, remaining} + 1'b1;

    // key class and lower-key flags
    // Pending and parity-failed ways are in no class, so they are never victims.
    assign way_keys[0][w] = ~way_failed[w] & (way_state == STATE_INVALID);
    assign way_below[0][w] = 1'b0;
    for (genvar k = 1; k < KEYS; k++) begin : g_key
      assign way_keys[k][w] = live & (key == (COUNT_BITS + 1)'(k));
      assign way_below[k][w] = way_keys[0][w] | (live & (key < (COUNT_BITS + 1)'(k)));
    end

    assign fill_way[w] = lookup_is_fill & (lookup_fill.way == WAY_BITS'(w));
    assign way_fill_ready[w] = fill_way[w] & pending;
  end

  // least key of the set, one-hot
  always_comb begin
    for (int k = 0; k < KEYS; k++) begin
      least_key[k] = |way_keys[k] & ~|way_below[k];
    end
  end

  // Hit, miss, tag error and the state of the hit or fill way are resolved here and registered, which keeps their
  // 16-way reductions out of the decide stage.
  assign any_match = |way_match;
  assign any_failed = |way_failed;

  always_comb begin
    target_state_next = '0;
    for (int w = 0; w < WAYS; w++) begin
      target_state_next = target_state_next | (read_state[w] & {STATE_BITS{way_match[w] | fill_way[w]}});
    end
  end

  assign fill_state_good = (lookup_fill.state == STATE_SHARED) | (lookup_fill.state == STATE_EXCLUSIVE) |
                           (lookup_fill.state == STATE_MODIFIED);

  // compare registers
  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_valid | reset),
    .test_enable (test_enable),
    .clk_gated   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_is_fill <= lookup_is_fill;
    compare_read <= ~lookup_is_fill & ~lookup_request.request_error & (lookup_request.opcode == OPCODE_READ);
    compare_writeback <= ~lookup_is_fill & ~lookup_request.request_error & (lookup_request.opcode == OPCODE_WRITEBACK);
    compare_flush <= ~lookup_is_fill & ~lookup_request.request_error & (lookup_request.opcode == OPCODE_FLUSH);
    compare_error <= ~lookup_is_fill & lookup_request.request_error;
    compare_txn_error <= lookup_request.txn_error;
    compare_txn <= lookup_request.txn;
    compare_src <= lookup_request.src;
    compare_tag <= lookup_request.tag;
    compare_set <= lookup_set;
    compare_fill_state <= lookup_fill.state;
    compare_fill_way <= fill_way;
    compare_fill_apply <= |way_fill_ready & fill_state_good;
    compare_match <= way_match;
    compare_hit <= any_match;
    compare_miss <= lookup_allocating & ~any_match & ~any_failed;
    compare_tag_error <= lookup_checked & ~any_match & any_failed;
    compare_target_state <= target_state_next;
    compare_keys <= way_keys;
    compare_least <= least_key;
    compare_entry <= read_entry;
    compare_counts <= read_counts;
    compare_parity_error <= any_failed;
  end

  // predictor
  hit_predictor u_predictor (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .default_count   (control.default_count),
    .update_enable   (control.predictor_update),
    .lookup_valid    (read_valid & lookup_allocating),
    .lookup_tag      (lookup_request.tag),
    .predicted_count (predicted_count),
    .update_valid    (decide_update),
    .update_tag      (decide_tag),
    .update_average  (decide_update_counts[COUNT_BITS +: COUNT_BITS]),
    .update_current  (decide_update_counts[0 +: COUNT_BITS]),
    .init_done       (predictor_done)
  );

  // victim among the candidates
  victim_select #(
    .KEYS (KEYS)
  ) u_victim_select (
    .key_ways   (compare_keys),
    .least      (compare_least),
    .start      (lfsr[WAY_BITS-1:0]),
    .victim     (victim),
    .victim_way (victim_way)
  );

  assign no_candidate = ~|compare_least;

  // stored fields of the compared row
  for (genvar w = 0; w < WAYS; w++) begin : g_field
    assign stored_state[w] = compare_entry[w][TAG_BITS +: STATE_BITS];
    assign stored_tag[w] = compare_entry[w][TAG_BITS-1:0];
  end

  // hit way or fill way
  assign hit = compare_hit;
  assign target = compare_match | compare_fill_way;
  assign has_target = hit | compare_is_fill;

  always_comb begin
    hit_way = '0;
    target_counts = '0;
    fill_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_way = hit_way | (WAY_BITS'(w) & {WAY_BITS{compare_match[w]}});
      target_counts = target_counts | (compare_counts[w] & {WAY_COUNT_BITS{target[w]}});
      fill_tag = fill_tag | (stored_tag[w] & {TAG_BITS{compare_fill_way[w]}});
    end
  end

  // victim fields
  always_comb begin
    victim_state = '0;
    victim_tag = '0;
    victim_counts = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_state = victim_state | (stored_state[w] & {STATE_BITS{victim[w]}});
      victim_tag = victim_tag | (stored_tag[w] & {TAG_BITS{victim[w]}});
      victim_counts = victim_counts | (compare_counts[w] & {WAY_COUNT_BITS{victim[w]}});
    end
  end

  // outcome of the lookup
  // A miss here is a READ or WRITEBACK miss in a set without parity-failed ways. A request that neither hits nor
  // finds such a set gets the tag-error response and changes nothing.
  assign lookup = compare_read | compare_writeback | compare_flush;
  assign miss = compare_miss;
  assign hit_pending = (compare_target_state == STATE_FILL_PENDING) | (compare_target_state == STATE_PENDING_MODIFIED);
  assign hit_dirty = (compare_target_state == STATE_MODIFIED) | (compare_target_state == STATE_PENDING_MODIFIED);
  assign flush_dirty = compare_flush & hit & hit_dirty;

  // zero prediction, bypass or forced insert
  assign zero_prediction = control.bypass_enable & (predicted_count == '0);
  assign insert_due = &insert_count;
  assign insert_step = miss & ~no_candidate & zero_prediction;
  assign bypass = insert_step & ~insert_due;
  assign forced_insert = insert_step & insert_due;
  assign allocate = miss & ~no_candidate & ~bypass;
  assign pass = miss & (no_candidate | bypass);

  // A victim of key 0 is invalid, so it reports no line and updates no prediction.
  assign evict = allocate & ~compare_least[0];

  assign fill_apply = compare_fill_apply;

  // response and command fields
  assign command = miss | ((compare_read | compare_writeback) & hit) | flush_dirty;
  assign writeback = flush_dirty | (evict & (victim_state == STATE_MODIFIED));

  always_comb begin
    if (pass) begin
      kind = KIND_PASS;
    end else if (allocate) begin
      kind = KIND_FILL;
    end else if (compare_writeback & hit_pending) begin
      kind = KIND_WRITE;
    end else if (compare_writeback) begin
      kind = KIND_FILL;
    end else begin
      kind = KIND_READ;
    end
  end

  always_comb begin
    if (hit) begin
      way = hit_way;
    end else if (allocate) begin
      way = victim_way;
    end else begin
      way = '0;
    end
  end

  always_comb begin
    if (compare_error | compare_tag_error) begin
      state = STATE_ERROR;
    end else if (hit) begin
      state = compare_target_state;
    end else if (evict) begin
      state = victim_state;
    end else begin
      state = STATE_INVALID;
    end
  end

  always_comb begin
    if (hit) begin
      tag = compare_tag;
    end else if (evict) begin
      tag = victim_tag;
    end else begin
      tag = '0;
    end
  end

  // write-back entry and counts
  assign tag_written = allocate | ((compare_writeback | compare_flush) & hit) | fill_apply;
  assign count_written = allocate | ((compare_read | compare_writeback) & hit);
  assign upper_half = has_target ? |target[WAYS-1:WAYS_PER_TAG_MACRO] : victim_way[WAY_BITS-1];
  assign changed = has_target ? target : victim;

  // A line under fill keeps its pending state until the fill done, which then applies what it recorded. A WRITEBACK
  // always leaves its way PENDING_MODIFIED, since the data it sends into the way is dirty even when its FILL is the
  // way's only outstanding command, and a FLUSH before the fill done must then write it back.
  always_comb begin
    if (compare_is_fill) begin
      if (compare_target_state == STATE_PENDING_MODIFIED) begin
        new_state = STATE_MODIFIED;
      end else if (compare_target_state == STATE_PENDING_FLUSHED) begin
        new_state = STATE_INVALID;
      end else begin
        new_state = compare_fill_state;
      end
    end else if (compare_flush) begin
      new_state = hit_pending ? STATE_PENDING_FLUSHED : STATE_INVALID;
    end else if (compare_writeback) begin
      new_state = STATE_PENDING_MODIFIED;
    end else begin
      new_state = STATE_FILL_PENDING;
    end
  end

  assign new_tag = compare_is_fill ? fill_tag : compare_tag;
  assign new_entry = {entry_parity({new_state, new_tag}) ^ {1'b0, control.parity_inject}, new_state, new_tag};

  assign next_current = (&target_counts[0 +: COUNT_BITS]) ? target_counts[0 +: COUNT_BITS] :
                        target_counts[0 +: COUNT_BITS] + 1'b1;
  assign new_counts = hit ? {target_counts[COUNT_BITS +: COUNT_BITS], next_current} :
                      {predicted_count, {COUNT_BITS{1'b0}}};

  // predictor update for an evicted or flushed line
  assign update = evict | (compare_flush & hit);

  // events
  always_comb begin
    decided_events = '0;
    decided_events.lookup = lookup;
    decided_events.hit = lookup & hit;
    decided_events.miss = lookup & ~hit & ~compare_tag_error;
    decided_events.bypass = bypass;
    decided_events.forced_insert = forced_insert;
    decided_events.pass_all_pending = miss & no_candidate;
    decided_events.fill_applied = fill_apply;
    decided_events.fill_dropped = compare_is_fill & ~fill_apply;
    decided_events.request_error = compare_error;
    decided_events.fatal = compare_error & compare_txn_error;
    decided_events.tag_parity_error = lookup & compare_parity_error;
    decided_events.eviction = evict;
  end

  // victim start position and insert counter
  always_ff @(posedge clk) begin
    if (reset) begin
      lfsr <= LFSR_BITS'(1);
      insert_count <= '0;
    end else if (decide_valid) begin
      if (miss) begin
        lfsr <= {lfsr[LFSR_BITS-2:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
      end
      if (insert_step) begin
        insert_count <= insert_count + 1'b1;
      end
    end
  end

  // The next lookup of the bank, if there is one, sits in the lookup register while this one decides, so the way
  // selects of the forward are registered here.
  assign same_set = lookup_set == compare_set;

  // decide strobes, loaded every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      decide_resp <= 1'b0;
      decide_command <= 1'b0;
      decide_update <= 1'b0;
      decide_tag_write <= '0;
      decide_count_write <= 1'b0;
      forward_entry <= '0;
      forward_counts <= '0;
      events <= '0;
    end else begin
      decide_resp <= decide_valid & ~compare_is_fill;
      decide_command <= decide_valid & command;
      decide_update <= decide_valid & update;
      decide_tag_write <= {decide_valid & tag_written & upper_half, decide_valid & tag_written & ~upper_half};
      decide_count_write <= decide_valid & count_written;
      forward_entry <= {WAYS{decide_valid & same_set & tag_written}} & changed;
      forward_counts <= {WAYS{decide_valid & same_set & count_written}} & changed;
      events <= decide_valid ? decided_events : '0;
    end
  end

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_valid | reset),
    .test_enable (test_enable),
    .clk_gated   (decide_clk)
  );

  // decide fields
  always_ff @(posedge decide_clk) begin
    decide_txn <= compare_txn;
    decide_src <= compare_src;
    decide_set <= compare_set;
    decide_hit <= compare_error ? compare_txn_error : hit;
    decide_bypass <= pass;
    decide_way <= way;
    decide_state <= state;
    decide_tag <= tag;
    decide_kind <= kind;
    decide_writeback <= writeback;
    decide_update_counts <= has_target ? target_counts : victim_counts;
  end

  always_ff @(posedge decide_clk) begin
    if (reset) begin
      decide_changed <= '1;
      decide_entry <= '0;
      decide_counts <= '0;
    end else begin
      decide_changed <= changed;
      decide_entry <= new_entry;
      decide_counts <= new_counts;
    end
  end

  // response and command
  assign resp_push = decide_resp;
  assign resp_data.txn = decide_txn;
  assign resp_data.hit = decide_hit;
  assign resp_data.bypass = decide_bypass;
  assign resp_data.way = decide_way;
  assign resp_data.state = decide_state;
  assign resp_data.tag = decide_tag;

  assign cmd_push = decide_command;
  assign cmd_data.set = {decide_set, 1'(BANK)};
  assign cmd_data.way = decide_way;
  assign cmd_data.kind = decide_kind;
  assign cmd_data.src = decide_src;
  assign cmd_data.writeback = decide_writeback;

endmodule
