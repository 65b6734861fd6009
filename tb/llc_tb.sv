// Self-checking top-level testbench of llc_tag
module llc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import llc_ref_pkg::*;

  // clocks and resets; inputs the bench drives are public for the reason given at llc_bench
  logic        clk = 1'b0;
  logic        rst_n /*verilator public*/ = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n /*verilator public*/ = 1'b0;

  // mesh stop
  logic        req_valid /*verilator public*/ = 1'b0;
  logic [11:0] req_txn /*verilator public*/ = '0;
  logic [7:0]  req_src /*verilator public*/ = '0;
  logic [3:0]  req_opcode /*verilator public*/ = '0;
  logic [35:0] req_addr /*verilator public*/ = '0;
  logic [3:0]  req_parity /*verilator public*/ = '0;
  logic        req_credit;
  logic        resp_valid;
  logic        resp_ready /*verilator public*/ = 1'b1;
  logic [11:0] resp_txn;
  logic        resp_hit;
  logic        resp_bypass;
  logic [3:0]  resp_way;
  logic [2:0]  resp_state;
  logic [26:0] resp_tag;

  // data sequencer
  logic        fill_valid /*verilator public*/ = 1'b0;
  logic [8:0]  fill_set /*verilator public*/ = '0;
  logic [3:0]  fill_way /*verilator public*/ = '0;
  logic [2:0]  fill_state /*verilator public*/ = '0;
  logic        cmd_valid;
  logic [8:0]  cmd_set;
  logic [3:0]  cmd_way;
  logic [1:0]  cmd_kind;
  logic [7:0]  cmd_src;
  logic        cmd_writeback;

  // register port
  logic        reg_req /*verilator public*/ = 1'b0;
  logic        reg_write /*verilator public*/ = 1'b0;
  logic [15:0] reg_addr /*verilator public*/ = '0;
  logic [31:0] reg_wdata /*verilator public*/ = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // test
  logic        scan_en = 1'b0;
  logic        scan_mode /*verilator public*/ = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  llc_tag dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_txn       (req_txn),
    .req_src       (req_src),
    .req_opcode    (req_opcode),
    .req_addr      (req_addr),
    .req_parity    (req_parity),
    .req_credit    (req_credit),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_txn      (resp_txn),
    .resp_hit      (resp_hit),
    .resp_bypass   (resp_bypass),
    .resp_way      (resp_way),
    .resp_state    (resp_state),
    .resp_tag      (resp_tag),
    .fill_valid    (fill_valid),
    .fill_set      (fill_set),
    .fill_way      (fill_way),
    .fill_state    (fill_state),
    .cmd_valid     (cmd_valid),
    .cmd_set       (cmd_set),
    .cmd_way       (cmd_way),
    .cmd_kind      (cmd_kind),
    .cmd_src       (cmd_src),
    .cmd_writeback (cmd_writeback),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string       test_name = "";
  int          seed = 1;
  bit          verbose = 0;
  real         period_ns = 1.111;
  real         reg_period_ns = 4.0;
  real         reg_phase_ns = 0.7;

  int          cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // clocks
  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #(reg_period_ns / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join_none
  endtask

  // verdict
  bit failed = 0;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL: %s (test %s, cycle %0d, time %0t)", reason, test_name, cycle, $time);
    failed = 1;
    $finish;
  endfunction

  // cycles after which a fill done has surely taken its select slot
  localparam int FILL_SETTLE = 16;

  typedef class llc_bench;
  llc_bench bench;

  always @(posedge clk)
    if (bench != null && cycle > bench.cycle_limit)
      fail($sformatf("watchdog: run exceeded %0d cycles", bench.cycle_limit));

  initial begin
    #(200us);
    fail("watchdog: simulated time limit");
  end

  // The bench lives in one class, so that Verilator compiles each sequence as its own routine rather than
  // inlining them all into one. Its dead-store pass does not see the other bench processes that run while a
  // sequence waits, so every member shared between them is marked public to keep its writes.
  class llc_bench;

    int          cycle_limit /*verilator public*/ = 20000;
    event        stepped;

    // pseudo-random numbers, independent of the simulator's generator
    logic [63:0] random_state /*verilator public*/ = 64'h9E37_79B9_7F4A_7C15;

    function automatic int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function automatic int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    function automatic bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    // scoreboard state
    typedef struct packed {
      request_t request;
      int       accept_edge;
    } pending_t;

    typedef struct packed {
      command_t command;
      int       edge_number;
    } seen_command_t;

    typedef struct packed {
      logic [8:0] set;
      logic [3:0] way;
      logic [2:0] state;
      int         edge_number;
    } fill_t;

    typedef struct packed {
      logic [8:0] set;
      logic [3:0] way;
      logic [2:0] state;
      int         due;
      bit         directed;
    } sequencer_item_t;

    llc_ref_model    model;
    pending_t        pending [2][$] /*verilator public*/;
    seen_command_t   commands [2][$] /*verilator public*/;
    fill_t           unresolved [2][$] /*verilator public*/;
    sequencer_item_t sequencer_items [$] /*verilator public*/;
    bit              txn_busy [4096] /*verilator public*/;
    logic [11:0]     next_txn /*verilator public*/ = '0;

    // results by transaction, for the directed checks
    outcome_e        outcome_of [int] /*verilator public*/;
    response_t       response_of [int] /*verilator public*/;
    logic [2:0]      predicted_of [int] /*verilator public*/;
    command_t        command_of [int] /*verilator public*/;

    // core reset and credits
    typedef enum int {BURST_NONE, BURST_WAIT, BURST_COUNT, BURST_DONE} burst_e;
    bit          core_in_reset /*verilator public*/ = 1;
    int          reset_edge /*verilator public*/ = 2;
    int          reset_acts /*verilator public*/ = 2;
    logic [3:0]  reset_credit_edges /*verilator public*/ = '0;
    int          release_edge /*verilator public*/ = 0;
    burst_e      burst_state /*verilator public*/ = BURST_NONE;
    int          burst_length /*verilator public*/ = 0;
    bit          burst_clean /*verilator public*/ = 1;
    int          first_credit_edge /*verilator public*/ = 0;
    int          credit_delay /*verilator public*/ = 0;
    bit          sweep_seen /*verilator public*/ = 0;
    int          queue_depth /*verilator public*/ = 0;
    int          credits /*verilator public*/ = 0;
    int          credits_since_release /*verilator public*/ = 0;
    int          accepted_since_release /*verilator public*/ = 0;
    int          responses_since_release /*verilator public*/ = 0;
    int          fills_before_request /*verilator public*/ = 0;
    int          orders_alike /*verilator public*/ = 0;

    // response channel
    typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_e;
    ready_e      ready_mode /*verilator public*/ = READY_ALWAYS;
    int          ready_percent /*verilator public*/ = 70;
    bit          response_holding /*verilator public*/ = 0;
    response_t   response_held /*verilator public*/ = '0;
    int          response_launch /*verilator public*/ = 0;

    // data sequencer model
    bit          sequencer_auto /*verilator public*/ = 1;
    bit          sequencer_enable /*verilator public*/ = 1;
    int          sequencer_delay_min /*verilator public*/ = 4;
    int          sequencer_delay_max /*verilator public*/ = 40;
    int          sequencer_bad_state_percent /*verilator public*/ = 0;
    int          sequencer_bank_only /*verilator public*/ = -1;
    bit          sequencer_alternate /*verilator public*/ = 0;
    int          last_fill_edge /*verilator public*/ = -10;
    int          last_fill_bank /*verilator public*/ = 0;
    int          fills_sent /*verilator public*/ = 0;

    // measurement
    int          window_start /*verilator public*/ = 0;
    int          window_end /*verilator public*/ = 0;
    int          window_responses /*verilator public*/ = 0;
    int          window_fills /*verilator public*/ = 0;
    int          latency_max /*verilator public*/ = 0;
    int          latency_min /*verilator public*/ = 1000;
    int          last_latency /*verilator public*/ = 0;
    int          responses_total /*verilator public*/ = 0;
    int          commands_total /*verilator public*/ = 0;
    int          outcome_count [8] /*verilator public*/;

    // background traffic while the test thread waits on reg_clk
    bit          background_hits /*verilator public*/ = 0;
    bit          background_dense /*verilator public*/ = 0;
    int          background_next /*verilator public*/ = 0;
    logic [35:0] background_lines [$] /*verilator public*/;
    bit          launch_logging /*verilator public*/ = 0;
    int          launch_log [$] /*verilator public*/;

    function automatic int total_pending();
      return pending[0].size() + pending[1].size();
    endfunction

    function automatic void clear_bench_state();
      for (int b = 0; b < 2; b++) begin
        pending[b].delete();
        commands[b].delete();
        unresolved[b].delete();
      end
      sequencer_items.delete();
      foreach (txn_busy[i])
        txn_busy[i] = 0;
      credits = 0;
      response_holding = 0;
      credits_since_release = 0;
      accepted_since_release = 0;
      responses_since_release = 0;
    endfunction

    // request construction
    function automatic request_t make_request(logic [3:0] opcode, logic [35:0] address, logic [11:0] txn, logic [7:0] source);
      request_t r;
      r.txn = txn;
      r.src = source;
      r.opcode = opcode;
      r.addr = address;
      r.parity = '0;
      r.parity = request_parity(r);
      return r;
    endfunction

    function automatic logic [35:0] line_address(logic [26:0] tag, int bank, int set);
      return {tag, 8'(set), 1'(bank)};
    endfunction

    function automatic logic [11:0] allocate_txn();
      for (int i = 0; i < 4096; i++) begin
        next_txn = next_txn + 12'd1;
        if (!txn_busy[next_txn])
          return next_txn;
      end
      fail("no free transaction number");
      return '0;
    endfunction

    // drive one request for the next rising edge; the caller checks the credit
    function automatic void drive_request(request_t r);
      int bank;
      if (credits <= 0)
        fail("bench error: request without a credit");
      if (txn_busy[r.txn])
        fail($sformatf("bench error: transaction %03h already outstanding", r.txn));
      bank = request_bank(r);
      req_valid = 1'b1;
      req_txn = r.txn;
      req_src = r.src;
      req_opcode = r.opcode;
      req_addr = r.addr;
      req_parity = r.parity;
      credits--;
      txn_busy[r.txn] = 1;
      pending[bank].push_back('{request: r, accept_edge: cycle + 1});
      accepted_since_release++;
      if (burst_state == BURST_COUNT)
        burst_clean = 0;
      if (verbose)
        $display("%0d: request  %s", cycle + 1, request_text(r));
    endfunction

    // register model access
    function automatic void sequencer_push(logic [8:0] set, logic [3:0] way, logic [2:0] state, int delay, bit directed);
      sequencer_items.push_back('{set: set, way: way, state: state, due: cycle + delay, directed: directed});
    endfunction

    function automatic logic [2:0] random_fill_state();
      int pick;
      pick = random_below(10);
      if (pick < 4)
        return STATE_SHARED;
      if (pick < 7)
        return STATE_EXCLUSIVE;
      return STATE_MODIFIED;
    endfunction

    // commands
    function automatic void on_command();
      command_t c;
      int       bank;
      c = '{valid: 1'b1, set: cmd_set, way: cmd_way, kind: cmd_kind, src: cmd_src, writeback: cmd_writeback};
      bank = int'(cmd_set[0]);
      if (commands[bank].size() + 1 > pending[bank].size()) begin
        fail($sformatf("command with no request of bank %0d outstanding: %s", bank, command_text(c)));
        return;
      end
      if (cycle - pending[bank][commands[bank].size()].accept_edge < 6)
        fail($sformatf("command %s before edge 6 of its request", command_text(c)));
      commands[bank].push_back('{command: c, edge_number: cycle});
      commands_total++;
      if (verbose)
        $display("%0d: command  %s", cycle, command_text(c));
      if (sequencer_auto && cmd_kind == KIND_FILL) begin
        int delay;
        delay = sequencer_delay_min + random_below(sequencer_delay_max - sequencer_delay_min + 1);
        if (sequencer_bad_state_percent > 0 && chance(sequencer_bad_state_percent)) begin
          logic [2:0] bad;
          bad = 3'(random_below(3));
          if (bad == 3'd1)
            bad = STATE_FILL_PENDING;
          else if (bad == 3'd2)
            bad = 3'd6;
          sequencer_push(cmd_set, cmd_way, bad, delay, 0);
          delay = delay + 4;
        end
        sequencer_push(cmd_set, cmd_way, random_fill_state(), delay, 0);
      end
    endfunction

    // the scoreboard: fills to the same set that may have gone either side of the request are tried in every
    // position the order allows, and the outcome the design shows is taken
    function automatic void check_response(int bank, pending_t p, response_t seen, int launch);
      set_t       base;
      int         candidates [$];
      llc_lookup  lookups [$];
      int         positions [$];
      set_t       finals [$];
      int         applied_counts [$];
      llc_lookup  first;
      int         chosen;
      bit         error_request;

      base = model.sets[bank][p.request.addr[8:1]];
      error_request = request_parity(p.request) != p.request.parity ||
                      !(p.request.opcode inside {OPCODE_READ, OPCODE_WRITEBACK, OPCODE_FLUSH});
      if (!error_request)
        foreach (unresolved[bank][i])
          if (unresolved[bank][i].set == p.request.addr[8:0] && unresolved[bank][i].edge_number <= launch - 8)
            candidates.push_back(i);

      for (int j = 0; j <= candidates.size(); j++) begin
        set_t      snapshot;
        set_t      after;
        llc_lookup lookup;
        int        applied;
        bit        match;
        snapshot = base;
        applied = 0;
        for (int i = 0; i < j; i++) begin
          fill_t f;
          f = unresolved[bank][candidates[i]];
          applied += model.fill_evaluate(snapshot, f.way, f.state);
        end
        lookup = model.evaluate(p.request, snapshot);
        if (j == 0)
          first = lookup;
        match = lookup.response == seen;
        if (lookup.command.valid)
          match &= commands[bank].size() > 0 && commands[bank][0].command == lookup.command;

        // A fill done sampled no later than the request goes first. One sampled later goes first only if it was
        // selected in an earlier slot: the request was selected 4 edges before its command, or at least 4 before
        // its response, and a fill done sampled at edge F is selected at F + 2 at the earliest.
        if (match && j < candidates.size() && unresolved[bank][candidates[j]].edge_number <= p.accept_edge)
          match = 0;
        if (match && j > 0) begin
          int selected;
          selected = (lookup.command.valid) ? commands[bank][0].edge_number - 4 : launch - 4;
          if (unresolved[bank][candidates[j - 1]].edge_number > selected - 4)
            match = 0;
        end
        if (match) begin
          after = lookup.next_set;
          for (int i = j; i < candidates.size(); i++) begin
            fill_t f;
            f = unresolved[bank][candidates[i]];
            applied += model.fill_evaluate(after, f.way, f.state);
          end
          lookups.push_back(lookup);
          positions.push_back(j);
          finals.push_back(after);
          applied_counts.push_back(applied);
        end
      end

      if (lookups.size() == 0) begin
        $display("  request   %s accepted at edge %0d, response launched at edge %0d", request_text(p.request), p.accept_edge, launch);
        $display("  expected  %s", response_text(first.response));
        $display("  seen      %s", response_text(seen));
        $display("  expected command %s", command_text(first.command));
        if (commands[bank].size() > 0)
          $display("  next command seen %s (edge %0d)", command_text(commands[bank][0].command), commands[bank][0].edge_number);
        else
          $display("  no command seen for bank %0d", bank);
        if (candidates.size() > 0)
          $display("  %0d fill dones to this set were also tried before the request", candidates.size());
        fail($sformatf("response or command mismatch for transaction %03h (bank %0d set %02h)", p.request.txn, bank, p.request.addr[8:1]));
        return;
      end

      for (int k = 1; k < lookups.size(); k++)
        if (finals[k] != finals[0] || applied_counts[k] != applied_counts[0]) begin
          $display("  request %s, positions %0d and %0d match, applied %0d and %0d", request_text(p.request), positions[0], positions[k], applied_counts[0], applied_counts[k]);
          foreach (candidates[i])
            $display("  fill set=%03h way=%0d state=%0d edge %0d", unresolved[bank][candidates[i]].set, unresolved[bank][candidates[i]].way, unresolved[bank][candidates[i]].state, unresolved[bank][candidates[i]].edge_number);
          for (int w = 0; w < 16; w++)
            if (finals[k].entry[w] != finals[0].entry[w])
              $display("  way %0d: %08h vs %08h", w, finals[0].entry[w], finals[k].entry[w]);
          fail($sformatf("bench error: order of fill done and request %03h cannot be told from the outputs", p.request.txn));
          return;
        end

      // commit the chosen order
      chosen = lookups.size() - 1;
      if (positions[chosen] > 0)
        fills_before_request++;
      if (lookups.size() > 1)
        orders_alike++;
      for (int i = 0; i < positions[chosen]; i++) begin
        fill_t f;
        f = unresolved[bank][candidates[i]];
        void'(model.fill(f.set, f.way, f.state));
      end
      for (int i = positions[chosen] - 1; i >= 0; i--)
        unresolved[bank].delete(candidates[i]);
      model.commit(p.request, lookups[chosen]);

      if (lookups[chosen].command.valid) begin
        seen_command_t c;
        c = commands[bank].pop_front();
        if (c.edge_number > launch)
          fail($sformatf("command of transaction %03h left after its response", p.request.txn));
      end
      outcome_of[int'(p.request.txn)] = lookups[chosen].outcome;
      response_of[int'(p.request.txn)] = seen;
      predicted_of[int'(p.request.txn)] = lookups[chosen].predicted;
      command_of[int'(p.request.txn)] = lookups[chosen].command;
      outcome_count[int'(lookups[chosen].outcome)]++;
    endfunction

    function automatic void process_response(response_t seen, int launch);
      int       bank;
      pending_t p;
      bank = -1;
      for (int b = 0; b < 2; b++)
        if (bank < 0 && pending[b].size() > 0 && pending[b][0].request.txn == seen.txn)
          bank = b;
      if (bank < 0) begin
        for (int b = 0; b < 2; b++)
          if (pending[b].size() > 0)
            $display("  oldest outstanding in bank %0d: %s", b, request_text(pending[b][0].request));
        fail($sformatf("unexpected response %s", response_text(seen)));
        return;
      end
      p = pending[bank].pop_front();
      txn_busy[p.request.txn] = 0;
      last_latency = launch - p.accept_edge;
      if (last_latency < 6)
        fail($sformatf("response of transaction %03h after %0d cycles, before edge 6", p.request.txn, last_latency));
      responses_since_release++;
      if (burst_state == BURST_DONE && credits_since_release - queue_depth < responses_since_release)
        fail($sformatf("response of transaction %03h before its credit", p.request.txn));
      if (last_latency > latency_max)
        latency_max = last_latency;
      if (last_latency < latency_min)
        latency_min = last_latency;
      responses_total++;
      if (launch_logging)
        launch_log.push_back(launch);
      if (launch > window_start && launch <= window_end)
        window_responses++;
      if (verbose)
        $display("%0d: response %s", launch, response_text(seen));
      check_response(bank, p, seen, launch);
    endfunction

    // fill dones that no request of their set can still meet go into the model
    function automatic void resolve_fills(bit all);
      for (int b = 0; b < 2; b++) begin
        int i;
        i = 0;
        while (i < unresolved[b].size()) begin
          fill_t f;
          bit    blocked;
          f = unresolved[b][i];
          blocked = 0;
          foreach (pending[b][k])
            if (pending[b][k].request.addr[8:0] == f.set)
              blocked = 1;
          if (!blocked && (all || cycle - f.edge_number > FILL_SETTLE)) begin
            void'(model.fill(f.set, f.way, f.state));
            unresolved[b].delete(i);
          end else begin
            i++;
          end
        end
      end
    endfunction

    function automatic void on_credit();
      credits++;
      credits_since_release++;
      case (burst_state)
        BURST_WAIT: begin
          first_credit_edge = cycle;
          if (credit_delay == 0)
            credit_delay = cycle - release_edge;
          else if (cycle - release_edge != credit_delay)
            fail($sformatf("first credit %0d cycles after reset release, %0d after the first reset", cycle - release_edge, credit_delay));
          if (cycle - release_edge < 256)
            fail($sformatf("first credit %0d cycles after reset release, before the 256-cycle sweep", cycle - release_edge));
          if (cycle - release_edge > 300)
            fail($sformatf("first credit only %0d cycles after reset release", cycle - release_edge));
          burst_state = BURST_COUNT;
          burst_length = 1;
          burst_clean = 1;
          sweep_seen = 1;
          model.sweep_done();
        end
        BURST_COUNT:
          burst_length++;
        BURST_NONE:
          fail("credit during reset");
        default: begin
          if (credits_since_release > accepted_since_release + queue_depth)
            fail("credit returned with no request to return it for");
        end
      endcase
      if (queue_depth > 0 && credits > queue_depth)
        fail($sformatf("credits held %0d exceed the queue depth %0d", credits, queue_depth));
    endfunction

    function automatic void close_burst();
      burst_state = BURST_DONE;
      if (!burst_clean)
        return;
      if (queue_depth == 0) begin
        queue_depth = burst_length;
        if (queue_depth < 8 || queue_depth > 24)
          fail($sformatf("%0d credits after reset, outside the queue depth range 8 to 24", queue_depth));
        $display("queue depth read from the credits after reset: %0d", queue_depth);
      end else if (burst_length != queue_depth) begin
        fail($sformatf("%0d credits after reset, expected %0d", burst_length, queue_depth));
      end
    endfunction

    function automatic void sequencer_drive();
      int pick;
      if (!sequencer_enable || !sweep_seen || cycle + 1 - last_fill_edge < 2)
        return;
      pick = -1;
      foreach (sequencer_items[i])
        if (pick < 0 && sequencer_items[i].directed && sequencer_items[i].due <= cycle + 1)
          pick = i;
      if (pick < 0 && sequencer_alternate)
        foreach (sequencer_items[i])
          if (pick < 0 && sequencer_items[i].due <= cycle + 1 && int'(sequencer_items[i].set[0]) != last_fill_bank &&
              (sequencer_bank_only < 0 || int'(sequencer_items[i].set[0]) == sequencer_bank_only))
            pick = i;
      if (pick < 0)
        foreach (sequencer_items[i])
          if (pick < 0 && sequencer_items[i].due <= cycle + 1 &&
              (sequencer_bank_only < 0 || int'(sequencer_items[i].set[0]) == sequencer_bank_only))
            pick = i;
      if (pick < 0)
        return;
      begin
        sequencer_item_t item;
        item = sequencer_items[pick];
        sequencer_items.delete(pick);
        drive_fill(item.set, item.way, item.state);
      end
    endfunction

    // drive one fill done for the next rising edge
    function automatic void drive_fill(logic [8:0] set, logic [3:0] way, logic [2:0] state);
      if (cycle + 1 - last_fill_edge < 2)
        fail("bench error: fill dones closer than the allowed rate");
      fill_valid = 1'b1;
      fill_set = set;
      fill_way = way;
      fill_state = state;
      last_fill_edge = cycle + 1;
      last_fill_bank = int'(set[0]);
      unresolved[set[0]].push_back('{set: set, way: way, state: state, edge_number: cycle + 1});
      fills_sent++;
      if (cycle + 1 > window_start && cycle + 1 <= window_end)
        window_fills++;
      if (verbose)
        $display("%0d: fill     set=%03h way=%0d state=%0d", cycle + 1, set, way, state);
    endfunction

    function automatic void background_drive();
      request_t r;
      if (credits <= 0 || background_lines.size() == 0 || !(background_dense || chance(60)))
        return;
      // dense traffic takes the lines in turn, which alternate banks, for one lookup a cycle
      if (background_dense) begin
        r = make_request(OPCODE_READ, background_lines[background_next % background_lines.size()], allocate_txn(), 8'h5B);
        background_next++;
      end else begin
        r = make_request(OPCODE_READ, background_lines[random_below(background_lines.size())], allocate_txn(), 8'h5A);
      end
      drive_request(r);
    endfunction

    // monitor, once per cycle at the falling edge: outputs launched at rising edge `cycle`
    task automatic monitor_loop();
      response_t seen;
      bit        ready;
      forever begin
        @(negedge clk);
        req_valid = 1'b0;
        fill_valid = 1'b0;
        seen = '{txn: resp_txn, hit: resp_hit, bypass: resp_bypass, way: resp_way, state: resp_state, tag: resp_tag};

        if (core_in_reset) begin
          // The core runs on until its flops take the reset, at edge 1 + reset_acts of rst_n.
          resp_ready = 1'b1;
          if (req_credit && cycle - reset_edge < 4)
            reset_credit_edges[cycle - reset_edge] = 1'b1;
          if (cycle >= reset_edge + reset_acts) begin
            if (resp_valid)
              fail($sformatf("resp_valid high at edge %0d of rst_n", cycle - reset_edge + 1));
            if (cmd_valid)
              fail($sformatf("cmd_valid high at edge %0d of rst_n", cycle - reset_edge + 1));
            if (req_credit)
              fail($sformatf("req_credit high at edge %0d of rst_n", cycle - reset_edge + 1));
          end
        end else begin
          // credits
          if (req_credit)
            on_credit();
          else if (burst_state == BURST_COUNT)
            close_burst();

          // The netlist's chains reach scan_out whenever scan_mode is 1, in capture too.
          if (!scan_mode && scan_out != 8'd0)
            fail($sformatf("scan_out %02h outside scan test", scan_out));

          // commands before responses: a command never leaves after its response
          if (cmd_valid)
            on_command();

          // responses
          case (ready_mode)
            READY_ALWAYS: ready = 1'b1;
            READY_NEVER:  ready = 1'b0;
            default:      ready = chance(ready_percent);
          endcase
          resp_ready = ready;
          if (resp_valid) begin
            if (response_holding) begin
              if (seen != response_held)
                fail($sformatf("response changed while held: %s became %s", response_text(response_held), response_text(seen)));
            end else begin
              response_launch = cycle;
            end
            if (ready) begin
              response_holding = 0;
              process_response(seen, response_launch);
            end else begin
              response_holding = 1;
              response_held = seen;
            end
          end else if (response_holding) begin
            fail("resp_valid dropped before the response was taken");
          end

          resolve_fills(0);
          sequencer_drive();
          if (background_hits)
            background_drive();
        end
        -> stepped;
      end
    endtask

    // register master
    // reg_rst_n resets the master too: it drops its access and holds reg_req low until the release, and then
    // raises the follow access in the first reg_clk cycle after it.
    typedef enum int {REG_IDLE, REG_WAIT_ACK, REG_HOLD, REG_WAIT_RELEASE, REG_IN_RESET, REG_FOLLOW_ACK, REG_FOLLOW_RELEASE} reg_phase_e;
    reg_phase_e  reg_phase /*verilator public*/ = REG_IDLE;
    bit          reg_go /*verilator public*/ = 0;
    bit          reg_done /*verilator public*/ = 0;
    bit          reg_cmd_write /*verilator public*/ = 0;
    logic [15:0] reg_cmd_addr /*verilator public*/ = '0;
    logic [31:0] reg_cmd_wdata /*verilator public*/ = '0;
    int          reg_cmd_reset_at /*verilator public*/ = -1;
    bit          reg_cmd_reset_early /*verilator public*/ = 0;
    int          reg_release_delay /*verilator public*/ = 0;
    int          reg_hold_left /*verilator public*/ = 0;
    int          reg_raise_cycle /*verilator public*/ = 0;
    bit          reg_follow_write /*verilator public*/ = 0;
    logic [15:0] reg_follow_addr /*verilator public*/ = '0;
    logic [31:0] reg_follow_wdata /*verilator public*/ = 32'hDEAD_BEEF;
    int          reg_edges /*verilator public*/ = 0;
    int          reg_ack_edge /*verilator public*/ = -1;
    int          reg_access_edges /*verilator public*/ = 0;
    int          reg_follow_edges /*verilator public*/ = 0;
    bit          reg_reset_applied /*verilator public*/ = 0;
    int          reg_reset_edges /*verilator public*/ = 0;
    realtime     reg_reset_time /*verilator public*/ = 0.0;
    bit          reg_ack_in_reset /*verilator public*/ = 0;
    logic [31:0] reg_rdata_at_reset /*verilator public*/ = '0;
    int          reg_rdata_cleared /*verilator public*/ = -1;
    int          reg_rdata_cleared_first /*verilator public*/ = 99;
    int          reg_rdata_cleared_last /*verilator public*/ = -1;
    logic [31:0] reg_result /*verilator public*/ = '0;
    int          reg_quiet /*verilator public*/ = 0;
    bit          reg_reset_low /*verilator public*/ = 1;

    // With early set, reg_rst_n falls 50 ps before the reg_clk edge that ends this cycle, and the master's own
    // reset drops reg_req 50 ps after that edge, so the port sees the request at an edge with reg_rst_n low.
    task automatic reg_start_reset(bit early);
      if (early) begin
        #(reg_period_ns / 2.0 - 0.05);
        reg_rst_n = 1'b0;
        reg_reset_time = $realtime;
        #(0.1);
      end else begin
        reg_rst_n = 1'b0;
        reg_reset_time = $realtime;
      end
      reg_req = 1'b0;
      reg_reset_low = 1;
      reg_reset_applied = 1;
      reg_reset_edges = 0;
      reg_ack_in_reset = 0;
      reg_rdata_at_reset = reg_rdata;
      reg_rdata_cleared = -1;
      reg_phase = REG_IN_RESET;
    endtask

    task automatic register_loop();
      forever begin
        @(negedge reg_clk);
        if (reg_quiet > 0)
          reg_quiet--;
        case (reg_phase)
          REG_IDLE: begin
            if (reg_ack && !reg_reset_low && reg_quiet == 0)
              fail("reg_ack with no access in progress");
            if (reg_go) begin
              reg_go = 0;
              reg_write = reg_cmd_write;
              reg_addr = reg_cmd_addr;
              reg_wdata = reg_cmd_wdata;
              reg_edges = 0;
              reg_ack_edge = -1;
              reg_reset_applied = 0;
              if (reg_cmd_reset_at == 0) begin
                reg_req = reg_cmd_reset_early;
                reg_start_reset(reg_cmd_reset_early);
              end else begin
                reg_req = 1'b1;
                reg_raise_cycle = cycle;
                reg_phase = REG_WAIT_ACK;
              end
            end
          end
          REG_WAIT_ACK, REG_WAIT_RELEASE: begin
            reg_edges++;
            if (reg_cmd_reset_at > 0 && reg_edges == reg_cmd_reset_at) begin
              reg_start_reset(0);
            end else if (reg_phase == REG_WAIT_ACK) begin
              if (reg_ack) begin
                reg_result = reg_rdata;
                reg_ack_edge = reg_edges;
                if (reg_cmd_write && reg_rdata != 0)
                  fail($sformatf("reg_rdata %08h with the acknowledge of a write", reg_rdata));
                if (reg_release_delay > 0) begin
                  reg_hold_left = reg_release_delay;
                  reg_phase = REG_HOLD;
                end else begin
                  reg_req = 1'b0;
                  reg_phase = REG_WAIT_RELEASE;
                end
              end
            end else if (!reg_ack) begin
              reg_access_edges = reg_edges;
              if (reg_cmd_reset_at < 0 || reg_edges >= reg_cmd_reset_at) begin
                reg_done = 1;
                reg_phase = REG_IDLE;
              end
            end
          end
          REG_HOLD: begin
            // a slow master: the acknowledge and its data must stay while reg_req stays high
            if (!reg_ack || reg_rdata !== reg_result)
              fail($sformatf("reg_ack %0d, reg_rdata %08h with reg_req still high after the acknowledge of %08h",
                             reg_ack, reg_rdata, reg_result));
            reg_hold_left--;
            if (reg_hold_left == 0) begin
              reg_req = 1'b0;
              reg_phase = REG_WAIT_RELEASE;
            end
          end
          REG_IN_RESET: begin
            // The port's flops take the reset at the third reg_clk edge after reg_rst_n falls. Before that an
            // access in flight may still be acknowledged.
            reg_reset_edges++;
            if (reg_reset_edges >= 3) begin
              if (reg_ack)
                fail($sformatf("reg_ack high at reg_clk edge %0d of reg_rst_n", reg_reset_edges));
              if (reg_rdata != 0)
                fail($sformatf("reg_rdata %08h at reg_clk edge %0d of reg_rst_n", reg_rdata, reg_reset_edges));
            end else if (reg_ack) begin
              reg_ack_in_reset = 1;
            end
            // when no acknowledge came in between, the edge at which the port's reset cleared reg_rdata
            if (reg_rdata_at_reset != 0 && !reg_ack_in_reset && reg_rdata == 0 && reg_rdata_cleared < 0) begin
              reg_rdata_cleared = reg_reset_edges;
              if (reg_rdata_cleared < reg_rdata_cleared_first)
                reg_rdata_cleared_first = reg_rdata_cleared;
              if (reg_rdata_cleared > reg_rdata_cleared_last)
                reg_rdata_cleared_last = reg_rdata_cleared;
            end

            // minimum width, three reg_clk cycles
            if ($realtime - reg_reset_time > 3.0 * reg_period_ns - 0.01) begin
              reg_rst_n = 1'b1;
              reg_reset_low = 0;
              reg_req = 1'b1;
              reg_write = reg_follow_write;
              reg_addr = reg_follow_addr;
              reg_wdata = reg_follow_wdata;
              reg_follow_edges = 0;
              reg_phase = REG_FOLLOW_ACK;
            end
          end
          REG_FOLLOW_ACK: begin
            reg_follow_edges++;
            if (reg_ack) begin
              reg_result = reg_rdata;
              if (reg_follow_write && reg_rdata != 0)
                fail($sformatf("reg_rdata %08h with the acknowledge of a write", reg_rdata));
              reg_req = 1'b0;
              reg_phase = REG_FOLLOW_RELEASE;
            end
          end
          default: begin
            if (!reg_ack) begin
              reg_done = 1;
              reg_phase = REG_IDLE;
            end
          end
        endcase
      end
    endtask

    function automatic void expect_outcome(logic [11:0] txn, outcome_e expected, string what);
      if (!outcome_of.exists(int'(txn)))
        fail($sformatf("bench error: no result for transaction %03h (%s)", txn, what));
      if (outcome_of[int'(txn)] != expected)
        fail($sformatf("%s: transaction %03h had outcome %s, expected %s", what, txn, outcome_of[int'(txn)].name(), expected.name()));
    endfunction

    // directed expectations, written from the rules rather than taken from the model; way -1 is any way
    function automatic void expect_response(logic [11:0] txn, string what, logic hit, logic bypass, logic [2:0] state, int way);
      response_t seen;
      if (!response_of.exists(int'(txn)))
        fail($sformatf("bench error: no response for transaction %03h (%s)", txn, what));
      seen = response_of[int'(txn)];
      if (seen.hit !== hit || seen.bypass !== bypass || seen.state !== state || (way >= 0 && seen.way !== 4'(way)) ||
          (state == STATE_ERROR && (seen.way !== 4'd0 || seen.tag !== 27'd0)))
        fail($sformatf("%s: response %s, expected hit=%0d bypass=%0d state=%0d way=%0d", what, response_text(seen),
                       hit, bypass, state, way));
    endfunction

    function automatic void expect_command(logic [11:0] txn, string what, bit valid, logic [1:0] kind, int way, logic writeback);
      command_t seen;
      if (!command_of.exists(int'(txn)))
        fail($sformatf("bench error: no result for transaction %03h (%s)", txn, what));
      seen = command_of[int'(txn)];
      if (seen.valid != valid || (valid && (seen.kind !== kind || seen.writeback !== writeback || (way >= 0 && seen.way !== 4'(way)))))
        fail($sformatf("%s: command %s, expected %s", what, command_text(seen),
                       valid ? $sformatf("kind=%0d way=%0d writeback=%0d", kind, way, writeback) : "none"));
    endfunction

    // tags and regions
    logic [26:0] tag_pool [$] /*verilator public*/;

    function automatic void make_tag_pool(int count);
      tag_pool.delete();
      while (tag_pool.size() < count) begin
        logic [26:0] t;
        bit          fresh;
        t = 27'(random_word());
        fresh = 1;
        foreach (tag_pool[i])
          if (tag_pool[i] == t)
            fresh = 0;
        if (fresh)
          tag_pool.push_back(t);
      end
    endfunction

    function automatic int region_size(logic [5:0] index, logic [12:0] partial);
      int size;
      size = 0;
      for (int high = 0; high < 16384; high++) begin
        logic [26:0] t;
        t[26:13] = 14'(high);
        t[12:0] = partial ^ t[25:13] ^ {12'b0, t[26]};
        if (predictor_index(t) == index)
          size++;
      end
      return size;
    endfunction

    function automatic void region_tags(logic [5:0] index, logic [12:0] partial, int count, int skip, ref logic [26:0] tags [$]);
      tags.delete();
      for (int high = 0; high < 16384 && tags.size() < count; high++) begin
        logic [26:0] t;
        t[26:13] = 14'(high);
        t[12:0] = partial ^ t[25:13] ^ {12'b0, t[26]};
        if (predictor_index(t) == index) begin
          if (skip > 0)
            skip--;
          else
            tags.push_back(t);
        end
      end
      if (tags.size() < count)
        fail("bench error: not enough tags in the predictor region");
    endfunction

    function automatic logic [35:0] backpressure_line(int n);
      return line_address(27'h0123456 + 27'(n * 977), (n % 3 == 2) ? 1 : 0, (n * 7) % 256);
    endfunction

    // random traffic
    int gen_set_base /*verilator public*/ = 0;
    int gen_sets /*verilator public*/ = 8;
    int gen_tags /*verilator public*/ = 24;
    int gen_percent_writeback /*verilator public*/ = 15;
    int gen_percent_flush /*verilator public*/ = 10;
    int gen_percent_error /*verilator public*/ = 0;
    int gen_percent_fatal /*verilator public*/ = 0;
    int gen_bank_mode /*verilator public*/ = 0;
    int gen_bank_toggle /*verilator public*/ = 0;

    function automatic request_t random_request();
      int          bank;
      int          set;
      int          pick;
      logic [3:0]  opcode;
      request_t    r;
      case (gen_bank_mode)
        0: begin
          bank = gen_bank_toggle;
          gen_bank_toggle ^= 1;
        end
        1: bank = 0;
        default: bank = random_below(2);
      endcase
      set = (gen_set_base + random_below(gen_sets)) % 256;
      pick = random_below(100);
      if (pick < gen_percent_flush)
        opcode = OPCODE_FLUSH;
      else if (pick < gen_percent_flush + gen_percent_writeback)
        opcode = OPCODE_WRITEBACK;
      else
        opcode = OPCODE_READ;
      r = make_request(opcode, line_address(tag_pool[random_below(gen_tags)], bank, set), allocate_txn(), 8'(random_below(256)));
      if (gen_percent_error > 0 && chance(gen_percent_error)) begin
        int kind;
        kind = random_below(5);
        if (kind == 0) begin
          r.opcode = 4'(4 + random_below(12));
          r.parity = request_parity(r);
        end else if (kind == 1 && chance(gen_percent_fatal)) begin
          r.parity[0] = ~r.parity[0];
        end else begin
          int group;
          group = 1 + random_below(3);
          r.parity[group] = ~r.parity[group];
        end
      end
      return r;
    endfunction

    // stepping: the monitor runs first at each falling edge, then the sequence continues
    task automatic step();
      @(stepped);
    endtask

    task automatic wait_cycles(int count);
      repeat (count)
        step();
    endtask

    // requests wait for a credit
    task automatic issue(request_t r);
      int waited;
      waited = 0;
      while (credits <= 0) begin
        step();
        waited++;
        if (waited > 3000)
          fail("no credit returned for 3000 cycles");
      end
      drive_request(r);
      step();
    endtask

    task automatic issue_simple(logic [3:0] opcode, logic [35:0] address, output logic [11:0] txn);
      txn = allocate_txn();
      issue(make_request(opcode, address, txn, 8'(random_below(256))));
    endtask

    // register accesses
    task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] result);
      int waited;
      reg_cmd_write = write;
      reg_cmd_addr = address;
      reg_cmd_wdata = data;
      reg_cmd_reset_at = -1;
      reg_done = 0;
      reg_go = 1;
      waited = 0;
      while (!reg_done) begin
        step();
        waited++;
        if (waited > 400)
          fail($sformatf("no acknowledge for register %s of %04h", write ? "write" : "read", address));
      end
      reg_done = 0;
      result = reg_result;
    endtask

    task automatic reg_check(logic [15:0] address);
      logic [31:0] value;
      logic [31:0] expected;
      reg_access(0, address, 0, value);
      expected = model.reg_read(address);
      if (value !== expected)
        fail($sformatf("register %04h read %08h, expected %08h", address, value, expected));
    endtask

    task automatic reg_set(logic [15:0] address, logic [31:0] data);
      logic [31:0] unused;
      reg_access(1, address, data, unused);
      model.reg_write(address, data);
    endtask

    task automatic check_all_registers();
      reg_check(ADDR_ID);
      reg_check(ADDR_CTRL);
      reg_check(ADDR_DEFAULT_COUNT);
      reg_check(ADDR_STATUS);
      for (int i = 0; i < NUM_COUNTERS; i++)
        reg_check(ADDR_COUNTERS + 16'(4 * i));
    endtask

    // reset sequences
    task automatic core_reset_assert();
      rst_n = 1'b0;
      req_valid = 1'b0;
      fill_valid = 1'b0;
      core_in_reset = 1;
      reset_edge = cycle + 1;
      reset_acts = scan_mode ? 0 : 2;
      reset_credit_edges = '0;
      burst_state = BURST_NONE;
      sweep_seen = 0;
      clear_bench_state();
      model.reset();
    endtask

    task automatic core_reset_release();
      rst_n = 1'b1;
      core_in_reset = 0;
      release_edge = cycle + 1;
      burst_state = BURST_WAIT;
      clear_bench_state();
    endtask

    task automatic wait_sweep();
      int waited;
      waited = 0;
      while (!sweep_seen) begin
        step();
        waited++;
        if (waited > 400)
          fail("no credit after reset");
      end
    endtask

    task automatic wait_credits();
      int waited;
      wait_sweep();
      waited = 0;
      while (burst_state != BURST_DONE) begin
        step();
        waited++;
        if (waited > 100)
          fail("credit burst after reset did not end");
      end
    endtask

    // both resets held over several reg_clk cycles
    task automatic power_on();
      wait_cycles(16);
      reg_rst_n = 1'b1;
      reg_reset_low = 0;
      wait_cycles(4);
      core_reset_release();
      reg_quiet = 3;
      wait_credits();
    endtask

    task automatic core_reset(int hold);
      core_reset_assert();
      wait_cycles(hold);
      core_reset_release();
    endtask

    // wait until every request is answered and every fill done is in the model
    task automatic drain(bit with_fills = 1);
      int waited;
      waited = 0;
      while (total_pending() > 0 || (with_fills && sequencer_items.size() > 0)) begin
        step();
        waited++;
        if (waited > 4000)
          fail($sformatf("drain: %0d requests still unanswered", total_pending()));
      end
      wait_cycles(FILL_SETTLE + 4);
      resolve_fills(1);
      if (unresolved[0].size() + unresolved[1].size() > 0)
        fail("bench error: fill dones left unresolved");
      for (int b = 0; b < 2; b++)
        if (commands[b].size() > 0)
          fail($sformatf("command with no request: %s", command_text(commands[b][0].command)));
      if (credits != queue_depth)
        fail($sformatf("%0d credits held with nothing outstanding, expected %0d", credits, queue_depth));
    endtask

    // directed fill done, sent through the sequencer so the rate holds
    task automatic send_fill(logic [8:0] set, logic [3:0] way, logic [2:0] state);
      int sent;
      int waited;
      sent = fills_sent;
      sequencer_push(set, way, state, 0, 1);
      waited = 0;
      while (fills_sent == sent) begin
        step();
        waited++;
        if (waited > 200)
          fail("bench error: directed fill done not sent");
      end
    endtask

    // random traffic
    task automatic random_traffic(int count, int issue_percent);
      for (int n = 0; n < count; n++) begin
        while (!chance(issue_percent))
          step();
        issue(random_request());
      end
    endtask

    // control changes only with nothing in flight, so the model sees them in the same place
    task automatic set_control(logic [3:0] control, logic [2:0] default_count);
      drain();
      reg_set(ADDR_CTRL, {28'd0, control});
      reg_set(ADDR_DEFAULT_COUNT, {29'd0, default_count});
    endtask

    // make a line resident: the miss, then its fill done
    task automatic make_resident(logic [35:0] address, logic [2:0] state, output logic [11:0] txn);
      bit saved;
      saved = sequencer_auto;
      sequencer_auto = 0;
      issue_simple(OPCODE_READ, address, txn);
      drain(0);
      if (outcome_of[int'(txn)] inside {OUTCOME_ALLOCATE, OUTCOME_FORCED_INSERT})
        send_fill(address[8:0], response_of[int'(txn)].way, state);
      sequencer_auto = saved;
      drain(0);
    endtask

    task automatic finish_with_counters();
      drain();
      check_all_registers();
    endtask

    // workload: throughput, latency and activity for power
    task automatic measure_window(int bank_mode, int length, output int lookups, output int fills);
      int start;
      gen_bank_mode = bank_mode;
      start = cycle + 80;
      window_start = start;
      window_end = start + length;
      window_responses = 0;
      window_fills = 0;
      while (cycle < window_end + 12)
        issue(random_request());
      lookups = window_responses;
      fills = window_fills;
      window_start = 0;
      window_end = 0;
    endtask

    task automatic test_workload();
      longint      power_from_ns;
      longint      power_to_ns;
      int          lookups_interleaved;
      int          lookups_one_bank;
      int          lookups_with_fills;
      int          fills_in_window;
      int          unused;
      int          worst;
      int          backlog [2];
      logic [11:0] txn;

      cycle_limit = 9000;
      power_on();
      make_tag_pool(40);

      // warm the sets with fills returned
      gen_set_base = 16;
      gen_sets = 64;
      gen_tags = 28;
      gen_percent_writeback = 10;
      gen_percent_flush = 6;
      sequencer_delay_min = 6;
      sequencer_delay_max = 30;
      gen_bank_mode = 0;
      for (int n = 0; n < 700; n++)
        issue(random_request());

      // one lookup a cycle, no fill dones
      sequencer_enable = 0;
      gen_tags = 40;
      power_from_ns = $time;
      measure_window(0, 1000, lookups_interleaved, unused);
      measure_window(1, 1000, lookups_one_bank, unused);

      // fill dones at the full rate over both banks
      backlog[0] = 0;
      backlog[1] = 0;
      foreach (sequencer_items[i])
        backlog[sequencer_items[i].set[0]]++;
      $display("fill dones waiting: bank 0 %0d, bank 1 %0d", backlog[0], backlog[1]);
      foreach (sequencer_items[i])
        sequencer_items[i].due = 0;
      sequencer_delay_min = 2;
      sequencer_delay_max = 6;
      sequencer_alternate = 1;
      sequencer_enable = 1;
      measure_window(0, 1000, lookups_with_fills, fills_in_window);
      sequencer_alternate = 0;
      power_to_ns = $time;
      drain();

      // isolated requests to both banks in both slot phases
      worst = 0;
      for (int n = 0; n < 8; n++) begin
        int bank;
        bank = n % 2;
        while ((cycle % 2) != ((n / 2) % 2))
          step();
        issue_simple(OPCODE_READ, line_address(tag_pool[n], bank, 16 + n), txn);
        drain();
        if (last_latency > worst)
          worst = last_latency;
      end

      check_all_registers();

      $display("FIGURE lookups_per_kcycle_interleaved %0d", lookups_interleaved);
      $display("FIGURE lookups_per_kcycle_one_bank %0d", lookups_one_bank);
      $display("FIGURE lookups_per_kcycle_with_fills %0d", lookups_with_fills);
      $display("FIGURE fills_per_kcycle %0d", fills_in_window);
      $display("FIGURE uncontended_latency_cycles %0d", worst);
      $display("FIGURE cycles %0d", cycle);
      $display("FIGURE power_from_ns %0d", power_from_ns);
      $display("FIGURE power_to_ns %0d", power_to_ns);
      $display("outcomes: hit %0d, allocate %0d, forced %0d, bypass %0d, all pending %0d, flush miss %0d, error %0d, tag error %0d",
               outcome_count[OUTCOME_HIT], outcome_count[OUTCOME_ALLOCATE], outcome_count[OUTCOME_FORCED_INSERT],
               outcome_count[OUTCOME_BYPASS], outcome_count[OUTCOME_ALL_PENDING], outcome_count[OUTCOME_FLUSH_MISS],
               outcome_count[OUTCOME_ERROR], outcome_count[OUTCOME_TAG_ERROR]);

      if (lookups_interleaved < 999)
        fail($sformatf("interleaved throughput %0d lookups per 1000 cycles, expected 1000", lookups_interleaved));
      if (lookups_one_bank < 499)
        fail($sformatf("one-bank throughput %0d lookups per 1000 cycles, expected 500", lookups_one_bank));
      if (lookups_with_fills + fills_in_window < 999)
        fail($sformatf("%0d lookups and %0d fill dones per 1000 cycles, expected 1000 together", lookups_with_fills, fills_in_window));
      if (fills_in_window < 450)
        fail($sformatf("bench error: only %0d fill dones in the fill window", fills_in_window));
      if (worst > 7)
        fail($sformatf("uncontended latency %0d cycles, limit 7", worst));
    endtask

    // constrained random
    task automatic test_random();
      cycle_limit = 16000;
      power_on();
      make_tag_pool(28);
      gen_set_base = random_below(256);
      gen_sets = 6;
      gen_tags = 28;
      gen_percent_writeback = 15;
      gen_percent_flush = 12;
      gen_percent_error = 4;
      gen_percent_fatal = 20;
      gen_bank_mode = 2;
      sequencer_delay_min = 3;
      sequencer_delay_max = 60;
      sequencer_bad_state_percent = 3;

      for (int segment = 0; segment < 6; segment++) begin
        ready_mode = (segment % 2 == 1) ? READY_RANDOM : READY_ALWAYS;
        ready_percent = 40 + random_below(50);
        random_traffic(380, 55 + random_below(45));

        // stale fill done to a way that is not fill pending
        if (segment == 2) begin
          drain();
          send_fill(9'({8'(gen_set_base), 1'b0}), 4'(random_below(16)), STATE_SHARED);
          wait_cycles(FILL_SETTLE + 4);
        end

        ready_mode = READY_ALWAYS;
        set_control({1'b0, 1'b1, chance(85) ? 1'b1 : 1'b0, chance(85) ? 1'b1 : 1'b0}, 3'(random_below(4)));
        if (segment == 4)
          check_all_registers();
      end
      reg_set(ADDR_CTRL, 32'h7);
      finish_with_counters();
    endtask

    // same set back to back, fills in flight, predictor forwarding
    task automatic test_sameset();
      logic [26:0] region [$];
      logic [11:0] txn;
      int          set_a;
      int          set_b;

      cycle_limit = 24000;
      power_on();
      make_tag_pool(24);
      sequencer_delay_min = 2;
      sequencer_delay_max = 12;

      // one set of one bank: every request meets the one before it
      gen_set_base = 40;
      gen_sets = 1;
      gen_tags = 20;
      gen_bank_mode = 1;
      gen_percent_writeback = 15;
      gen_percent_flush = 10;
      random_traffic(400, 100);

      // two sets of one bank, N+1 and N+2
      gen_sets = 2;
      gen_tags = 22;
      random_traffic(400, 100);

      // both banks, same set index
      gen_bank_mode = 2;
      gen_sets = 1;
      random_traffic(300, 100);

      // fill dones racing the requests of their set
      gen_bank_mode = 1;
      gen_sets = 1;
      sequencer_delay_min = 0;
      sequencer_delay_max = 4;
      random_traffic(300, 100);
      drain();

      // two misses to one line back to back, then a read, write-back or flush of the pending line within a few
      // cycles of its fill done, either side
      sequencer_auto = 0;
      for (int n = 0; n < 21; n++) begin
        logic [11:0] first_txn;
        logic [11:0] second_txn;
        logic [35:0] address;
        logic [3:0]  opcode;
        int          offset;
        address = line_address(tag_pool[n % 24], n % 2, 140 + n);
        issue_simple(OPCODE_READ, address, first_txn);
        issue_simple(OPCODE_READ, address, second_txn);
        drain(0);
        if (outcome_of[int'(first_txn)] != OUTCOME_ALLOCATE)
          continue;
        expect_outcome(second_txn, OUTCOME_HIT, "second miss to one line, right behind the first");
        opcode = (n % 3 == 0) ? OPCODE_READ : (n % 3 == 1) ? OPCODE_WRITEBACK : OPCODE_FLUSH;
        offset = n / 3 - 3;
        race_fill(opcode, address, response_of[int'(first_txn)].way, offset);
        drain(0);
      end
      sequencer_auto = 1;

      // predictor: every line of two sets folds to one predictor entry, so each eviction updates the entry
      // that the next lookup in the bank reads
      region_tags(6'h15, 13'h0ABC, 96, 0, region);
      set_a = 100;
      set_b = 101;
      sequencer_delay_min = 1;
      sequencer_delay_max = 6;
      for (int n = 0; n < 32; n++) begin
        issue_simple(OPCODE_READ, line_address(region[n], 0, (n % 2 == 0) ? set_a : set_b), txn);
      end
      drain();
      for (int n = 0; n < 32; n++)
        if (n % 3 != 0)
          issue_simple(OPCODE_READ, line_address(region[n], 0, (n % 2 == 0) ? set_a : set_b), txn);
      drain();
      for (int round = 0; round < 3; round++) begin
        for (int n = 32 + round * 20; n < 52 + round * 20; n++) begin
          issue_simple(OPCODE_READ, line_address(region[n], 0, (n % 2 == 0) ? set_a : set_b), txn);
          if (n % 4 == 1)
            issue_simple(OPCODE_READ, line_address(region[n - 1], 0, ((n - 1) % 2 == 0) ? set_a : set_b), txn);
        end
        drain();
      end

      // flush followed at once by lookups of the same region
      for (int n = 0; n < 12; n++) begin
        issue_simple(OPCODE_FLUSH, line_address(region[40 + n], 0, (n % 2 == 0) ? set_a : set_b), txn);
        issue_simple(OPCODE_READ, line_address(region[80 + n], 0, 102), txn);
      end
      drain();

      // eviction, then at once a miss of the evicted line's region: the model names the victim beforehand, and
      // a victim never hit leaves its region predicting zero, so the second miss must be bypassed
      forwarding_after_eviction(0, 120);
      forwarding_after_eviction(1, 121);
      predictor_storm(0, 6'h2C, 500);
      finish_with_counters();
    endtask

    // a request of a pending line and its fill done, the fill done `offset` cycles after the request
    task automatic race_fill(logic [3:0] opcode, logic [35:0] address, logic [3:0] way, int offset);
      sequencer_enable = 0;
      while (credits <= 0 || cycle + 1 - last_fill_edge < 2)
        step();
      if (offset <= 0) begin
        drive_fill(address[8:0], way, STATE_EXCLUSIVE);
        repeat (-offset)
          step();
        issue(make_request(opcode, address, allocate_txn(), 8'h55));
      end else begin
        issue(make_request(opcode, address, allocate_txn(), 8'h55));
        repeat (offset - 1)
          step();
        drive_fill(address[8:0], way, STATE_EXCLUSIVE);
        step();
      end
      sequencer_enable = 1;
    endtask

    // many regions of one predictor set, so that back-to-back lookups and updates in the bank meet in it
    task automatic predictor_storm(int bank, logic [5:0] index, int count);
      logic [26:0] members [$];
      logic [26:0] storm_tags [$];
      for (int k = 0; storm_tags.size() < 48; k++)
        if (region_size(index, 13'(16'h0100 + 16'(k * 211))) > 0) begin
          region_tags(index, 13'(16'h0100 + 16'(k * 211)), 2, k % 3, members);
          storm_tags.push_back(members[0]);
          storm_tags.push_back(members[1]);
        end
      sequencer_delay_min = 1;
      sequencer_delay_max = 8;
      for (int n = 0; n < count; n++) begin
        int         pick;
        logic [3:0] opcode;
        pick = random_below(100);
        opcode = (pick < 20) ? OPCODE_FLUSH : (pick < 30) ? OPCODE_WRITEBACK : OPCODE_READ;
        issue(make_request(opcode, line_address(storm_tags[random_below(48)], bank, 150 + random_below(4)),
                           allocate_txn(), 8'(n)));
      end
      drain();
    endtask

    task automatic forwarding_after_eviction(int bank, int set);
      int          followed;
      logic [11:0] txn;
      logic [11:0] second;
      logic [26:0] same [$];
      followed = 0;
      make_tag_pool(48);
      for (int n = 0; n < 16; n++)
        make_resident(line_address(tag_pool[n], bank, set), STATE_SHARED, txn);
      for (int n = 0; n < 16; n += 3)
        issue_simple(OPCODE_READ, line_address(tag_pool[n], bank, set), txn);
      drain();
      for (int n = 16; n < 40; n++) begin
        request_t  r;
        llc_lookup preview;
        logic [26:0] victim_tag;
        bit          reused;
        r = make_request(OPCODE_READ, line_address(tag_pool[n], bank, set), allocate_txn(), 8'h61);
        preview = model.evaluate(r, model.sets[bank][set]);
        if (preview.outcome != OUTCOME_ALLOCATE || preview.response.state == STATE_INVALID) begin
          issue(r);
          drain();
          continue;
        end
        followed++;
        victim_tag = preview.response.tag;
        reused = model.sets[bank][set].cur[preview.response.way] != 0;
        region_tags(predictor_index(victim_tag), predictor_tag(victim_tag), 2, 1 + n % 5, same);
        issue(r);
        second = allocate_txn();
        issue(make_request(OPCODE_READ, line_address(same[0], bank, (set + 1 + n % 2 * 2) % 256), second, 8'h62));
        issue(make_request(OPCODE_READ, line_address(same[1], bank, (set + 5) % 256), allocate_txn(), 8'h63));
        drain();
        if (!reused && !(outcome_of[int'(second)] inside {OUTCOME_BYPASS, OUTCOME_FORCED_INSERT}))
          fail("bench error: the miss right behind the eviction did not predict zero");
      end
      if (followed < 12)
        fail($sformatf("bench error: only %0d evictions followed at once by their region", followed));
    endtask

    // response backpressure with fill dones at the full rate
    task automatic test_backpressure();
      logic [11:0] txn;
      logic [35:0] filled [$];
      int          fills_before;
      int          start;

      cycle_limit = 9000;
      power_on();
      make_tag_pool(32);

      // lines waiting for their fill dones: 440 in bank 0, 220 in bank 1
      sequencer_enable = 0;
      sequencer_delay_min = 0;
      sequencer_delay_max = 0;
      for (int n = 0; n < 660; n++)
        issue_simple(OPCODE_READ, backpressure_line(n), txn);
      drain(0);
      fills_before = sequencer_items.size();
      $display("fill dones waiting: %0d", fills_before);

      // 1000 cycles of resp_ready low; fill dones over both banks, then bank 0 alone
      ready_mode = READY_NEVER;
      sequencer_enable = 1;
      sequencer_alternate = 1;
      start = fills_sent;
      gen_set_base = 0;
      gen_sets = 256;
      gen_tags = 32;
      gen_bank_mode = 2;
      gen_percent_writeback = 10;
      gen_percent_flush = 5;
      begin
        int stop_cycle;
        stop_cycle = cycle + 500;
        while (cycle < stop_cycle) begin
          if (credits > 0 && chance(30))
            drive_request(random_request());
          step();
        end
        sequencer_alternate = 0;
        sequencer_bank_only = 0;
        stop_cycle = cycle + 500;
        while (cycle < stop_cycle) begin
          if (credits > 0 && chance(30))
            drive_request(random_request());
          step();
        end
      end
      if (fills_sent - start < 495)
        fail($sformatf("bench error: only %0d fill dones sent under backpressure", fills_sent - start));
      if (credits != 0)
        fail("bench error: the queue did not fill under backpressure");
      if (total_pending() - queue_depth != 8)
        fail($sformatf("%0d requests selected with resp_ready low, expected the 8 of the response FIFO",
                       total_pending() - queue_depth));
      $display("fill dones sent with resp_ready low: %0d", fills_sent - start);

      // drain, then every filled line must hit in its new state
      sequencer_bank_only = -1;
      ready_mode = READY_ALWAYS;
      drain();
      if (model.counters[CNT_FILL_OVERFLOWS] != 0 || model.counters[CNT_FILL_DROPS] != 0)
        fail("bench error: the model dropped fill dones");
      reg_check(ADDR_COUNTERS + 16'(4 * CNT_FILLS));
      reg_check(ADDR_COUNTERS + 16'(4 * CNT_FILL_OVERFLOWS));
      reg_check(ADDR_STATUS);
      gen_bank_mode = 0;
      for (int n = 0; n < 660; n += 2)
        issue(make_request(OPCODE_READ, backpressure_line(n), allocate_txn(), 8'h11));
      finish_with_counters();
    endtask

    // Reset timing at the ports. A reset in the initial credit burst must let the burst run through edges 1 and 2
    // of rst_n and stop it at edge 3. In capture mode the pin drives the reset directly, so the first credit after
    // a functional reset must come four edges later than after a capture-mode one.
    task automatic core_reset_timing();
      string problems;
      int    functional_delay;
      int    capture_delay;

      problems = "";
      core_reset(8);
      wait_sweep();
      wait_cycles(4);
      core_reset_assert();
      wait_cycles(8);
      if (reset_credit_edges != 4'b0011)
        problems = {problems, $sformatf("; credit pulses at edges 4 to 1 of rst_n %b in the credit burst, expected 0011", reset_credit_edges)};
      core_reset_release();
      wait_credits();
      functional_delay = credit_delay;

      scan_mode = 1'b1;
      credit_delay = 0;
      core_reset(8);
      wait_credits();
      capture_delay = credit_delay;
      core_reset_assert();
      scan_mode = 1'b0;
      wait_cycles(8);
      core_reset_release();
      credit_delay = functional_delay;
      wait_credits();
      $display("first credit %0d cycles after rst_n rises, %0d in capture mode", functional_delay, capture_delay);
      if (functional_delay - capture_delay != 4)
        problems = {problems, $sformatf("; internal reset ends %0d edges after rst_n rises, expected 4", functional_delay - capture_delay)};
      if (problems != "")
        fail({"core reset timing", problems});
    endtask

    // rst_n in mid-traffic
    task automatic test_core_reset();
      logic [11:0] txn;
      logic [31:0] value;
      int          saved_depth;

      cycle_limit = 10000;
      power_on();
      core_reset_timing();
      make_tag_pool(24);
      gen_set_base = 6;
      gen_sets = 4;
      gen_tags = 24;
      gen_bank_mode = 2;
      sequencer_delay_min = 20;
      sequencer_delay_max = 80;
      random_traffic(300, 90);

      // responses held so that the queue fills, then a register read in flight across the reset
      ready_mode = READY_NEVER;
      begin
        int idle;
        idle = 0;
        while (idle < 12) begin
          if (credits > 0) begin
            drive_request(random_request());
            idle = 0;
          end else begin
            idle++;
          end
          step();
        end
      end
      reg_cmd_write = 0;
      reg_cmd_addr = ADDR_ID;
      reg_cmd_reset_at = -1;
      reg_done = 0;
      reg_go = 1;
      wait_cycles(3);
      if (credits > 2 || sequencer_items.size() == 0)
        fail($sformatf("bench error: queue not full (%0d credits) or no fill done outstanding (%0d) at the reset", credits, sequencer_items.size()));
      core_reset_assert();
      ready_mode = READY_ALWAYS;

      // fill dones while in reset are ignored
      for (int n = 0; n < 6; n++) begin
        step();
        if (n % 2 == 0) begin
          fill_valid = 1'b1;
          fill_set = 9'(12 + n);
          fill_way = 4'(n);
          fill_state = STATE_SHARED;
        end
      end
      core_reset_release();
      begin
        int waited;
        waited = 0;
        while (!reg_done) begin
          step();
          waited++;
          if (waited > 400)
            fail("register read in flight at rst_n never acknowledged");
        end
        reg_done = 0;
        if (reg_result != ID_VALUE)
          fail($sformatf("register read across rst_n returned %08h", reg_result));
      end

      // and during the sweep
      for (int n = 0; n < 220; n++) begin
        step();
        if (sweep_seen)
          fail("sweep ended too early for this check");
        if (n % 2 == 0) begin
          fill_valid = 1'b1;
          fill_set = 9'(20 + n % 40);
          fill_way = 4'(n % 16);
          fill_state = STATE_EXCLUSIVE;
        end
      end
      wait_credits();
      drain();
      check_all_registers();

      // second reset, with the registers away from their reset values: register access in the first cycle
      // after release, fill done with the first credit, request at once
      set_control(4'h5, 3'd3);
      random_traffic(200, 90);
      core_reset_assert();
      wait_cycles(8);
      core_reset_release();
      reg_cmd_write = 0;
      reg_cmd_addr = ADDR_STATUS;
      reg_cmd_reset_at = -1;
      reg_done = 0;
      reg_go = 1;
      begin
        int waited;
        waited = 0;
        while (!reg_done) begin
          step();
          waited++;
          if (waited > 200)
            fail("register access after rst_n never acknowledged");
        end
        reg_done = 0;
        if (reg_result != 0)
          fail($sformatf("STATUS read during the sweep returned %08h, expected 0", reg_result));
      end
      // fill done at the edge that launches the first credit, request at the next edge
      while (cycle + 1 < release_edge + credit_delay)
        step();
      sequencer_enable = 0;
      drive_fill(9'h00D, 4'd5, STATE_SHARED);
      step();
      if (!sweep_seen)
        fail("no credit at the edge of the first credit after the second reset");
      sequencer_enable = 1;
      saved_depth = queue_depth;
      drive_request(make_request(OPCODE_READ, line_address(tag_pool[3], 0, 6), allocate_txn(), 8'h33));
      step();
      wait_credits();
      drain();
      if (model.counters[CNT_FILL_DROPS] != 1)
        fail("bench error: the directed fill done was not dropped in the model");
      check_all_registers();

      // R2: the old fill of a line allocated before the reset must not complete the new line
      sequencer_auto = 0;
      issue_simple(OPCODE_READ, line_address(tag_pool[5], 1, 30), txn);
      drain(0);
      core_reset(8);
      wait_credits();
      issue_simple(OPCODE_READ, line_address(tag_pool[6], 1, 30), txn);
      drain(0);
      send_fill(9'h03D, response_of[int'(txn)].way ^ 4'd1, STATE_MODIFIED);
      wait_cycles(FILL_SETTLE + 4);
      sequencer_auto = 1;
      random_traffic(200, 80);
      if (queue_depth != saved_depth)
        fail("queue depth changed");
      drain();

      // capture mode: the resets come straight from the pins and the register port runs on clk
      begin
        int saved_delay;
        saved_delay = credit_delay;
        credit_delay = 0;
        scan_mode = 1'b1;
        core_reset(10);
        wait_credits();
        issue_simple(OPCODE_READ, line_address(tag_pool[7], 0, 40), txn);
        issue_simple(OPCODE_READ, line_address(tag_pool[7], 0, 40), txn);
        drain();
        core_reset_assert();
        scan_mode = 1'b0;
        wait_cycles(10);
        core_reset_release();
        credit_delay = saved_delay;
        wait_credits();
      end
      finish_with_counters();
    endtask

    // reg_rst_n at a given reg_clk cycle of an access, then the follow access in the first cycle after the release
    task automatic reg_access_with_reset(bit write, logic [15:0] address, logic [31:0] data, int reset_at,
                                         bit follow_write, logic [15:0] follow, logic [31:0] follow_data,
                                         output logic [31:0] result, output int ack_edge);
      int waited;
      reg_cmd_write = write;
      reg_cmd_addr = address;
      reg_cmd_wdata = data;
      reg_cmd_reset_at = reset_at;
      reg_follow_write = follow_write;
      reg_follow_addr = follow;
      reg_follow_wdata = follow_data;
      reg_done = 0;
      reg_go = 1;
      waited = 0;
      while (!reg_done) begin
        step();
        waited++;
        if (waited > 600)
          fail($sformatf("no acknowledge after reg_rst_n at cycle %0d of a register access", reset_at));
      end
      reg_done = 0;
      result = reg_result;
      ack_edge = reg_ack_edge;
      reg_cmd_reset_at = -1;
    endtask

    task automatic test_reg_reset();
      logic [11:0] txn;
      logic [31:0] value;
      int          ack_edge;
      int          write_edges;
      int          read_edges;
      logic [2:0]  old_count;
      logic [2:0]  new_count;
      int          performed [8];
      int          acknowledged [8];
      int          acknowledged_in_reset [8];
      int          follow_min;
      int          follow_max;

      cycle_limit = 20000;
      power_on();
      make_tag_pool(16);

      // resident lines for the background hits
      for (int n = 0; n < 12; n++) begin
        logic [35:0] address;
        address = line_address(tag_pool[n], n % 2, 50 + n);
        make_resident(address, STATE_SHARED, txn);
        background_lines.push_back(address);
      end
      background_hits = 1;

      // undisturbed accesses give the length of each kind
      reg_set(ADDR_DEFAULT_COUNT, 32'd2);
      write_edges = reg_access_edges;
      reg_check(ADDR_CTRL);
      read_edges = reg_access_edges;
      $display("register access: write %0d reg_clk cycles, read %0d", write_edges, read_edges);
      if (write_edges > 7 || read_edges > 7)
        fail("bench error: register access longer than the outcome table allows for");

      foreach (performed[k]) begin
        performed[k] = 0;
        acknowledged[k] = 0;
        acknowledged_in_reset[k] = 0;
      end
      follow_min = 1000;
      follow_max = 0;
      for (int pass = 0; pass < 3; pass++) begin
        // writes, with a read of the register as the follow access
        for (int k = 0; k <= write_edges; k++) begin
          old_count = model.default_count;
          new_count = old_count % 7 + 1;
          reg_access_with_reset(1, ADDR_DEFAULT_COUNT, {29'd0, new_count}, k, 0, ADDR_DEFAULT_COUNT, 0, value, ack_edge);
          if (value != {29'd0, old_count} && value != {29'd0, new_count})
            fail($sformatf("reg_rst_n at cycle %0d of a write: DEFAULT_COUNT reads %08h, neither %0d nor %0d",
                           k, value, old_count, new_count));
          if (k == 0 && value != {29'd0, old_count})
            fail("reg_rst_n with the request: the write landed");
          if (ack_edge >= 0 && value != {29'd0, new_count})
            fail($sformatf("reg_rst_n at cycle %0d, after the acknowledge: the write was lost", k));
          performed[k] += (value == {29'd0, new_count});
          acknowledged[k] += (ack_edge >= 0);
          acknowledged_in_reset[k] += reg_ack_in_reset;
          if (reg_follow_edges < follow_min)
            follow_min = reg_follow_edges;
          if (reg_follow_edges > follow_max)
            follow_max = reg_follow_edges;
          model.default_count = value[2:0];
          wait_cycles(random_below(5));
        end

        // reads
        for (int k = 0; k <= read_edges; k++) begin
          reg_access_with_reset(0, ADDR_ID, 0, k, 0, ADDR_CTRL, 0, value, ack_edge);
          if (value != model.reg_read(ADDR_CTRL))
            fail($sformatf("reg_rst_n at cycle %0d of a read: the next read returned %08h", k, value));
          wait_cycles(random_below(5));
        end
      end

      // measured outcome of a write cut off by reg_rst_n, three tries at each cycle
      for (int k = 0; k <= write_edges; k++)
        $display("reg_rst_n at cycle %0d of a write: performed %0d of 3, acknowledged before the reset %0d, acknowledged with reg_rst_n low %0d",
                 k, performed[k], acknowledged[k], acknowledged_in_reset[k]);
      $display("read in the first cycle after reg_rst_n rises acknowledged after %0d to %0d reg_clk cycles", follow_min, follow_max);

      // The master drops an access that reg_rst_n cuts off and raises a new write in the first cycle after the
      // release. That write must be acknowledged, and a read right after it must return its value, so the access
      // that was cut off was not performed after it. A last write and read show the same for the new write.
      for (int pass = 0; pass < 2; pass++)
        for (int k = 1; k <= write_edges + 1; k++) begin
          logic [2:0] cut;
          logic [2:0] follow;
          logic [2:0] last;
          cut = model.default_count % 7 + 1;
          follow = cut % 7 + 1;
          last = follow % 7 + 1;
          reg_access_with_reset(1, ADDR_DEFAULT_COUNT, {29'd0, cut}, k, 1, ADDR_DEFAULT_COUNT, {29'd0, follow},
                                value, ack_edge);
          reg_access(0, ADDR_DEFAULT_COUNT, 0, value);
          if (value != {29'd0, follow})
            fail($sformatf("reg_rst_n at cycle %0d of a write of %0d: the next write, of %0d, was acknowledged but DEFAULT_COUNT reads %08h",
                           k, cut, follow, value));
          reg_set(ADDR_DEFAULT_COUNT, {29'd0, last});
          reg_check(ADDR_DEFAULT_COUNT);
          reg_access_with_reset(0, ADDR_ID, 0, k, 0, ADDR_CTRL, 0, value, ack_edge);
          if (value != model.reg_read(ADDR_CTRL))
            fail($sformatf("reg_rst_n at cycle %0d of a read of ID: the next read, of CTRL, returned %08h", k, value));
          wait_cycles(random_below(7));
        end

      // plain accesses still work
      reg_check(ADDR_DEFAULT_COUNT);
      reg_check(ADDR_ID);
      background_hits = 0;
      drain();

      // reg_rst_n falls 50 ps before the edge that takes a write. The register is then written in full or not at
      // all, and no other register changes, which a partial address or data would show: a write of ones to
      // HITS or EVICTIONS with a part of its address would reach CTRL, DEFAULT_COUNT or another counter.
      reg_cmd_reset_early = 1;
      foreach (performed[k])
        performed[k] = 0;
      for (int n = 0; n < 6; n++) begin
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] previous;
        int          counter;
        case (n % 3)
          0: begin
            address = ADDR_DEFAULT_COUNT;
            data = {29'd0, ~model.default_count};
          end
          1: begin
            counter = CNT_HITS;
            address = ADDR_COUNTERS + 16'(4 * counter);
            data = 32'hFFFF_FFFF;
          end
          default: begin
            counter = CNT_EVICTIONS;
            address = ADDR_COUNTERS + 16'(4 * counter);
            data = 32'hFFFF_FFFF;
          end
        endcase
        previous = model.reg_read(address);
        reg_access_with_reset(1, address, data, 0, 0, address, 0, value, ack_edge);
        if (value != previous && value != ((n % 3 == 0) ? data : 32'd0))
          fail($sformatf("reg_rst_n just before the edge that takes a write of %08h to %04h: it reads %08h, was %08h",
                         data, address, value, previous));
        performed[n % 3] += (value != previous);
        if (n % 3 == 0)
          model.default_count = value[2:0];
        else
          model.counters[counter] = value;
        check_all_registers();

        // a hit, so that HITS is never 0 previous its write
        issue_simple(OPCODE_READ, background_lines[n], txn);
        drain();
      end
      reg_cmd_reset_early = 0;
      $display("write with reg_rst_n 50 ps before the edge that takes it: performed %0d of 2 to DEFAULT_COUNT, %0d of 2 to HITS",
               performed[0], performed[1]);
      if (reg_rdata_cleared_last >= 0)
        $display("reg_rdata cleared at reg_clk edge %0d to %0d of reg_rst_n", reg_rdata_cleared_first, reg_rdata_cleared_last);

      // The port runs on through reg_clk edges 1 and 2 of reg_rst_n, so an access whose acknowledge falls there is
      // still acknowledged. Resets at cycles 2 to 4 of a write always place some acknowledge there.
      begin
        int total;
        total = 0;
        foreach (acknowledged_in_reset[k])
          total += acknowledged_in_reset[k];
        if (total == 0)
          fail("no write acknowledged at reg_clk edge 1 or 2 of reg_rst_n: the port took the reset before edge 3");
      end

      // both resets: the access in flight is lost; a new one started once reg_rst_n is high completes after
      // rst_n rises, with the values after the reset
      reg_set(ADDR_CTRL, 32'h5);
      reg_cmd_write = 1;
      reg_cmd_addr = ADDR_DEFAULT_COUNT;
      reg_cmd_wdata = 32'd6;
      reg_cmd_reset_at = -1;
      reg_done = 0;
      reg_go = 1;
      while (reg_phase == REG_IDLE)
        step();
      core_reset_assert();
      reg_rst_n = 1'b0;
      reg_reset_low = 1;
      reg_req = 1'b0;
      reg_phase = REG_IDLE;
      wait_cycles(12);
      reg_rst_n = 1'b1;
      reg_reset_low = 0;
      reg_quiet = 3;
      wait_cycles(12);
      reg_cmd_write = 0;
      reg_cmd_addr = ADDR_CTRL;
      reg_done = 0;
      reg_go = 1;
      wait_cycles(20);
      if (reg_done)
        fail("register access acknowledged while rst_n is low");
      core_reset_release();
      begin
        int waited;
        waited = 0;
        while (!reg_done) begin
          step();
          waited++;
          if (waited > 400)
            fail("register access started during rst_n never acknowledged");
        end
      end
      reg_done = 0;
      if (reg_result != 32'h7)
        fail($sformatf("CTRL read after both resets returned %08h", reg_result));
      wait_credits();
      check_all_registers();

      // accesses across rst_n. One that has not reached the core when rst_n asserts is performed after the reset
      // and acknowledged, a read with the value after the reset. Later in the access either outcome is allowed.
      for (int n = 0; n < 8; n++) begin
        bit          certain;
        logic [31:0] value;
        reg_set(ADDR_CTRL, 32'h5);
        reg_set(ADDR_DEFAULT_COUNT, 32'h3);
        reg_cmd_write = (n % 2 == 1);
        reg_cmd_addr = (n % 2 == 1) ? ADDR_DEFAULT_COUNT : ADDR_CTRL;
        reg_cmd_wdata = 32'd5;
        reg_cmd_reset_at = -1;
        reg_done = 0;
        reg_go = 1;
        while (reg_phase == REG_IDLE)
          step();
        wait_cycles((n / 2) * 4);
        certain = (n < 2) && !reg_done && reg_phase == REG_WAIT_ACK;
        core_reset(8);
        begin
          int waited;
          waited = 0;
          while (!reg_done) begin
            step();
            waited++;
            if (waited > 400)
              fail("register access across rst_n never acknowledged");
          end
        end
        reg_done = 0;
        wait_credits();
        if (n % 2 == 0) begin
          if (reg_result != 32'h7 && (certain || reg_result != 32'h5))
            fail($sformatf("read of CTRL across rst_n returned %08h", reg_result));
        end else begin
          reg_access(0, ADDR_DEFAULT_COUNT, 0, value);
          if (value != 32'd5 && (certain || value != 32'd1))
            fail($sformatf("write of DEFAULT_COUNT across rst_n left %08h", value));
          model.default_count = value[2:0];
        end
        check_all_registers();
      end
      finish_with_counters();
    endtask

    // A parity-failed way made with CTRL.PARITY_INJECT: hits on the good ways of its set go on, every other request
    // of the set gets the tag-error response and changes nothing, and the failed way drops its fill done.
    task automatic parity_failed_set();
      logic [11:0] txn;
      logic [11:0] injected;
      logic [11:0] hits [$];
      logic [11:0] refused [$];
      logic [35:0] lines [7];
      logic [8:0]  set;
      logic [7:0]  lfsr_before;
      logic [31:0] lookups_before;
      logic [31:0] parity_before;
      logic [31:0] misses_before;
      logic [31:0] fills_before;
      logic [31:0] drops_before;
      int          way_shared;
      int          way_modified;
      int          failed_way;

      sequencer_auto = 0;
      for (int n = 0; n < 7; n++)
        lines[n] = line_address(tag_pool[n], 0, 95);
      set = lines[0][8:0];
      make_resident(lines[0], STATE_SHARED, txn);
      way_shared = int'(response_of[int'(txn)].way);
      make_resident(lines[1], STATE_MODIFIED, txn);
      way_modified = int'(response_of[int'(txn)].way);
      set_control(4'hF, 3'd1);
      issue_simple(OPCODE_READ, lines[2], injected);
      drain(0);
      set_control(4'h7, 3'd1);
      expect_outcome(injected, OUTCOME_ALLOCATE, "allocation with PARITY_INJECT");
      failed_way = int'(response_of[int'(injected)].way);
      if (!entry_failed(model.sets[0][95].entry[failed_way]))
        fail("bench error: PARITY_INJECT made no parity-failed way in the model");
      lfsr_before = model.lfsr[0];
      lookups_before = model.counters[CNT_LOOKUPS];
      parity_before = model.counters[CNT_TAG_PARITY_ERRORS];
      misses_before = model.counters[CNT_MISSES];
      fills_before = model.counters[CNT_FILLS];
      drops_before = model.counters[CNT_FILL_DROPS];

      // good ways still hit
      issue_simple(OPCODE_READ, lines[0], txn);
      hits.push_back(txn);
      issue_simple(OPCODE_WRITEBACK, lines[1], txn);
      hits.push_back(txn);

      // misses of every opcode are refused, the failed way's own tag included
      issue_simple(OPCODE_READ, lines[3], txn);
      refused.push_back(txn);
      issue_simple(OPCODE_WRITEBACK, lines[4], txn);
      refused.push_back(txn);
      issue_simple(OPCODE_FLUSH, lines[5], txn);
      refused.push_back(txn);
      issue_simple(OPCODE_READ, lines[2], txn);
      refused.push_back(txn);
      drain(0);
      expect_response(hits[0], "read hit on a good way beside a parity-failed way", 1'b1, 1'b0, STATE_SHARED, way_shared);
      expect_command(hits[0], "read hit on a good way beside a parity-failed way", 1'b1, KIND_READ, way_shared, 1'b0);
      expect_response(hits[1], "write-back hit on a good way beside a parity-failed way", 1'b1, 1'b0, STATE_MODIFIED, way_modified);
      expect_command(hits[1], "write-back hit on a good way beside a parity-failed way", 1'b1, KIND_FILL, way_modified, 1'b0);
      foreach (refused[i]) begin
        expect_response(refused[i], $sformatf("request %0d in a set with a parity-failed way", i), 1'b0, 1'b0, STATE_ERROR, 0);
        expect_command(refused[i], $sformatf("request %0d in a set with a parity-failed way", i), 1'b0, KIND_READ, -1, 1'b0);
      end

      // fill dones: the failed way drops its own, the good pending way takes its
      send_fill(set, 4'(failed_way), STATE_SHARED);
      send_fill(set, 4'(way_modified), STATE_MODIFIED);
      wait_cycles(FILL_SETTLE);
      refused.delete();
      issue_simple(OPCODE_READ, lines[1], txn);
      hits.push_back(txn);
      issue_simple(OPCODE_READ, lines[2], txn);
      refused.push_back(txn);
      issue_simple(OPCODE_FLUSH, lines[0], txn);
      hits.push_back(txn);
      issue_simple(OPCODE_READ, lines[0], txn);
      refused.push_back(txn);
      drain(0);
      expect_response(hits[2], "read after the fill done of a good way", 1'b1, 1'b0, STATE_MODIFIED, way_modified);
      expect_response(hits[3], "flush of a good way beside a parity-failed way", 1'b1, 1'b0, STATE_SHARED, way_shared);
      expect_command(hits[3], "flush of a good way beside a parity-failed way", 1'b0, KIND_READ, -1, 1'b0);
      expect_response(refused[0], "read of the failed way's tag after its fill done", 1'b0, 1'b0, STATE_ERROR, 0);
      expect_response(refused[1], "read of a flushed line in a set with a parity-failed way", 1'b0, 1'b0, STATE_ERROR, 0);

      // Ten lookups read the failed way. The refused ones count in neither HITS nor MISSES, and stepped no LFSR,
      // so the first miss in a clean set of the bank takes the way at the old start position.
      if (model.counters[CNT_LOOKUPS] - lookups_before != 10 || model.counters[CNT_TAG_PARITY_ERRORS] - parity_before != 10 ||
          model.counters[CNT_MISSES] != misses_before || model.counters[CNT_FILLS] - fills_before != 1 ||
          model.counters[CNT_FILL_DROPS] - drops_before != 1 || model.lfsr[0] != lfsr_before || !model.status_tag_parity)
        fail("bench error: the model counted the refused requests or the fill dones otherwise");
      issue_simple(OPCODE_READ, line_address(tag_pool[6], 0, 96), txn);
      drain(0);
      expect_response(txn, "first miss in a clean set after the refused requests", 1'b0, 1'b0, STATE_INVALID, int'(lfsr_before[3:0]));
      check_all_registers();
      reg_set(ADDR_STATUS, 32'h0000_0004);
      reg_check(ADDR_STATUS);

      // the failed way stays failed until the sweep after rst_n
      core_reset(8);
      wait_credits();
      issue_simple(OPCODE_READ, lines[3], txn);
      drain(0);
      expect_outcome(txn, OUTCOME_ALLOCATE, "miss in the set after rst_n");
      sequencer_auto = 1;
      check_all_registers();
    endtask

    // request errors
    task automatic test_errors();
      logic [11:0] txn;
      logic [11:0] error_txns [$];
      logic [31:0] value;
      int          burst;

      cycle_limit = 10000;
      power_on();
      make_tag_pool(16);
      parity_failed_set();
      for (int n = 0; n < 8; n++)
        make_resident(line_address(tag_pool[n], n % 2, 70 + n), STATE_EXCLUSIVE, txn);

      // every covered bit flipped, between good requests
      sequencer_delay_min = 4;
      sequencer_delay_max = 16;
      for (int bit_number = 0; bit_number < 64; bit_number++) begin
        request_t r;
        logic [63:0] flat;
        issue(make_request(OPCODE_READ, line_address(tag_pool[bit_number % 8], bit_number % 2, 70 + bit_number % 8), allocate_txn(), 8'h21));
        issue(make_request(OPCODE_WRITEBACK, line_address(tag_pool[8 + bit_number % 8], (bit_number + 1) % 2, 70), allocate_txn(), 8'h22));
        do begin
          r = make_request((bit_number % 3 == 0) ? OPCODE_FLUSH : OPCODE_READ,
                           line_address(tag_pool[bit_number % 8], bit_number % 2, 70 + bit_number % 8), allocate_txn(), 8'h23);
          flat = r;
          flat[bit_number] = ~flat[bit_number];
        end while (txn_busy[flat[63:52]]);
        r = flat;
        error_txns.push_back(r.txn);
        issue(r);
        issue(make_request(OPCODE_READ, line_address(tag_pool[bit_number % 8], bit_number % 2, 70 + bit_number % 8), allocate_txn(), 8'h24));
      end
      drain();
      foreach (error_txns[i])
        expect_outcome(error_txns[i], OUTCOME_ERROR, $sformatf("request with bit %0d flipped", i));
      check_all_registers();

      // unused opcodes, good parity, back to back
      error_txns.delete();
      for (int opcode = 0; opcode < 16; opcode++) begin
        if (opcode inside {1, 2, 3})
          continue;
        txn = allocate_txn();
        error_txns.push_back(txn);
        issue(make_request(4'(opcode), line_address(tag_pool[opcode % 8], opcode % 2, 70 + opcode % 8), txn, 8'(opcode)));
      end
      // an unused opcode with a bad transaction parity is still fatal
      begin
        request_t r;
        r = make_request(4'hF, line_address(tag_pool[2], 0, 72), allocate_txn(), 8'h44);
        r.parity[0] = ~r.parity[0];
        issue(r);
      end
      drain();
      foreach (error_txns[i])
        expect_outcome(error_txns[i], OUTCOME_ERROR, "unused opcode");
      check_all_registers();

      // STATUS: write 1 to clear
      reg_set(ADDR_STATUS, 32'h0000_000F);
      check_all_registers();

      // fill dones that are dropped: a way that is not pending, and states other than S, E and M on a pending way
      sequencer_auto = 0;
      send_fill(9'h0A1, 4'd3, STATE_SHARED);
      issue_simple(OPCODE_READ, line_address(tag_pool[13], 0, 91), txn);
      drain(0);
      for (int state = 0; state < 8; state++)
        if (!(state inside {1, 2, 3}))
          send_fill(9'h0B6, response_of[int'(txn)].way, 3'(state));
      send_fill(9'h0B6, response_of[int'(txn)].way, STATE_MODIFIED);
      send_fill(9'h0B6, response_of[int'(txn)].way, STATE_SHARED);
      wait_cycles(FILL_SETTLE);
      issue_simple(OPCODE_READ, line_address(tag_pool[13], 0, 91), txn);
      drain(0);
      sequencer_auto = 1;
      check_all_registers();

      // tag parity through CTRL.PARITY_INJECT on one allocation
      set_control(4'hF, 3'd1);
      issue_simple(OPCODE_READ, line_address(tag_pool[12], 0, 90), txn);
      set_control(4'h7, 3'd1);
      issue_simple(OPCODE_READ, line_address(tag_pool[12], 0, 90), txn);
      drain();
      if (!model.status_tag_parity)
        fail("bench error: no parity-failed way made");
      check_all_registers();
      reg_set(ADDR_STATUS, 32'h0000_0004);
      reg_check(ADDR_STATUS);

      // fill dones faster than the allowed rate to one bank overflow the FIFO
      drain();
      burst = 20;
      for (int n = 0; n < burst; n++) begin
        fill_valid = 1'b1;
        fill_set = 9'({8'(200 + n % 4), 1'b0});
        fill_way = 4'(n % 16);
        fill_state = STATE_SHARED;
        step();
      end
      wait_cycles(40);
      begin
        logic [31:0] drops;
        logic [31:0] overflows;
        reg_access(0, ADDR_COUNTERS + 16'(4 * CNT_FILL_DROPS), 0, drops);
        reg_access(0, ADDR_COUNTERS + 16'(4 * CNT_FILL_OVERFLOWS), 0, overflows);
        drops = drops - model.counters[CNT_FILL_DROPS];
        overflows = overflows - model.counters[CNT_FILL_OVERFLOWS];
        if (drops + overflows != burst || overflows < 1 || overflows > burst - 4)
          fail($sformatf("fill burst of %0d: %0d dropped, %0d overflowed", burst, drops, overflows));
        model.counters[CNT_FILL_DROPS] += drops;
        for (int n = 0; n < overflows; n++)
          model.fill_overflow();
      end
      check_all_registers();
      reg_set(ADDR_STATUS, 32'h0000_0002);
      reg_check(ADDR_STATUS);
      finish_with_counters();
    endtask

    // predictor: learning zero, bypass, every 32nd inserted, relearning, valid bits after the sweep, every set
    task automatic test_predictor();
      logic [26:0] region [$];
      logic [26:0] others [$];
      logic [26:0] fresh [$];
      logic [11:0] txn;
      logic [11:0] inserted;
      int          set;

      cycle_limit = 40000;
      power_on();
      sequencer_auto = 0;
      set = 33;

      // fifteen lines of other regions fill set 33 of bank 0
      region_tags(6'h2A, 13'h1234, 40, 0, region);
      region_tags(6'h07, 13'h0777, 20, 0, others);
      for (int n = 0; n < 15; n++)
        make_resident(line_address(others[n], 0, set), STATE_SHARED, txn);

      // the region learns zero: a line inserted at the default count and flushed unused
      make_resident(line_address(region[0], 0, set), STATE_SHARED, txn);
      expect_outcome(txn, OUTCOME_ALLOCATE, "first line of the region");
      issue_simple(OPCODE_FLUSH, line_address(region[0], 0, set), txn);
      drain(0);

      // 31 bypasses, then the 32nd zero prediction is inserted
      for (int n = 0; n < 31; n++) begin
        issue_simple(OPCODE_READ, line_address(region[1], 0, set), txn);
      end
      drain(0);
      expect_outcome(txn, OUTCOME_BYPASS, "zero prediction");
      issue_simple(OPCODE_READ, line_address(region[1], 0, set), inserted);
      drain(0);
      expect_outcome(inserted, OUTCOME_FORCED_INSERT, "32nd zero prediction");
      send_fill(9'({8'(set), 1'b0}), response_of[int'(inserted)].way, STATE_EXCLUSIVE);
      drain(0);

      // reused once, then evicted: the region relearns one
      issue_simple(OPCODE_READ, line_address(region[1], 0, set), txn);
      drain(0);
      expect_outcome(txn, OUTCOME_HIT, "reuse of the inserted line");
      issue_simple(OPCODE_READ, line_address(others[16], 0, set), txn);
      drain(0);
      if (response_of[int'(txn)].way != response_of[int'(inserted)].way)
        fail("bench error: the reused line was not the victim");
      issue_simple(OPCODE_READ, line_address(region[2], 0, set + 1), txn);
      drain(0);
      expect_outcome(txn, OUTCOME_ALLOCATE, "region after relearning");
      if (predicted_of[int'(txn)] != 3'd1)
        fail("bench error: relearned prediction is not one");
      check_all_registers();

      // CTRL.BYPASS_ENABLE clear: a zero prediction allocates
      region_tags(6'h11, 13'h0555, 8, 0, fresh);
      set_control(4'h6, 3'd0);
      issue_simple(OPCODE_READ, line_address(fresh[0], 0, set + 2), txn);
      drain(0);
      expect_outcome(txn, OUTCOME_ALLOCATE, "zero prediction with bypass disabled");
      set_control(4'h7, 3'd0);
      for (int n = 0; n < 6; n++)
        issue_simple(OPCODE_READ, line_address(fresh[1 + n], 1, set + 3 + n), txn);
      drain(0);
      expect_outcome(txn, OUTCOME_BYPASS, "default count zero");

      // CTRL.PREDICTOR_UPDATE clear: evictions and flushes leave the predictor
      set_control(4'h5, 3'd3);
      make_resident(line_address(region[12], 0, set + 10), STATE_SHARED, txn);
      issue_simple(OPCODE_FLUSH, line_address(region[12], 0, set + 10), txn);
      issue_simple(OPCODE_READ, line_address(region[13], 0, set + 11), txn);
      drain(0);
      if (predicted_of[int'(txn)] != 3'd1)
        fail("bench error: predictor changed with updates disabled");

      // CTRL.COUNT_ENABLE clear: counters hold
      set_control(4'h3, 3'd2);
      for (int n = 0; n < 10; n++)
        issue_simple(OPCODE_READ, line_address(others[n], 0, set), txn);
      drain(0);
      check_all_registers();
      set_control(4'h7, 3'd1);

      // pseudo-LRU: fourteen regions of one predictor set in bank 1 learn zero from unused lines flushed with
      // bypass disabled, some of them more than once; then each is looked up, and only the entries still held bypass
      begin
        logic [26:0] members [$];
        logic [12:0] partials [$];
        logic [11:0] probe [14];
        int          held;
        for (int k = 0; partials.size() < 14; k++)
          if (region_size(6'h1D, 13'(16'h0400 + 16'(k * 37))) > 0)
            partials.push_back(13'(16'h0400 + 16'(k * 37)));
        set_control(4'h6, 3'd1);
        for (int n = 0; n < 14; n++) begin
          region_tags(6'h1D, partials[n], 3, 0, members);
          for (int touch = 0; touch <= n % 3; touch++) begin
            make_resident(line_address(members[touch], 1, 60 + n), STATE_EXCLUSIVE, txn);
            issue_simple(OPCODE_FLUSH, line_address(members[touch], 1, 60 + n), txn);
          end
          if (n >= 8) begin
            region_tags(6'h1D, partials[n - 6], 1, 3, members);
            make_resident(line_address(members[0], 1, 90 + n), STATE_SHARED, txn);
            issue_simple(OPCODE_FLUSH, line_address(members[0], 1, 90 + n), txn);
          end
        end
        drain(0);
        set_control(4'h7, 3'd1);
        for (int n = 0; n < 14; n++) begin
          region_tags(6'h1D, partials[n], 1, 4, members);
          probe[n] = allocate_txn();
          issue(make_request(OPCODE_READ, line_address(members[0], 1, 110 + n), probe[n], 8'h71));
        end
        drain(0);
        held = 0;
        for (int n = 0; n < 14; n++)
          if (outcome_of[int'(probe[n])] == OUTCOME_BYPASS)
            held++;
        if (held != 8)
          fail($sformatf("bench error: %0d of 14 regions held in an 8-way predictor set", held));
      end

      // a lookup right behind the update of its entry, and many regions of one predictor set
      sequencer_auto = 1;
      forwarding_after_eviction(0, 200);
      predictor_storm(1, 6'h09, 400);
      sequencer_auto = 0;

      // R10: after a reset, regions whose partial tag is zero must miss the predictor, although the sweep wrote
      // partial tag 0 with a default count of zero
      core_reset_assert();
      wait_cycles(3);
      reg_cmd_write = 1;
      reg_cmd_addr = ADDR_DEFAULT_COUNT;
      reg_cmd_wdata = 32'd0;
      reg_cmd_reset_at = -1;
      reg_done = 0;
      reg_go = 1;
      wait_cycles(5);
      core_reset_release();
      while (!reg_done)
        step();
      reg_done = 0;
      model.default_count = 3'd0;
      wait_credits();
      reg_check(ADDR_DEFAULT_COUNT);
      reg_set(ADDR_DEFAULT_COUNT, 32'd1);
      // partial tag zero reaches half of the indices
      for (int index = 0; index < 64; index++) begin
        logic [26:0] zero_region [$];
        if (region_size(6'(index), 13'h0000) == 0)
          continue;
        region_tags(6'(index), 13'h0000, 1, index % 3, zero_region);
        issue_simple(OPCODE_READ, line_address(zero_region[0], index % 2, 128 + index), txn);
      end
      drain(0);
      expect_outcome(txn, OUTCOME_ALLOCATE, "partial tag zero after the sweep");
      if (outcome_count[OUTCOME_BYPASS] < 31)
        fail("bench error: too few bypasses");
      swept_tag_both_banks();
      sequencer_auto = 1;
      predictor_every_set();
      predictor_full_sets();
      finish_with_counters();
    endtask

    // The predictor rows swept before the DEFAULT_COUNT write above can hold another count than those swept after
    // it, so the partial-tag-zero regions of both banks are looked up at a default of one and again at zero.
    task automatic swept_tag_both_banks();
      logic [26:0] zero_region [$];
      logic [11:0] txn;
      logic [11:0] probe [2][64];
      bit          probed [2][64];

      // default one: a match would have to give the swept count, and the other bank is new here
      for (int index = 0; index < 64; index++) begin
        if (region_size(6'(index), 13'h0000) == 0)
          continue;
        region_tags(6'(index), 13'h0000, 1, index % 3, zero_region);
        issue_simple(OPCODE_READ, line_address(zero_region[0], 1 - index % 2, 128 + index), txn);
      end
      drain(0);
      expect_outcome(txn, OUTCOME_ALLOCATE, "partial tag zero after the sweep, other bank");

      // default zero: every lookup must predict zero
      set_control(4'h7, 3'd0);
      for (int index = 0; index < 64; index++) begin
        probed[0][index] = 0;
        probed[1][index] = 0;
        if (region_size(6'(index), 13'h0000) == 0)
          continue;
        region_tags(6'(index), 13'h0000, 1, 3, zero_region);
        for (int bank = 0; bank < 2; bank++) begin
          probed[bank][index] = 1;
          probe[bank][index] = allocate_txn();
          issue(make_request(OPCODE_READ, line_address(zero_region[0], bank, 192 + index), probe[bank][index], 8'h7C));
        end
      end
      drain(0);
      for (int bank = 0; bank < 2; bank++)
        for (int index = 0; index < 64; index++) begin
          string what;
          if (!probed[bank][index])
            continue;
          what = $sformatf("partial tag zero at a default of zero, predictor set %0d of bank %0d", index, bank);
          if (outcome_of[int'(probe[bank][index])] == OUTCOME_FORCED_INSERT) begin
            region_tags(6'(index), 13'h0000, 1, 5, zero_region);
            issue_simple(OPCODE_READ, line_address(zero_region[0], bank, 200 + index % 32), txn);
            drain(0);
            expect_outcome(txn, OUTCOME_BYPASS, what);
          end else begin
            expect_outcome(probe[bank][index], OUTCOME_BYPASS, what);
          end
        end
      set_control(4'h7, 3'd1);
    endtask

    // a tag of the given predictor index: the index is an XOR of fields, so the low six bits can set it
    function automatic logic [26:0] tag_of_index(logic [5:0] index, int unsigned word);
      logic [26:0] t;
      t = 27'(word);
      t[5:0] = 6'd0;
      t[5:0] = index ^ predictor_index(t);
      return t;
    endfunction

    // partial tags of the regions each predictor set holds, in the order of their entries
    logic [12:0] set_partials [2][64][$] /*verilator public*/;

    // Every predictor set of both banks learns zero for two regions from lines flushed unused, and a new line of
    // the first region must then be bypassed. The second update must take another invalid entry and leave the
    // first region in place.
    task automatic predictor_every_set();
      logic [26:0] first [2][64][$];
      logic [26:0] second [2][64][$];
      logic [11:0] probe [2][64];
      logic [11:0] txn;
      int          forced;

      for (int index = 0; index < 64; index++)
        for (int bank = 0; bank < 2; bank++) begin
          logic [26:0] first_seed;
          logic [26:0] second_seed;
          first_seed = tag_of_index(6'(index), random_word());
          do
            second_seed = tag_of_index(6'(index), random_word());
          while (predictor_tag(second_seed) == predictor_tag(first_seed));
          region_tags(6'(index), predictor_tag(first_seed), 3, 0, first[bank][index]);
          region_tags(6'(index), predictor_tag(second_seed), 1, 0, second[bank][index]);
          set_partials[bank][index].delete();
          set_partials[bank][index].push_back(predictor_tag(first_seed));
          set_partials[bank][index].push_back(predictor_tag(second_seed));
        end

      // train: allocate, fill, flush
      for (int index = 0; index < 64; index++)
        for (int bank = 0; bank < 2; bank++) begin
          issue_simple(OPCODE_READ, line_address(first[bank][index][0], bank, index), txn);
          issue_simple(OPCODE_READ, line_address(second[bank][index][0], bank, index), txn);
        end
      drain();
      for (int index = 0; index < 64; index++)
        for (int bank = 0; bank < 2; bank++) begin
          issue_simple(OPCODE_FLUSH, line_address(first[bank][index][0], bank, index), txn);
          issue_simple(OPCODE_FLUSH, line_address(second[bank][index][0], bank, index), txn);
        end
      drain();

      // probe the first region of each set with a new line in another cache set
      for (int index = 0; index < 64; index++)
        for (int bank = 0; bank < 2; bank++) begin
          probe[bank][index] = allocate_txn();
          issue(make_request(OPCODE_READ, line_address(first[bank][index][1], bank, 64 + index),
                             probe[bank][index], 8'h7A));
        end
      drain();

      // every 32nd zero prediction of a bank is inserted, so its region is probed again
      forced = 0;
      for (int bank = 0; bank < 2; bank++)
        for (int index = 0; index < 64; index++) begin
          string what;
          what = $sformatf("learned zero in predictor set %0d of bank %0d", index, bank);
          if (predicted_of[int'(probe[bank][index])] != 3'd0)
            fail($sformatf("bench error: %s not predicted in the model", what));
          if (outcome_of[int'(probe[bank][index])] == OUTCOME_FORCED_INSERT) begin
            forced++;
            issue_simple(OPCODE_READ, line_address(first[bank][index][2], bank, 128 + index), txn);
            drain();
            expect_outcome(txn, OUTCOME_BYPASS, what);
          end else begin
            expect_outcome(probe[bank][index], OUTCOME_BYPASS, what);
          end
        end
      if (forced != 4)
        fail($sformatf("bench error: %0d forced inserts among the 128 probes, expected two per bank", forced));
    endtask

    // count learned by ways 2 to 7: alternately zero and a power of two that changes with the set
    function automatic logic [2:0] learned_average(int index, int way);
      if (way < 2)
        return 3'd0;
      return (way % 2 == (index / 3) % 2) ? 3'(1 << (index % 3)) : 3'd0;
    endfunction

    function automatic logic [12:0] fresh_partial(int bank, int index);
      logic [12:0] partial;
      bit          fresh;
      do begin
        partial = predictor_tag(tag_of_index(6'(index), random_word()));
        fresh = partial != 13'h0000;
        foreach (set_partials[bank][index][w])
          if (set_partials[bank][index][w] == partial)
            fresh = 0;
      end while (!fresh);
      return partial;
    endfunction

    // Every predictor set of both banks fills to eight entries, the two regions that learned zero above and six that
    // learn their counts from lines hit that many times and flushed. Each region is then looked up at a default count
    // of one and again at zero, so that an entry lost, moved, never allocated or with a bit of its count changed turns
    // a bypass into an allocation or the other way round.
    task automatic predictor_full_sets();
      logic [26:0] tags [2][64][8][$];
      logic [11:0] txn;

      // tags 0 train, 1 and 2 probe, 3 to 5 probe again after a forced insert, 6 follows an update
      for (int index = 0; index < 64; index++)
        for (int bank = 0; bank < 2; bank++) begin
          while (set_partials[bank][index].size() < 8)
            set_partials[bank][index].push_back(fresh_partial(bank, index));
          for (int way = 0; way < 8; way++)
            region_tags(6'(index), set_partials[bank][index][way], 7, 3, tags[bank][index][way]);
        end

      // train ways 2 to 7: allocate, hit, then flush in way order
      for (int way = 2; way < 8; way++)
        for (int index = 0; index < 64; index++)
          for (int bank = 0; bank < 2; bank++)
            issue_simple(OPCODE_READ, line_address(tags[bank][index][way][0], bank, 4 * index + way / 2), txn);
      drain();
      for (int round = 0; round < 4; round++)
        for (int index = 0; index < 64; index++)
          for (int way = 2; way < 8; way++)
            for (int bank = 0; bank < 2; bank++)
              if (int'(learned_average(index, way)) > round)
                issue_simple(OPCODE_READ, line_address(tags[bank][index][way][0], bank, 4 * index + way / 2), txn);
      drain();
      for (int way = 2; way < 8; way++)
        for (int index = 0; index < 64; index++)
          for (int bank = 0; bank < 2; bank++)
            issue_simple(OPCODE_FLUSH, line_address(tags[bank][index][way][0], bank, 4 * index + way / 2), txn);
      drain();

      // probe every region at a default of one, then of zero
      for (int phase = 0; phase < 2; phase++) begin
        logic [2:0]  default_count;
        logic [11:0] probe [2][64][8];
        default_count = (phase == 0) ? 3'd1 : 3'd0;
        set_control(4'h7, default_count);
        for (int index = 0; index < 64; index++)
          for (int way = 0; way < 8; way++)
            for (int bank = 0; bank < 2; bank++) begin
              probe[bank][index][way] = allocate_txn();
              issue(make_request(OPCODE_READ, line_address(tags[bank][index][way][1 + phase], bank,
                                                           (4 * index + way / 2 + 1 + phase) % 256),
                                 probe[bank][index][way], 8'h7D));
            end
        drain();

        for (int bank = 0; bank < 2; bank++)
          for (int index = 0; index < 64; index++)
            for (int way = 0; way < 8; way++) begin
              string       what;
              logic [2:0]  learned;
              logic [11:0] again;
              int          attempt;
              learned = learned_average(index, way);
              what = $sformatf("region of way %0d in predictor set %0d of bank %0d, learned %0d, default %0d", way,
                               index, bank, learned, default_count);
              again = probe[bank][index][way];
              if (predicted_of[int'(again)] != learned)
                fail($sformatf("bench error: the model predicts %0d for the %s", predicted_of[int'(again)], what));
              if (learned != 3'd0) begin
                expect_outcome(again, OUTCOME_ALLOCATE, what);
                continue;
              end
              // a forced insert hides the prediction, so another line of the region is looked up
              attempt = 0;
              while (outcome_of[int'(again)] == OUTCOME_FORCED_INSERT && attempt < 3) begin
                again = allocate_txn();
                issue(make_request(OPCODE_READ, line_address(tags[bank][index][way][3 + attempt], bank,
                                                             (4 * index + 3) % 256), again, 8'h7D));
                drain();
                attempt++;
              end
              expect_outcome(again, OUTCOME_BYPASS, what);
            end
      end

      // A lookup of the first region behind the update that takes its entry. Ways 0 to 7 were touched in order, so
      // the tree points at way 0, and the flush of a new region's line replaces the first region. The lookup is
      // accepted one, three or five cycles after the flush, so it meets the update at its match, in the pending
      // write or in the array.
      set_control(4'h7, 3'd1);
      for (int n = 0; n < 12; n++) begin
        int          bank;
        int          index;
        int          gap;
        logic [26:0] newcomer [$];
        logic [11:0] lookup;
        bank = n % 2;
        index = 7 + 5 * n;
        gap = 2 * ((n / 2) % 3);
        region_tags(6'(index), fresh_partial(bank, index), 1, 0, newcomer);
        make_resident(line_address(newcomer[0], bank, 4 * index), STATE_SHARED, txn);
        expect_outcome(txn, OUTCOME_ALLOCATE, "line of a new region");
        issue_simple(OPCODE_FLUSH, line_address(newcomer[0], bank, 4 * index), txn);
        wait_cycles(gap);
        lookup = allocate_txn();
        issue(make_request(OPCODE_READ, line_address(tags[bank][index][0][6], bank, 4 * index + 2), lookup, 8'h7E));
        drain();
        if (predicted_of[int'(lookup)] != 3'd1)
          fail($sformatf("bench error: the model predicts %0d for the replaced region", predicted_of[int'(lookup)]));
        expect_outcome(lookup, OUTCOME_ALLOCATE,
                       $sformatf("lookup %0d cycles behind the update that replaced its entry, set %0d of bank %0d",
                                 gap + 1, index, bank));
      end
    endtask

    // Every way of a set holds a line at key 8 (average 7, never hit) but three at key 5. In turn each way is hit up
    // to key 4, alone below the key-5 class, and the next miss must take it whatever the start position.
    task automatic victim_below_each_way(int bank, int set);
      logic [11:0] txn;
      logic [35:0] resident [16];
      int          hits [16];

      set_control(4'h7, 3'd7);
      for (int n = 0; n < 16; n++) begin
        logic [35:0] address;
        address = line_address(27'(random_word()), bank, set);
        make_resident(address, STATE_SHARED, txn);
        resident[int'(response_of[int'(txn)].way)] = address;
        hits[int'(response_of[int'(txn)].way)] = 0;
      end
      for (int w = 0; w < 16; w++) begin
        if (w % 5 == 1)
          for (int h = hits[w]; h < 3; h++)
            issue_simple(OPCODE_READ, resident[w], txn);
        if (w % 5 == 1)
          hits[w] = 3;
      end
      drain(0);

      for (int w = 0; w < 16; w++) begin
        logic [35:0] address;
        for (int h = hits[w]; h < 4; h++)
          issue_simple(OPCODE_READ, resident[w], txn);
        address = line_address(27'(random_word()), bank, set);
        issue_simple(OPCODE_READ, address, txn);
        drain(0);
        expect_response(txn, $sformatf("miss with way %0d alone below key 5", w), 1'b0, 1'b0, STATE_SHARED, w);
        send_fill(9'({8'(set), 1'(bank)}), 4'(w), STATE_SHARED);
        wait_cycles(FILL_SETTLE);
        resident[w] = address;
        hits[w] = 0;

        // the line that replaces a key-5 line is hit up to key 5 again
        if (w % 5 == 1) begin
          for (int h = 0; h < 3; h++)
            issue_simple(OPCODE_READ, resident[w], txn);
          hits[w] = 3;
        end
        drain(0);
      end
      set_control(4'h7, 3'd1);
    endtask

    // victim choice, flush, write-back, tag parity
    task automatic test_victim();
      logic [11:0] txn;
      logic [11:0] last;
      int          set;
      int          pf_way;
      logic [3:0]  ways [8];

      cycle_limit = 18000;
      power_on();
      make_tag_pool(64);
      sequencer_auto = 0;

      // invalid ways first, tie broken from the LFSR, in each bank
      set = 10;
      set_control(4'h7, 3'd7);
      for (int bank = 0; bank < 2; bank++) begin
        for (int n = 0; n < 16; n++)
          make_resident(line_address(tag_pool[n], bank, set), (n % 4 == 3) ? STATE_MODIFIED : STATE_SHARED, txn);

        // current counts from 0 to 7 make the keys differ
        for (int n = 0; n < 16; n++)
          for (int h = 0; h < n % 8; h++)
            issue_simple(OPCODE_READ, line_address(tag_pool[n], bank, set), txn);
        drain(0);

        // least expected remaining hits, then ties through the LFSR sequence
        for (int n = 16; n < 40; n++) begin
          issue_simple(OPCODE_READ, line_address(tag_pool[n], bank, set), txn);
          drain(0);
          if (outcome_of[int'(txn)] == OUTCOME_ALLOCATE && n % 3 != 0)
            send_fill(9'({8'(set), 1'(bank)}), response_of[int'(txn)].way, (n % 2 == 1) ? STATE_MODIFIED : STATE_EXCLUSIVE);
        end
        drain(0);
      end

      victim_below_each_way(0, 16);
      victim_below_each_way(1, 16);

      // all ways fill pending: pass-through for read and write-back misses; a flush, write-back and read of pending
      // lines make them PENDING_FLUSHED, PENDING_MODIFIED and leave the third as it is
      set = 11;
      for (int n = 0; n < 16; n++)
        issue_simple(OPCODE_READ, line_address(tag_pool[n], 1, set), txn);
      drain(0);
      issue_simple(OPCODE_READ, line_address(tag_pool[20], 1, set), txn);
      issue_simple(OPCODE_WRITEBACK, line_address(tag_pool[21], 1, set), last);
      drain(0);
      expect_outcome(txn, OUTCOME_ALL_PENDING, "read with all ways fill pending");
      expect_outcome(last, OUTCOME_ALL_PENDING, "write-back with all ways fill pending");
      issue_simple(OPCODE_FLUSH, line_address(tag_pool[3], 1, set), txn);
      issue_simple(OPCODE_WRITEBACK, line_address(tag_pool[4], 1, set), txn);
      issue_simple(OPCODE_READ, line_address(tag_pool[5], 1, set), txn);
      drain(0);

      // one way filled, whatever its pending state: it is the only candidate
      send_fill(9'({8'(set), 1'b1}), 4'd9, STATE_SHARED);
      wait_cycles(FILL_SETTLE);
      issue_simple(OPCODE_READ, line_address(tag_pool[22], 1, set), txn);
      drain(0);

      // flush of modified, shared and pending lines; write-back hits
      set = 12;
      for (int n = 0; n < 8; n++) begin
        make_resident(line_address(tag_pool[30 + n], 0, set), (n % 2 == 1) ? STATE_MODIFIED : STATE_SHARED, txn);
        ways[n] = response_of[int'(txn)].way;
      end
      for (int n = 0; n < 6; n++)
        issue_simple(OPCODE_WRITEBACK, line_address(tag_pool[30 + n], 0, set), txn);
      drain(0);
      for (int n = 0; n < 6; n += 2)
        send_fill(9'({8'(set), 1'b0}), ways[n], STATE_MODIFIED);
      wait_cycles(FILL_SETTLE);
      for (int n = 0; n < 3; n++)
        issue_simple(OPCODE_WRITEBACK, line_address(tag_pool[30 + n], 0, set), txn);
      for (int n = 0; n < 8; n++)
        issue_simple(OPCODE_FLUSH, line_address(tag_pool[30 + n], 0, set), txn);
      for (int n = 0; n < 8; n++)
        issue_simple(OPCODE_READ, line_address(tag_pool[30 + n], 0, set), txn);
      drain(0);

      // a modified victim asks for its write-back
      set = 13;
      set_control(4'h7, 3'd1);
      for (int n = 0; n < 16; n++)
        make_resident(line_address(tag_pool[40 + n % 24], 1, set), STATE_MODIFIED, txn);
      for (int n = 0; n < 4; n++)
        issue_simple(OPCODE_READ, line_address(tag_pool[n], 1, set), txn);
      drain(0);

      // parity inject on one allocation and on one fill done: the set then refuses every miss
      set = 14;
      make_resident(line_address(tag_pool[50], 0, set), STATE_SHARED, txn);
      set_control(4'hF, 3'd1);
      issue_simple(OPCODE_READ, line_address(tag_pool[51], 0, set), txn);
      drain(0);
      pf_way = int'(response_of[int'(txn)].way);
      set_control(4'h7, 3'd1);
      issue_simple(OPCODE_READ, line_address(tag_pool[51], 0, set), txn);
      drain(0);
      if (outcome_of[int'(txn)] == OUTCOME_HIT)
        fail("bench error: parity-failed way matched in the model");
      send_fill(9'({8'(set), 1'b0}), 4'(pf_way), STATE_SHARED);
      wait_cycles(FILL_SETTLE);
      for (int n = 0; n < 18; n++)
        issue_simple(OPCODE_READ, line_address(tag_pool[52 + n % 12], 0, set), txn);
      drain(0);
      make_resident(line_address(tag_pool[60], 1, set), STATE_SHARED, txn);
      issue_simple(OPCODE_WRITEBACK, line_address(tag_pool[60], 1, set), txn);
      drain(0);
      set_control(4'hF, 3'd1);
      send_fill(9'({8'(set), 1'b1}), response_of[int'(txn)].way, STATE_MODIFIED);
      wait_cycles(FILL_SETTLE);
      set_control(4'h7, 3'd1);
      issue_simple(OPCODE_READ, line_address(tag_pool[60], 1, set), txn);
      issue_simple(OPCODE_FLUSH, line_address(tag_pool[60], 1, set), txn);
      drain(0);
      if (model.counters[CNT_TAG_PARITY_ERRORS] < 2)
        fail("bench error: parity-failed ways not reached");
      sequencer_auto = 1;
      finish_with_counters();
    endtask

    // write-back and flush of lines under fill, and the fill dones that complete them
    task automatic test_pending();
      logic [11:0] txn;
      logic [11:0] first;
      logic [11:0] second;
      logic [11:0] flushed;
      logic [35:0] line;
      logic [8:0]  set;
      int          way;
      int          other;

      cycle_limit = 14000;
      power_on();
      make_tag_pool(64);
      sequencer_auto = 0;

      // write-back hit under fill: WRITE, and the line waits as PENDING_MODIFIED until its fill done
      line = line_address(tag_pool[0], 0, 20);
      set = line[8:0];
      issue_simple(OPCODE_READ, line, first);
      issue_simple(OPCODE_WRITEBACK, line, txn);
      drain(0);
      expect_outcome(first, OUTCOME_ALLOCATE, "first miss of the line");
      way = int'(response_of[int'(first)].way);
      expect_response(txn, "write-back hit on a FILL_PENDING line", 1'b1, 1'b0, STATE_FILL_PENDING, way);
      expect_command(txn, "write-back hit on a FILL_PENDING line", 1'b1, KIND_WRITE, way, 1'b0);
      issue_simple(OPCODE_WRITEBACK, line, txn);
      issue_simple(OPCODE_READ, line, second);
      drain(0);
      expect_response(txn, "write-back hit on a PENDING_MODIFIED line", 1'b1, 1'b0, STATE_PENDING_MODIFIED, way);
      expect_command(txn, "write-back hit on a PENDING_MODIFIED line", 1'b1, KIND_WRITE, way, 1'b0);
      expect_response(second, "read hit on a PENDING_MODIFIED line", 1'b1, 1'b0, STATE_PENDING_MODIFIED, way);
      expect_command(second, "read hit on a PENDING_MODIFIED line", 1'b1, KIND_READ, way, 1'b0);

      // a bad fill state is dropped; the good fill done makes the line MODIFIED whatever state it names
      send_fill(set, 4'(way), STATE_FILL_PENDING);
      send_fill(set, 4'(way), STATE_SHARED);
      wait_cycles(FILL_SETTLE);
      issue_simple(OPCODE_READ, line, txn);
      drain(0);
      expect_response(txn, "read after the fill done of a PENDING_MODIFIED line", 1'b1, 1'b0, STATE_MODIFIED, way);

      // flush of a FILL_PENDING line in a set whose other ways hold lines: no command, PENDING_FLUSHED
      for (int n = 0; n < 15; n++)
        make_resident(line_address(tag_pool[10 + n], 0, 22), STATE_SHARED, txn);
      line = line_address(tag_pool[1], 0, 22);
      set = line[8:0];
      issue_simple(OPCODE_READ, line, first);
      issue_simple(OPCODE_READ, line, txn);
      drain(0);
      expect_outcome(first, OUTCOME_ALLOCATE, "miss into the last invalid way");
      way = int'(response_of[int'(first)].way);
      expect_response(txn, "read hit on a FILL_PENDING line", 1'b1, 1'b0, STATE_FILL_PENDING, way);
      issue_simple(OPCODE_FLUSH, line, flushed);
      issue_simple(OPCODE_READ, line, second);
      drain(0);
      expect_response(flushed, "flush of a FILL_PENDING line", 1'b1, 1'b0, STATE_FILL_PENDING, way);
      expect_command(flushed, "flush of a FILL_PENDING line", 1'b0, KIND_READ, -1, 1'b0);

      // The read of the same tag right behind the flush, with the fill still owed, neither matches the flushed
      // way nor takes it as the victim (it would be the only key-0 way), so it evicts a resident line.
      expect_outcome(second, OUTCOME_ALLOCATE, "read of a flushed line while its fill is outstanding");
      other = int'(response_of[int'(second)].way);
      if (other == way)
        fail("read of a flushed line while its fill is outstanding: allocated the PENDING_FLUSHED way");
      expect_response(second, "read of a flushed line while its fill is outstanding", 1'b0, 1'b0, STATE_SHARED, other);
      expect_command(second, "read of a flushed line while its fill is outstanding", 1'b1, KIND_FILL, other, 1'b0);

      // the flushed way's fill done empties it, so it is then the one invalid way of the set
      send_fill(set, 4'(way), STATE_EXCLUSIVE);
      send_fill(set, 4'(other), STATE_SHARED);
      wait_cycles(FILL_SETTLE);
      issue_simple(OPCODE_READ, line, txn);
      drain(0);
      expect_response(txn, "read after both fill dones", 1'b1, 1'b0, STATE_SHARED, other);
      issue_simple(OPCODE_READ, line_address(tag_pool[30], 0, 22), txn);
      drain(0);
      expect_response(txn, "miss after the fill done of a PENDING_FLUSHED way", 1'b0, 1'b0, STATE_INVALID, way);

      // flush of a PENDING_MODIFIED line: READ with write-back, then PENDING_FLUSHED
      line = line_address(tag_pool[2], 1, 24);
      set = line[8:0];
      issue_simple(OPCODE_READ, line, first);
      issue_simple(OPCODE_WRITEBACK, line, txn);
      issue_simple(OPCODE_FLUSH, line, flushed);
      drain(0);
      way = int'(response_of[int'(first)].way);
      expect_response(flushed, "flush of a PENDING_MODIFIED line", 1'b1, 1'b0, STATE_PENDING_MODIFIED, way);
      expect_command(flushed, "flush of a PENDING_MODIFIED line", 1'b1, KIND_READ, way, 1'b1);

      // the line is gone: a flush misses, a write-back allocates another way
      issue_simple(OPCODE_FLUSH, line, txn);
      issue_simple(OPCODE_WRITEBACK, line, second);
      drain(0);
      expect_response(txn, "flush of a flushed line", 1'b0, 1'b0, STATE_INVALID, 0);
      expect_command(txn, "flush of a flushed line", 1'b0, KIND_READ, -1, 1'b0);
      expect_outcome(second, OUTCOME_ALLOCATE, "write-back of a flushed line while its fill is outstanding");
      other = int'(response_of[int'(second)].way);
      if (other == way)
        fail("write-back of a flushed line while its fill is outstanding: allocated the PENDING_FLUSHED way");
      send_fill(set, 4'(way), STATE_MODIFIED);
      send_fill(set, 4'(other), STATE_MODIFIED);
      wait_cycles(FILL_SETTLE);
      issue_simple(OPCODE_FLUSH, line, txn);
      drain(0);
      expect_response(txn, "flush after both fill dones", 1'b1, 1'b0, STATE_MODIFIED, other);
      expect_command(txn, "flush after both fill dones", 1'b1, KIND_READ, other, 1'b1);

      // every way pending, in all three pending states: misses still pass through
      for (int n = 0; n < 16; n++)
        issue_simple(OPCODE_READ, line_address(tag_pool[32 + n], 1, 26), txn);
      drain(0);
      issue_simple(OPCODE_WRITEBACK, line_address(tag_pool[32], 1, 26), txn);
      issue_simple(OPCODE_FLUSH, line_address(tag_pool[33], 1, 26), flushed);
      issue_simple(OPCODE_READ, line_address(tag_pool[50], 1, 26), first);
      issue_simple(OPCODE_WRITEBACK, line_address(tag_pool[51], 1, 26), second);
      drain(0);
      expect_response(txn, "write-back in a set with every way pending", 1'b1, 1'b0, STATE_FILL_PENDING, -1);
      expect_outcome(first, OUTCOME_ALL_PENDING, "read miss with every way pending");
      expect_response(first, "read miss with every way pending", 1'b0, 1'b1, STATE_INVALID, 0);
      expect_command(first, "read miss with every way pending", 1'b1, KIND_PASS, 0, 1'b0);
      expect_outcome(second, OUTCOME_ALL_PENDING, "write-back miss with every way pending");
      expect_command(second, "write-back miss with every way pending", 1'b1, KIND_PASS, 0, 1'b0);

      // the flushed way's fill done leaves it the only candidate
      way = int'(response_of[int'(flushed)].way);
      send_fill({8'd26, 1'b1}, 4'(way), STATE_SHARED);
      wait_cycles(FILL_SETTLE);
      issue_simple(OPCODE_READ, line_address(tag_pool[52], 1, 26), txn);
      drain(0);
      expect_response(txn, "miss after the fill done of the flushed way", 1'b0, 1'b0, STATE_INVALID, way);
      check_all_registers();

      // write-backs and flushes racing the fill dones of their lines
      sequencer_auto = 1;
      sequencer_delay_min = 0;
      sequencer_delay_max = 24;
      gen_set_base = 40;
      gen_sets = 2;
      gen_tags = 24;
      gen_bank_mode = 2;
      gen_percent_writeback = 30;
      gen_percent_flush = 25;
      random_traffic(900, 100);
      finish_with_counters();
    endtask

    // register map
    task automatic test_registers();
      logic [31:0] value;
      logic [11:0] txn;
      logic [15:0] unmapped [$];

      cycle_limit = 9000;
      power_on();
      make_tag_pool(16);

      // reset values
      check_all_registers();
      if (model.reg_read(ADDR_STATUS) != 32'h8)
        fail("bench error: STATUS after the sweep");

      // read-write masks and the ignored low address bits
      reg_set(ADDR_CTRL, 32'hFFFF_FFF0);
      reg_check(ADDR_CTRL);
      reg_set(ADDR_CTRL, 32'h0000_0005);
      reg_check(ADDR_CTRL);
      reg_set(ADDR_CTRL | 16'h2, 32'h8000_0006);
      reg_check(ADDR_CTRL | 16'h1);
      reg_set(ADDR_DEFAULT_COUNT, 32'hFFFF_FFFD);
      reg_check(ADDR_DEFAULT_COUNT);
      reg_set(ADDR_DEFAULT_COUNT | 16'h3, 32'h0000_0002);
      reg_check(ADDR_DEFAULT_COUNT);
      reg_set(ADDR_CTRL, 32'h0000_0007);
      reg_set(ADDR_DEFAULT_COUNT, 32'h0000_0001);

      // read-only registers ignore writes
      reg_set(ADDR_ID, 32'h1234_5678);
      reg_check(ADDR_ID);
      reg_set(ADDR_STATUS, 32'hFFFF_FFF0);
      reg_check(ADDR_STATUS);

      // unmapped addresses read 0 and ignore writes
      unmapped = '{16'h0040, 16'h0044, 16'h007C, 16'h0080, 16'h0100, 16'h0404, 16'h1010, 16'h4000, 16'h8000, 16'hFFFC};
      foreach (unmapped[i]) begin
        reg_set(unmapped[i], 32'hFFFF_FFFF);
        reg_check(unmapped[i]);
      end
      check_all_registers();

      // counters count, clear on write, hold with COUNT_ENABLE clear
      gen_set_base = 3;
      gen_sets = 3;
      gen_tags = 16;
      gen_bank_mode = 2;
      gen_percent_error = 5;
      gen_percent_fatal = 30;
      random_traffic(300, 80);
      drain();
      check_all_registers();
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        reg_set(ADDR_COUNTERS + 16'(4 * i), (i % 2 == 1) ? 32'hFFFF_FFFF : 32'h0);
        reg_check(ADDR_COUNTERS + 16'(4 * i));
        if (i % 4 == 0)
          check_all_registers();
      end
      random_traffic(100, 80);
      drain();
      reg_set(ADDR_CTRL, 32'h3);
      random_traffic(100, 80);
      drain();
      check_all_registers();
      reg_set(ADDR_CTRL, 32'h7);

      // STATUS bits one at a time
      reg_set(ADDR_STATUS, 32'h1);
      reg_check(ADDR_STATUS);
      reg_set(ADDR_STATUS, 32'h4);
      reg_check(ADDR_STATUS);
      reg_set(ADDR_STATUS, 32'hF);
      reg_check(ADDR_STATUS);
      register_access_once();
      finish_with_counters();
    endtask

    // Every access is performed once. A slow master holds reg_req high after the acknowledge, which must start no
    // second access: its acknowledge would come after the master has gone idle. A clear of LOOKUPS in traffic of
    // one lookup a cycle must leave the count of the lookups after one clear, not after a later repeat of it.
    task automatic register_access_once();
      logic [11:0] txn;
      logic [31:0] value;

      for (int n = 1; n <= 10; n++) begin
        reg_release_delay = n;
        if (n % 2 == 0)
          reg_check(ADDR_ID);
        else
          reg_set(ADDR_DEFAULT_COUNT, 32'(n % 8));
        reg_release_delay = 0;
        wait_cycles(40);
      end
      reg_check(ADDR_DEFAULT_COUNT);
      reg_set(ADDR_DEFAULT_COUNT, 32'd1);

      for (int n = 0; n < 8; n++) begin
        logic [35:0] address;
        address = line_address(tag_pool[n], n % 2, 220 + n);
        make_resident(address, STATE_SHARED, txn);
        background_lines.push_back(address);
      end
      background_dense = 1;
      for (int attempt = 0; attempt < 6; attempt++) begin
        int counted [16];
        int raised;
        background_hits = 1;
        wait_cycles(30 + attempt);
        launch_log.delete();
        launch_logging = 1;
        reg_set(ADDR_COUNTERS + 16'(4 * CNT_LOOKUPS), 32'd0);
        raised = reg_raise_cycle;
        wait_cycles(20);
        background_hits = 0;
        drain();
        launch_logging = 0;
        reg_access(0, ADDR_COUNTERS + 16'(4 * CNT_LOOKUPS), 0, value);
        foreach (counted[x]) begin
          counted[x] = 0;
          foreach (launch_log[i])
            if (launch_log[i] >= raised + x)
              counted[x]++;
        end
        // Lookups are counted at their launch edge, and the clear is performed at edge 5 to 7 after the cycle in
        // which reg_req rose; one edge either side is allowed.
        if (value < counted[8] || value > counted[4])
          fail($sformatf("LOOKUPS cleared in traffic reads %0d, expected %0d to %0d: the clear was not performed once",
                         value, counted[8], counted[4]));
        model.counters[CNT_LOOKUPS] = value;
      end
      background_dense = 0;
      background_lines.delete();
    endtask

    function new();
      model = new();
      foreach (outcome_count[i])
        outcome_count[i] = 0;
    endfunction

  endclass

  initial begin
    bench = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    if (period_ns < 0.1 || period_ns > 100.0)
      period_ns = 1.111;
    bench.random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < test_name.len(); i++)
      bench.random_state = bench.random_state ^ (64'(test_name[i]) << (8 * (i % 8)));
    void'(bench.random_word());
    reg_phase_ns = 0.25 + 0.37 * (bench.random_below(9));
    run_clocks();
    fork
      bench.monitor_loop();
      bench.register_loop();
    join_none

    case (test_name)
      "workload":    bench.test_workload();
      "random":      bench.test_random();
      "sameset":     bench.test_sameset();
      "backpressure": bench.test_backpressure();
      "core_reset":  bench.test_core_reset();
      "reg_reset":   bench.test_reg_reset();
      "errors":      bench.test_errors();
      "predictor":   bench.test_predictor();
      "victim":      bench.test_victim();
      "pending":     bench.test_pending();
      "registers":   bench.test_registers();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("responses %0d, commands %0d, fill dones %0d, latency %0d to %0d cycles",
             bench.responses_total, bench.commands_total, bench.fills_sent, bench.latency_min, bench.latency_max);
    $display("fill dones of a set found applied before a later request: %0d, with both orders alike: %0d",
             bench.fills_before_request, bench.orders_alike);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
