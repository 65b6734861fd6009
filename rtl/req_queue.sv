// Shared request queue with an oldest-first head per bank
//
// Requests of both banks share DEPTH entries, and an age matrix keeps one bit per pair of entries that says which
// was written first. At every edge we register a one-hot select of the oldest valid entry of each bank and of the
// lowest free entry. A head is then a plain AND-OR of the entries, and an entry written at one edge can be
// selected at the next. Credits go back to the mesh stop once both sweeps are done, DEPTH of them one a cycle,
// then one after each pop.

module req_queue
  import llc_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic [1:0]          init_done,

  input  logic                write_valid,
  input  request_t            write_request,

  output logic [1:0]          head_valid,
  output request_t [1:0]      head_request,
  input  logic [1:0]          pop,

  output logic                req_credit
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  // age matrix bit of the pair first < second
  function automatic int pair_index(input int first, input int second);
    return first * DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  request_t entry [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_bank;
  logic [DEPTH-1:0] free_select;
  logic [DEPTH-1:0] entry_write;
  logic [PAIRS-1:0] written_first;
  logic [DEPTH-1:0] older [DEPTH];
  logic [1:0][DEPTH-1:0] head_select;

  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] free_next;
  logic [DEPTH-1:0] free_select_next;

  logic [CREDIT_BITS-1:0] owed_credits;
  logic credit_owed;

  // A write goes to the entry picked at the previous edge. With no entry free the write is lost, which only a
  // request sent without a credit can cause.
  assign entry_write = write_valid ? free_select : '0;

  // entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    request_t data;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[i] | reset),
      .test_enable (test_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= write_request;
    end

    assign entry[i] = data;
    assign entry_bank[i] = data.set[0];
  end

  // valid bits
  assign kept = entry_valid & ~((pop[0] ? head_select[0] : '0) | (pop[1] ? head_select[1] : '0));
  assign valid_next = kept | entry_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  // lowest free entry after this edge
  assign free_next = ~valid_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free_select_next[i] = free_next[i] && !(|(free_next & ((DEPTH'(1) << i) - 1'b1)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_select <= DEPTH'(1);
    end else begin
      free_select <= free_select_next;
    end
  end

  // age matrix
  // A new entry is younger than every other, valid or not. Pairs with a free entry are never looked at.
  always_ff @(posedge clk) begin
    for (int first = 0; first < DEPTH; first++) begin
      for (int second = 0; second < DEPTH; second++) begin
        if (second > first) begin
          if (entry_write[second]) begin
            written_first[pair_index(first, second)] <= 1'b1;
          end else if (entry_write[first]) begin
            written_first[pair_index(first, second)] <= 1'b0;
          end
        end
      end
    end
  end

  // older[i][j]: entry j was written before entry i
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          older[i][j] = written_first[pair_index(j, i)];
        end else if (j > i) begin
          older[i][j] = !written_first[pair_index(i, j)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Oldest entry per bank after this edge. The entry being written is younger than every kept one, so it only
  // becomes the head of a bank that keeps nothing, and the write stays off the age compare.
  for (genvar bank = 0; bank < 2; bank++) begin : g_head
    logic [DEPTH-1:0] member;
    logic [DEPTH-1:0] oldest;
    logic [DEPTH-1:0] arriving;
    logic [DEPTH-1:0] select_q;
    logic valid_q;

    assign member = kept & (bank == 0 ? ~entry_bank : entry_bank);
    assign arriving = (write_request.set[0] == 1'(bank)) ? entry_write : '0;

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        oldest[i] = member[i] && !(|(member & older[i]));
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        select_q <= '0;
        valid_q <= 1'b0;
      end else begin
        select_q <= (|member) ? oldest : arriving;
        valid_q <= (|member) || (|arriving);
      end
    end

    always_comb begin
      head_request[bank] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_request[bank] = head_request[bank] | (entry[i] & {$bits(request_t){select_q[i]}});
      end
    end

    assign head_select[bank] = select_q;
    assign head_valid[bank] = valid_q;
  end

  // credits
  // After the sweep every entry's credit is owed. A pop returns its credit at once; when a pop and an owed credit
  // fall in the same cycle the owed one waits, so no credit is merged away.
  assign credit_owed = (&init_done) && (owed_credits != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_credits <= CREDIT_BITS'(DEPTH);
      req_credit <= 1'b0;
    end else begin
      if (credit_owed && !(|pop)) begin
        owed_credits <= owed_credits - 1'b1;
      end
      req_credit <= credit_owed || (|pop);
    end
  end

  // bank handshake
  pop_one_bank : assert property (@(posedge clk) disable iff (reset) !(pop[0] && pop[1]));
  pop_from_head : assert property (@(posedge clk) disable iff (reset) (pop & ~head_valid) == 2'b00);

endmodule
