// Response FIFO at the west edge
//
// The FIFO holds eight entries, the output register that drives resp_* and a seven-entry buffer behind it. A push
// goes straight into the output register when that is free and otherwise waits in the buffer. One counter holds
// the entries plus the requests selected but not yet pushed, and space compares it with the eight entries, which
// stops select before a response could find the FIFO full.

module resp_egress
  import llc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic [1:0]        request_selected,
  input  logic [1:0]        push,
  input  response_t [1:0]   push_data,
  output logic              space,

  output logic              resp_valid,
  input  logic              resp_ready,
  output logic [11:0]       resp_txn,
  output logic              resp_hit,
  output logic              resp_bypass,
  output logic [3:0]        resp_way,
  output logic [2:0]        resp_state,
  output logic [26:0]       resp_tag
);

  localparam int BUFFER_DEPTH = 7;
  localparam int CAPACITY = BUFFER_DEPTH + 1;

  response_t incoming;
  response_t head_q;
  response_t buffer_data [BUFFER_DEPTH];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [2:0] buffer_count;
  logic [3:0] occupied;

  logic pushing;
  logic head_free;
  logic from_buffer;
  logic push_to_head;
  logic push_to_buffer;
  logic leaving;

  assign incoming = push[1] ? push_data[1] : push_data[0];
  assign pushing = |push;

  // head movement
  assign leaving = resp_valid && resp_ready;
  assign head_free = !resp_valid || resp_ready;
  assign from_buffer = head_free && (buffer_count != '0);
  assign push_to_head = head_free && (buffer_count == '0) && pushing;
  assign push_to_buffer = pushing && !push_to_head;

  // buffer
  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_slot
    logic slot_clock;
    response_t data;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((push_to_buffer && (write_pointer == 3'(slot))) || reset),
      .test_enable (test_enable),
      .clk_gated   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data <= incoming;
    end

    assign buffer_data[slot] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (push_to_buffer) begin
        write_pointer <= (write_pointer == 3'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_buffer) begin
        read_pointer <= (read_pointer == 3'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + 3'(push_to_buffer) - 3'(from_buffer);
    end
  end

  // output register
  // The fields load only with a response and otherwise hold, also while resp_valid is low.
  always_ff @(posedge clk) begin
    if (reset) begin
      resp_valid <= 1'b0;
    end else if (head_free) begin
      resp_valid <= (buffer_count != '0) || pushing;
    end
  end

  always_ff @(posedge clk) begin
    if (from_buffer) begin
      head_q <= buffer_data[read_pointer];
    end else if (push_to_head) begin
      head_q <= incoming;
    end
  end

  assign resp_txn = head_q.txn;
  assign resp_hit = head_q.hit;
  assign resp_bypass = head_q.bypass;
  assign resp_way = head_q.way;
  assign resp_state = head_q.state;
  assign resp_tag = head_q.tag;

  // entries held plus requests in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else begin
      occupied <= occupied + 4'(|request_selected) - 4'(leaving);
    end
  end

  assign space = (occupied < 4'(CAPACITY));

  // bank handshake
  one_select : assert property (@(posedge clk) disable iff (reset) !(request_selected[0] && request_selected[1]));
  one_push : assert property (@(posedge clk) disable iff (reset) !(push[0] && push[1]));
  select_with_space : assert property (@(posedge clk) disable iff (reset) !(|request_selected) || space);
  push_with_room : assert property (@(posedge clk) disable iff (reset)
      !pushing || (buffer_count != 3'(BUFFER_DEPTH)) || head_free);

endmodule
