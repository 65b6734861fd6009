// Hit-count predictor of one bank
//
// Each of the 64 sets holds eight entries of a 13-bit partial tag and a 3-bit average count in two 64x64 register
// files, and a valid bit per entry and seven tree pseudo-LRU bits per set in flops. A lookup reads in the bank's read
// slot and an update in the other slot, each matches in the next cycle, and an update's entry is written from a
// pending register one cycle after its match, so a write that a read misses is merged into the read's set state.
// An update arriving while a lookup is in its match stage finds the same set contents that the lookup has just read,
// so we resolve that update against the lookup's data in the same cycle and the predicted count leaves a register
// through one mux.

module hit_predictor
  import llc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic [COUNT_BITS-1:0] default_count,
  input  logic                  update_enable,

  input  logic                  lookup_valid,
  input  logic [TAG_BITS-1:0]   lookup_tag,
  output logic [COUNT_BITS-1:0] predicted_count,

  input  logic                  update_valid,
  input  logic [TAG_BITS-1:0]   update_tag,
  input  logic [COUNT_BITS-1:0] update_average,
  input  logic [COUNT_BITS-1:0] update_current,

  output logic                  init_done
);

  localparam int SETS = 1 << PRED_SET_BITS;
  localparam int WAY_INDEX_BITS = $clog2(PRED_WAYS);
  localparam int PLRU_BITS = PRED_WAYS - 1;
  localparam int WAYS_PER_MACRO = PRED_ROW_BITS / PRED_ENTRY_BITS;

  typedef struct packed {
    logic [COUNT_BITS-1:0] average;
    logic [PRED_TAG_BITS-1:0] partial_tag;
  } entry_t;

  // stored and final counts averaged, rounded toward the final count
  function automatic logic [COUNT_BITS-1:0] mean_count(input logic [COUNT_BITS-1:0] average,
                                                       input logic [COUNT_BITS-1:0] current);
    logic [COUNT_BITS:0] sum;
    sum = {1'b0, average} + {1'b0, current} + {{COUNT_BITS{1'b0}}, current > average};
    return sum[COUNT_BITS:1];
  endfunction

  // lowest way of a set of ways
  function automatic logic [PRED_WAYS-1:0] first_way(input logic [PRED_WAYS-1:0] ways);
    logic [PRED_WAYS-1:0] below;
    below[0] = 1'b0;
    for (int w = 1; w < PRED_WAYS; w++) begin
      below[w] = below[w-1] | ways[w-1];
    end
    return ways & ~below;
  endfunction

  function automatic logic [WAY_INDEX_BITS-1:0] way_number(input logic [PRED_WAYS-1:0] one_hot);
    logic [WAY_INDEX_BITS-1:0] number;
    number = '0;
    for (int w = 0; w < PRED_WAYS; w++) begin
      if (one_hot[w]) begin
        number = number | WAY_INDEX_BITS'(w);
      end
    end
    return number;
  endfunction

  // allocation way: lowest invalid way, else the way the tree points to
  function automatic logic [PRED_WAYS-1:0] victim_way(input logic [PRED_WAYS-1:0] valid,
                                                      input logic [PLRU_BITS-1:0] plru);
    logic [WAY_INDEX_BITS-1:0] way;
    way[2] = plru[0];
    way[1] = plru[0] ? plru[2] : plru[1];
    way[0] = plru[3 + way[2:1]];
    if (&valid) begin
      return PRED_WAYS'(1) << way;
    end
    return first_way(~valid);
  endfunction

  // tree bits on the path of a used way point away from it
  function automatic logic [PLRU_BITS-1:0] plru_touch(input logic [PLRU_BITS-1:0] plru,
                                                      input logic [WAY_INDEX_BITS-1:0] way);
    logic [PLRU_BITS-1:0] result;
    result = plru;
    result[0] = ~way[2];
    if (way[2]) begin
      result[2] = ~way[1];
    end else begin
      result[1] = ~way[1];
    end
    result[3 + way[2:1]] = ~way[0];
    return result;
  endfunction

  // read request
  logic update_request;
  logic read_enable;
  logic [PRED_SET_BITS-1:0] read_index;
  logic [PRED_SET_BITS-1:0] lookup_index;
  logic [PRED_TAG_BITS-1:0] lookup_partial;
  logic [PRED_SET_BITS-1:0] incoming_index;
  logic [PRED_TAG_BITS-1:0] incoming_partial;
  logic [COUNT_BITS-1:0] incoming_mean;
  logic row_written;
  logic [SETS-1:0] read_row;
  logic [PRED_WAYS-1:0] valid_read;
  logic [PLRU_BITS-1:0] plru_read;
  logic [PRED_WAYS-1:0] valid_next;
  logic [PLRU_BITS-1:0] plru_next;
  logic [PRED_WAYS-1:0] forward_next;

  // match stage
  logic stage_lookup;
  logic stage_update;
  logic [PRED_SET_BITS-1:0] stage_index;
  logic [PRED_TAG_BITS-1:0] stage_partial;
  logic [COUNT_BITS-1:0] stage_mean;
  logic [COUNT_BITS-1:0] stage_current;
  logic [1:0][PRED_ROW_BITS-1:0] macro_read_data;
  entry_t [PRED_WAYS-1:0] read_entries;
  entry_t [PRED_WAYS-1:0] set_entries;
  logic [PRED_WAYS-1:0] set_valid;
  logic [PLRU_BITS-1:0] set_plru;
  logic [PRED_WAYS-1:0] set_forward;
  logic [PRED_WAYS-1:0] own_match;
  logic [PRED_WAYS-1:0] own_first;
  logic own_hit;
  logic [COUNT_BITS-1:0] own_average;
  logic [PRED_WAYS-1:0] victim;

  // update arriving during a lookup's match stage
  logic [PRED_WAYS-1:0] incoming_match;
  logic incoming_hit;
  logic incoming_same_set;
  logic incoming_same_tag;
  logic incoming_evicts;
  logic result_hit_next;
  logic [COUNT_BITS-1:0] result_average_next;
  logic result_hit;
  logic [COUNT_BITS-1:0] result_average;

  // update
  logic [PRED_WAYS-1:0] update_way_select;
  logic [WAY_INDEX_BITS-1:0] update_way;
  entry_t update_entry;
  logic [PLRU_BITS-1:0] hit_plru;
  logic [PLRU_BITS-1:0] victim_plru;
  logic [PRED_WAYS-1:0] row_valid_next;
  logic [PLRU_BITS-1:0] row_plru_next;
  logic [SETS-1:0][PRED_WAYS-1:0] valid_bits;
  logic [SETS-1:0][PLRU_BITS-1:0] plru_bits;

  // pending write and sweep
  logic pending_clock;
  logic pending_write;
  logic [PRED_SET_BITS-1:0] pending_index;
  logic [WAY_INDEX_BITS-1:0] pending_way;
  entry_t pending_entry;
  logic [PRED_SET_BITS-1:0] sweep_row;
  logic [1:0] write_enable;
  logic [PRED_SET_BITS-1:0] write_addr;
  entry_t write_entry;
  logic [PRED_ROW_BITS-1:0] write_mask;

  // read request
  // Lookups and updates come in alternate cycles, so one read port serves both.
  assign update_request = update_valid & update_enable;
  assign lookup_index = predictor_index(lookup_tag);
  assign lookup_partial = predictor_tag(lookup_tag);
  assign incoming_index = predictor_index(update_tag);
  assign incoming_partial = predictor_tag(update_tag);
  assign incoming_mean = mean_count(update_average, update_current);
  assign read_enable = lookup_valid | update_request;
  assign read_index = lookup_valid ? lookup_index : incoming_index;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_pred u_sram (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_addr    (read_index),
      .read_data    (macro_read_data[m]),
      .write_enable (write_enable[m]),
      .write_addr   (write_addr),
      .write_data   ({WAYS_PER_MACRO{write_entry}}),
      .write_mask   (write_mask)
    );
  end

  // set state and forward select for the read
  // A write to the row at the read's own edge is missed by the read, whether it comes from an update in its match
  // stage (row flops and pending register) or from the pending register into the array, so it is merged here.
  assign row_written = stage_update & (stage_index == read_index);

  always_comb begin
    valid_read = '0;
    plru_read = '0;
    for (int set = 0; set < SETS; set++) begin
      read_row[set] = read_index == PRED_SET_BITS'(set);
      if (read_row[set]) begin
        valid_read = valid_read | valid_bits[set];
        plru_read = plru_read | plru_bits[set];
      end
    end

    if (row_written) begin
      valid_next = row_valid_next;
      plru_next = row_plru_next;
    end else begin
      valid_next = valid_read;
      plru_next = plru_read;
    end

    forward_next = '0;
    if (stage_update) begin
      if (row_written) begin
        forward_next = update_way_select;
      end
    end else if (pending_write && pending_index == read_index) begin
      forward_next[pending_way] = 1'b1;
    end
  end

  // match stage registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_lookup <= 1'b0;
      stage_update <= 1'b0;
    end else begin
      stage_lookup <= lookup_valid;
      stage_update <= update_request;
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= read_index;
    stage_partial <= lookup_valid ? lookup_partial : incoming_partial;
    stage_mean <= incoming_mean;
    stage_current <= update_current;
    set_valid <= valid_next;
    set_plru <= plru_next;
    set_forward <= forward_next;
  end

  // set contents after the pending write
  assign read_entries = macro_read_data;

  always_comb begin
    for (int w = 0; w < PRED_WAYS; w++) begin
      if (set_forward[w]) begin
        set_entries[w] = pending_entry;
      end else begin
        set_entries[w] = read_entries[w];
      end
    end
  end

  // own match, for a lookup or an update
  always_comb begin
    own_average = '0;
    for (int w = 0; w < PRED_WAYS; w++) begin
      own_match[w] = set_valid[w] & (set_entries[w].partial_tag == stage_partial);
    end
    own_first = first_way(own_match);
    for (int w = 0; w < PRED_WAYS; w++) begin
      if (own_first[w]) begin
        own_average = own_average | set_entries[w].average;
      end
    end
  end

  assign own_hit = |own_match;
  assign victim = victim_way(set_valid, set_plru);

  // update arriving during a lookup's match stage
  // It matches, hits or allocates exactly as it will in its own match stage next cycle, because no write to the
  // set lands in between. Its allocation can take the way the lookup matched, which turns the lookup into a miss.
  always_comb begin
    for (int w = 0; w < PRED_WAYS; w++) begin
      incoming_match[w] = set_valid[w] & (set_entries[w].partial_tag == incoming_partial);
    end
  end

  assign incoming_hit = |incoming_match;
  assign incoming_same_set = update_request & (incoming_index == stage_index);
  assign incoming_same_tag = incoming_partial == stage_partial;
  assign incoming_evicts = ~incoming_hit & |(victim & own_first);

  always_comb begin
    result_hit_next = own_hit;
    result_average_next = own_average;
    if (incoming_same_set && incoming_same_tag) begin
      result_hit_next = 1'b1;
      result_average_next = own_hit ? incoming_mean : update_current;
    end else if (incoming_same_set && incoming_evicts) begin
      result_hit_next = 1'b0;
    end
  end

  // lookup result
  always_ff @(posedge clk) begin
    if (reset) begin
      result_hit <= 1'b0;
    end else begin
      result_hit <= stage_lookup & result_hit_next;
    end
    result_average <= result_average_next;
  end

  assign predicted_count = result_hit ? result_average : default_count;

  // update decision
  assign update_way_select = own_hit ? own_first : victim;
  assign update_way = way_number(update_way_select);
  assign update_entry.partial_tag = stage_partial;
  assign update_entry.average = own_hit ? stage_mean : stage_current;

  // next valid and pseudo-LRU row
  // Both outcomes are formed before the match is known, so the late hit only selects between them. A hit way is
  // already valid.
  assign victim_plru = plru_touch(set_plru, way_number(victim));

  always_comb begin
    hit_plru = '0;
    for (int w = 0; w < PRED_WAYS; w++) begin
      if (own_first[w]) begin
        hit_plru = hit_plru | plru_touch(set_plru, WAY_INDEX_BITS'(w));
      end
    end
  end

  // Reset reaches every row through the shared next value, since each row's clock gate opens under reset.
  assign row_valid_next = reset ? '0 : own_hit ? set_valid : set_valid | victim;
  assign row_plru_next = reset ? '0 : own_hit ? hit_plru : victim_plru;

  // valid and pseudo-LRU rows
  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic row_clock;
    logic [PRED_WAYS-1:0] row_valid;
    logic [PLRU_BITS-1:0] row_plru;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset | (stage_update & (stage_index == PRED_SET_BITS'(set)))),
      .test_enable (test_enable),
      .clk_gated   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_valid <= row_valid_next;
      row_plru <= row_plru_next;
    end

    assign valid_bits[set] = row_valid;
    assign plru_bits[set] = row_plru;
  end

  // pending write
  clock_gate u_pending_clock_gate (
    .clk         (clk),
    .enable      (reset | stage_update),
    .test_enable (test_enable),
    .clk_gated   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_index <= stage_index;
    pending_way <= update_way;
    pending_entry <= update_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= stage_update;
    end
  end

  // sweep after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_row <= sweep_row + 1'b1;
      init_done <= &sweep_row;
    end
  end

  // write port
  always_comb begin
    if (!init_done) begin
      write_enable = 2'b11;
      write_addr = sweep_row;
      write_entry.average = default_count;
      write_entry.partial_tag = '0;
      write_mask = '1;
    end else begin
      write_enable[0] = pending_write & ~pending_way[2];
      write_enable[1] = pending_write & pending_way[2];
      write_addr = pending_index;
      write_entry = pending_entry;
      write_mask = PRED_ROW_BITS'({PRED_ENTRY_BITS{1'b1}}) << (PRED_ENTRY_BITS * pending_way[1:0]);
    end
  end

  // one read port
  read_port_shared: assert property (@(posedge clk) disable iff (reset) !(lookup_valid && update_request));

endmodule
