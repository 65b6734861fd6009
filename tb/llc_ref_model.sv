// Transaction-level reference model of the llc_tag slice
package llc_ref_pkg;

  // line states
  localparam logic [2:0] STATE_INVALID      = 3'd0;
  localparam logic [2:0] STATE_SHARED       = 3'd1;
  localparam logic [2:0] STATE_EXCLUSIVE    = 3'd2;
  localparam logic [2:0] STATE_MODIFIED     = 3'd3;
  localparam logic [2:0] STATE_FILL_PENDING     = 3'd4;
  localparam logic [2:0] STATE_PENDING_MODIFIED = 3'd5;
  localparam logic [2:0] STATE_PENDING_FLUSHED  = 3'd6;
  localparam logic [2:0] STATE_ERROR            = 3'd7;

  // opcodes and command kinds
  localparam logic [3:0] OPCODE_READ      = 4'h1;
  localparam logic [3:0] OPCODE_WRITEBACK = 4'h2;
  localparam logic [3:0] OPCODE_FLUSH     = 4'h3;

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_FILL  = 2'd1;
  localparam logic [1:0] KIND_PASS  = 2'd2;
  localparam logic [1:0] KIND_WRITE = 2'd3;

  // register map
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0004;
  localparam logic [15:0] ADDR_DEFAULT_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_STATUS        = 16'h000C;
  localparam logic [15:0] ADDR_COUNTERS      = 16'h0010;
  localparam logic [31:0] ID_VALUE           = 32'h4C4C_0100;

  localparam int NUM_COUNTERS          = 12;
  localparam int CNT_LOOKUPS           = 0;
  localparam int CNT_HITS              = 1;
  localparam int CNT_MISSES            = 2;
  localparam int CNT_BYPASSES          = 3;
  localparam int CNT_FORCED_INSERTS    = 4;
  localparam int CNT_PASS_ALL_PENDING  = 5;
  localparam int CNT_FILLS             = 6;
  localparam int CNT_FILL_DROPS        = 7;
  localparam int CNT_FILL_OVERFLOWS    = 8;
  localparam int CNT_REQ_ERRORS        = 9;
  localparam int CNT_TAG_PARITY_ERRORS = 10;
  localparam int CNT_EVICTIONS         = 11;

  localparam int CTRL_BYPASS_ENABLE    = 0;
  localparam int CTRL_PREDICTOR_UPDATE = 1;
  localparam int CTRL_COUNT_ENABLE     = 2;
  localparam int CTRL_PARITY_INJECT    = 3;

  typedef struct packed {
    logic [11:0] txn;
    logic [7:0]  src;
    logic [3:0]  opcode;
    logic [35:0] addr;
    logic [3:0]  parity;
  } request_t;

  typedef struct packed {
    logic [11:0] txn;
    logic        hit;
    logic        bypass;
    logic [3:0]  way;
    logic [2:0]  state;
    logic [26:0] tag;
  } response_t;

  typedef struct packed {
    logic       valid;
    logic [8:0] set;
    logic [3:0] way;
    logic [1:0] kind;
    logic [7:0] src;
    logic       writeback;
  } command_t;

  // one set of one bank: tag entries and counts of all 16 ways
  typedef struct packed {
    logic [15:0][31:0] entry;
    logic [15:0][2:0]  cur;
    logic [15:0][2:0]  avg;
  } set_t;

  typedef enum int {
    OUTCOME_ERROR,
    OUTCOME_HIT,
    OUTCOME_ALLOCATE,
    OUTCOME_FORCED_INSERT,
    OUTCOME_BYPASS,
    OUTCOME_ALL_PENDING,
    OUTCOME_FLUSH_MISS,
    OUTCOME_TAG_ERROR
  } outcome_e;

  // request field helpers
  function automatic logic [3:0] request_parity(request_t r);
    return {^r.addr[35:18], ^r.addr[17:0], ^{r.src, r.opcode}, ^r.txn};
  endfunction

  function automatic int request_bank(request_t r);
    return int'(r.addr[0]);
  endfunction

  function automatic string response_text(response_t r);
    return $sformatf("txn=%03h hit=%0d bypass=%0d way=%0d state=%0d tag=%07h",
                     r.txn, r.hit, r.bypass, r.way, r.state, r.tag);
  endfunction

  function automatic string command_text(command_t c);
    if (!c.valid)
      return "none";
    return $sformatf("set=%03h way=%0d kind=%0d src=%02h writeback=%0d",
                     c.set, c.way, c.kind, c.src, c.writeback);
  endfunction

  function automatic string request_text(request_t r);
    return $sformatf("txn=%03h src=%02h op=%0h addr=%09h parity=%h", r.txn, r.src, r.opcode, r.addr, r.parity);
  endfunction

  // tag entry coding
  function automatic logic [31:0] encode_entry(logic [26:0] tag, logic [2:0] state, bit inject);
    logic [31:0] entry;
    entry = {2'b00, state, tag};
    entry[30] = (^entry[13:0]) ^ inject;
    entry[31] = ^entry[29:14];
    return entry;
  endfunction

  function automatic bit entry_failed(logic [31:0] entry);
    if (^{entry[13:0], entry[30]})
      return 1;
    if (^{entry[29:14], entry[31]})
      return 1;
    return entry[29:27] == STATE_ERROR;
  endfunction

  // a fill done is still owed for the way
  function automatic bit state_pending(logic [2:0] state);
    return state inside {STATE_FILL_PENDING, STATE_PENDING_MODIFIED, STATE_PENDING_FLUSHED};
  endfunction

  // predictor folding
  function automatic logic [5:0] predictor_index(logic [26:0] tag);
    return tag[5:0] ^ tag[11:6] ^ tag[17:12] ^ tag[23:18] ^ {3'b000, tag[26:24]};
  endfunction

  function automatic logic [12:0] predictor_tag(logic [26:0] tag);
    return tag[12:0] ^ tag[25:13] ^ {12'b0, tag[26]};
  endfunction

  function automatic logic [7:0] lfsr_next(logic [7:0] value);
    return {value[6:0], value[7] ^ value[5] ^ value[4] ^ value[3]};
  endfunction

  // tree pseudo-LRU over 8 ways
  function automatic int plru_victim(logic [6:0] bits);
    if (!bits[0]) begin
      if (!bits[1])
        return bits[3] ? 1 : 0;
      return bits[4] ? 3 : 2;
    end
    if (!bits[2])
      return bits[5] ? 5 : 4;
    return bits[6] ? 7 : 6;
  endfunction

  function automatic logic [6:0] plru_touch(logic [6:0] bits, int way);
    logic [2:0] w;
    w = 3'(way);
    bits[0] = ~w[2];
    if (!w[2])
      bits[1] = ~w[1];
    else
      bits[2] = ~w[1];
    bits[3 + way / 2] = ~w[0];
    return bits;
  endfunction

  // mean rounded toward the current count
  function automatic logic [2:0] predictor_mean(logic [2:0] average, logic [2:0] current);
    logic [3:0] sum;
    sum = {1'b0, average} + {1'b0, current} + {3'b000, current > average};
    return sum[3:1];
  endfunction

  // result of one evaluated request, not yet committed
  class llc_lookup;
    response_t   response;
    command_t    command;
    outcome_e    outcome;
    set_t        next_set;
    bit          lfsr_step;
    bit          insert_step;
    bit          update;
    logic [26:0] update_tag;
    logic [2:0]  update_average;
    logic [2:0]  update_current;
    logic [2:0]  predicted;
    bit          [NUM_COUNTERS-1:0] events;
    bit          fatal;
    bit          tag_parity;
  endclass

  class llc_ref_model;

    // registers
    logic [3:0]  ctrl;
    logic [2:0]  default_count;
    bit          status_fatal;
    bit          status_fill_overflow;
    bit          status_tag_parity;
    bit          init_done;
    logic [31:0] counters [NUM_COUNTERS];

    // per bank arrays and state
    set_t        sets [2][256];
    logic [7:0]  lfsr [2];
    logic [4:0]  insert_count [2];
    logic [12:0] pred_tag [2][64][8];
    logic [2:0]  pred_average [2][64][8];
    bit          pred_valid [2][64][8];
    logic [6:0]  plru [2][64];

    function new();
      reset();
    endfunction

    // rst_n: registers, counters and every array return to their swept values
    function void reset();
      ctrl = 4'h7;
      default_count = 3'd1;
      status_fatal = 0;
      status_fill_overflow = 0;
      status_tag_parity = 0;
      init_done = 0;
      foreach (counters[i])
        counters[i] = 0;
      for (int b = 0; b < 2; b++) begin
        lfsr[b] = 8'h01;
        insert_count[b] = 0;
        for (int s = 0; s < 256; s++)
          sets[b][s] = '0;
        for (int i = 0; i < 64; i++) begin
          plru[b][i] = 0;
          for (int w = 0; w < 8; w++) begin
            pred_valid[b][i][w] = 0;
            pred_tag[b][i][w] = 0;
            pred_average[b][i][w] = default_count;
          end
        end
      end
    endfunction

    function void sweep_done();
      init_done = 1;
    endfunction

    function bit inject();
      return ctrl[CTRL_PARITY_INJECT];
    endfunction

    function void count(int index);
      if (ctrl[CTRL_COUNT_ENABLE])
        counters[index] = counters[index] + 1;
    endfunction

    // predictor
    function logic [2:0] predict(int bank, logic [26:0] tag);
      logic [5:0]  index;
      logic [12:0] partial;
      index = predictor_index(tag);
      partial = predictor_tag(tag);
      for (int w = 0; w < 8; w++)
        if (pred_valid[bank][index][w] && pred_tag[bank][index][w] == partial)
          return pred_average[bank][index][w];
      return default_count;
    endfunction

    function void predictor_update(int bank, logic [26:0] tag, logic [2:0] average, logic [2:0] current);
      logic [5:0]  index;
      logic [12:0] partial;
      int          way;
      if (!ctrl[CTRL_PREDICTOR_UPDATE])
        return;
      index = predictor_index(tag);
      partial = predictor_tag(tag);
      way = -1;
      for (int w = 0; w < 8; w++)
        if (way < 0 && pred_valid[bank][index][w] && pred_tag[bank][index][w] == partial)
          way = w;
      if (way >= 0) begin
        pred_average[bank][index][way] = predictor_mean(average, current);
      end else begin
        for (int w = 0; w < 8; w++)
          if (way < 0 && !pred_valid[bank][index][w])
            way = w;
        if (way < 0)
          way = plru_victim(plru[bank][index]);
        pred_valid[bank][index][way] = 1;
        pred_tag[bank][index][way] = partial;
        pred_average[bank][index][way] = current;
      end
      plru[bank][index] = plru_touch(plru[bank][index], way);
    endfunction

    // one request against a given copy of its set; the model itself is not changed
    function llc_lookup evaluate(request_t r, set_t set_now);
      llc_lookup   result;
      int          bank;
      logic [26:0] tag;
      bit          bad_txn;
      bit          bad_other;
      bit          failed [16];
      bit          any_failed;
      int          hit_way;
      logic [2:0]  hit_state;
      int          victim;
      int          best_key;
      int          key;
      int          start;
      logic [2:0]  victim_state;
      logic [2:0]  predicted;
      bit          forced;

      result = new();
      result.next_set = set_now;
      result.command = '0;
      result.events = '0;
      bank = request_bank(r);
      tag = r.addr[35:9];

      // parity groups and opcode
      bad_txn = ^{r.txn, r.parity[0]};
      bad_other = (^{r.src, r.opcode, r.parity[1]}) | (^{r.addr[17:0], r.parity[2]}) | (^{r.addr[35:18], r.parity[3]});
      if (bad_txn || bad_other || !(r.opcode inside {OPCODE_READ, OPCODE_WRITEBACK, OPCODE_FLUSH})) begin
        result.outcome = OUTCOME_ERROR;
        result.response = '{txn: r.txn, hit: bad_txn, bypass: 1'b0, way: 4'd0, state: STATE_ERROR, tag: 27'd0};
        result.events[CNT_REQ_ERRORS] = 1;
        result.fatal = bad_txn;
        return result;
      end

      // way compare
      any_failed = 0;
      hit_way = -1;
      hit_state = STATE_INVALID;
      for (int w = 0; w < 16; w++) begin
        failed[w] = entry_failed(set_now.entry[w]);
        any_failed |= failed[w];
        if (hit_way < 0 && !failed[w] && set_now.entry[w][26:0] == tag &&
            set_now.entry[w][29:27] inside {STATE_SHARED, STATE_EXCLUSIVE, STATE_MODIFIED, STATE_FILL_PENDING,
                                            STATE_PENDING_MODIFIED}) begin
          hit_way = w;
          hit_state = set_now.entry[w][29:27];
        end
      end
      result.tag_parity = any_failed;
      result.events[CNT_TAG_PARITY_ERRORS] = any_failed;
      result.events[CNT_LOOKUPS] = 1;

      // hits
      if (hit_way >= 0) begin
        result.events[CNT_HITS] = 1;
        result.outcome = OUTCOME_HIT;
        result.response = '{txn: r.txn, hit: 1'b1, bypass: 1'b0, way: 4'(hit_way), state: hit_state, tag: tag};
        case (r.opcode)
          OPCODE_READ: begin
            if (set_now.cur[hit_way] != 3'd7)
              result.next_set.cur[hit_way] = set_now.cur[hit_way] + 3'd1;
            result.command = '{valid: 1'b1, set: r.addr[8:0], way: 4'(hit_way), kind: KIND_READ, src: r.src, writeback: 1'b0};
          end
          OPCODE_WRITEBACK: begin
            if (set_now.cur[hit_way] != 3'd7)
              result.next_set.cur[hit_way] = set_now.cur[hit_way] + 3'd1;
            if (state_pending(hit_state)) begin
              // the data waits behind the outstanding fill
              result.next_set.entry[hit_way] = encode_entry(tag, STATE_PENDING_MODIFIED, inject());
              result.command = '{valid: 1'b1, set: r.addr[8:0], way: 4'(hit_way), kind: KIND_WRITE, src: r.src, writeback: 1'b0};
            end else begin
              // the written-back data goes into the way, so the line is dirty before its fill done
              result.next_set.entry[hit_way] = encode_entry(tag, STATE_PENDING_MODIFIED, inject());
              result.command = '{valid: 1'b1, set: r.addr[8:0], way: 4'(hit_way), kind: KIND_FILL, src: r.src, writeback: 1'b0};
            end
          end
          default: begin
            result.update = 1;
            result.update_tag = tag;
            result.update_average = set_now.avg[hit_way];
            result.update_current = set_now.cur[hit_way];
            result.next_set.entry[hit_way] = encode_entry(tag, state_pending(hit_state) ? STATE_PENDING_FLUSHED : STATE_INVALID,
                                                          inject());
            if (hit_state inside {STATE_MODIFIED, STATE_PENDING_MODIFIED})
              result.command = '{valid: 1'b1, set: r.addr[8:0], way: 4'(hit_way), kind: KIND_READ, src: r.src, writeback: 1'b1};
          end
        endcase
        return result;
      end

      // no good way matches in a set with a parity-failed way: refused, nothing changes
      if (any_failed) begin
        result.outcome = OUTCOME_TAG_ERROR;
        result.response = '{txn: r.txn, hit: 1'b0, bypass: 1'b0, way: 4'd0, state: STATE_ERROR, tag: 27'd0};
        return result;
      end

      // misses
      result.events[CNT_MISSES] = 1;
      if (r.opcode == OPCODE_FLUSH) begin
        result.outcome = OUTCOME_FLUSH_MISS;
        result.response = '{txn: r.txn, hit: 1'b0, bypass: 1'b0, way: 4'd0, state: STATE_INVALID, tag: 27'd0};
        return result;
      end

      // victim: least key from the LFSR start position onward
      result.lfsr_step = 1;
      start = int'(lfsr[bank][3:0]);
      victim = -1;
      best_key = 99;
      for (int i = 0; i < 16; i++) begin
        int w;
        w = (start + i) % 16;
        if (set_now.entry[w][29:27] == STATE_INVALID)
          key = 0;
        else if (state_pending(set_now.entry[w][29:27]))
          continue;
        else
          key = 1 + ((set_now.avg[w] > set_now.cur[w]) ? int'(set_now.avg[w]) - int'(set_now.cur[w]) : 0);
        if (key < best_key) begin
          best_key = key;
          victim = w;
        end
      end

      if (victim < 0) begin
        result.outcome = OUTCOME_ALL_PENDING;
        result.events[CNT_PASS_ALL_PENDING] = 1;
        result.response = '{txn: r.txn, hit: 1'b0, bypass: 1'b1, way: 4'd0, state: STATE_INVALID, tag: 27'd0};
        result.command = '{valid: 1'b1, set: r.addr[8:0], way: 4'd0, kind: KIND_PASS, src: r.src, writeback: 1'b0};
        return result;
      end

      // prediction and bypass
      predicted = predict(bank, tag);
      result.predicted = predicted;
      forced = 0;
      if (predicted == 0 && ctrl[CTRL_BYPASS_ENABLE]) begin
        result.insert_step = 1;
        if (insert_count[bank] == 5'd31) begin
          forced = 1;
        end else begin
          result.outcome = OUTCOME_BYPASS;
          result.events[CNT_BYPASSES] = 1;
          result.response = '{txn: r.txn, hit: 1'b0, bypass: 1'b1, way: 4'd0, state: STATE_INVALID, tag: 27'd0};
          result.command = '{valid: 1'b1, set: r.addr[8:0], way: 4'd0, kind: KIND_PASS, src: r.src, writeback: 1'b0};
          return result;
        end
      end

      // allocation
      result.outcome = forced ? OUTCOME_FORCED_INSERT : OUTCOME_ALLOCATE;
      result.events[CNT_FORCED_INSERTS] = forced;
      victim_state = set_now.entry[victim][29:27];
      result.response = '{txn: r.txn, hit: 1'b0, bypass: 1'b0, way: 4'(victim), state: victim_state,
                          tag: (victim_state == STATE_INVALID) ? 27'd0 : set_now.entry[victim][26:0]};
      result.command = '{valid: 1'b1, set: r.addr[8:0], way: 4'(victim), kind: KIND_FILL, src: r.src,
                         writeback: victim_state == STATE_MODIFIED};
      result.next_set.entry[victim] = encode_entry(tag, (r.opcode == OPCODE_WRITEBACK) ? STATE_PENDING_MODIFIED :
                                                   STATE_FILL_PENDING, inject());
      result.next_set.cur[victim] = 3'd0;
      result.next_set.avg[victim] = predicted;
      if (victim_state != STATE_INVALID) begin
        result.events[CNT_EVICTIONS] = 1;
        result.update = 1;
        result.update_tag = set_now.entry[victim][26:0];
        result.update_average = set_now.avg[victim];
        result.update_current = set_now.cur[victim];
      end
      return result;
    endfunction

    function void commit(request_t r, llc_lookup result);
      int bank;
      bank = request_bank(r);
      if (result.outcome != OUTCOME_ERROR)
        sets[bank][r.addr[8:1]] = result.next_set;
      if (result.lfsr_step)
        lfsr[bank] = lfsr_next(lfsr[bank]);
      if (result.insert_step)
        insert_count[bank] = insert_count[bank] + 5'd1;
      if (result.update)
        predictor_update(bank, result.update_tag, result.update_average, result.update_current);
      for (int i = 0; i < NUM_COUNTERS; i++)
        if (result.events[i])
          count(i);
      if (result.fatal)
        status_fatal = 1;
      if (result.tag_parity)
        status_tag_parity = 1;
    endfunction

    function llc_lookup request(request_t r);
      llc_lookup result;
      result = evaluate(r, sets[request_bank(r)][r.addr[8:1]]);
      commit(r, result);
      return result;
    endfunction

    // fill done against a copy of its set; returns 1 when applied
    function bit fill_evaluate(ref set_t set_now, input logic [3:0] way, input logic [2:0] state);
      logic [31:0] entry;
      logic [2:0]  next;
      entry = set_now.entry[way];
      if (entry_failed(entry) || !state_pending(entry[29:27]))
        return 0;
      if (!(state inside {STATE_SHARED, STATE_EXCLUSIVE, STATE_MODIFIED}))
        return 0;
      case (entry[29:27])
        STATE_PENDING_MODIFIED: next = STATE_MODIFIED;
        STATE_PENDING_FLUSHED:  next = STATE_INVALID;
        default:                next = state;
      endcase
      set_now.entry[way] = encode_entry(entry[26:0], next, inject());
      return 1;
    endfunction

    function bit fill(logic [8:0] set, logic [3:0] way, logic [2:0] state);
      bit applied;
      applied = fill_evaluate(sets[set[0]][set[8:1]], way, state);
      count(applied ? CNT_FILLS : CNT_FILL_DROPS);
      return applied;
    endfunction

    function void fill_overflow();
      count(CNT_FILL_OVERFLOWS);
      status_fill_overflow = 1;
    endfunction

    // register port
    function logic [31:0] reg_read(logic [15:0] address);
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      case (word)
        ADDR_ID:            return ID_VALUE;
        ADDR_CTRL:          return {28'd0, ctrl};
        ADDR_DEFAULT_COUNT: return {29'd0, default_count};
        ADDR_STATUS:        return {28'd0, init_done, status_tag_parity, status_fill_overflow, status_fatal};
        default: begin
          if (word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 16'(4 * NUM_COUNTERS))
            return counters[int'((word - ADDR_COUNTERS) >> 2)];
          return 32'd0;
        end
      endcase
    endfunction

    function void reg_write(logic [15:0] address, logic [31:0] data);
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      case (word)
        ADDR_CTRL:          ctrl = data[3:0];
        ADDR_DEFAULT_COUNT: default_count = data[2:0];
        ADDR_STATUS: begin
          if (data[0])
            status_fatal = 0;
          if (data[1])
            status_fill_overflow = 0;
          if (data[2])
            status_tag_parity = 0;
        end
        default: begin
          if (word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 16'(4 * NUM_COUNTERS))
            counters[int'((word - ADDR_COUNTERS) >> 2)] = 0;
        end
      endcase
    endfunction

  endclass

endpackage
