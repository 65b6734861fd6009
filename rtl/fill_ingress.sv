// Fill-done input register at the east edge and a four-entry FIFO per bank

module fill_ingress
  import llc_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            test_enable,
  input  logic [1:0]      init_done,

  input  logic            fill_valid,
  input  logic [8:0]      fill_set,
  input  logic [3:0]      fill_way,
  input  logic [2:0]      fill_state,

  output logic [1:0]      head_valid,
  output fill_t [1:0]     head_fill,
  input  logic [1:0]      pop,

  output logic            overflow
);

  localparam int FIFO_DEPTH = 4;

  logic valid_q;
  logic [SET_BITS-1:0] set_q;
  logic [WAY_BITS-1:0] way_q;
  logic [2:0] state_q;
  fill_t incoming;
  logic [1:0] arriving;
  logic [1:0] full;

  // input register
  // Fill dones are ignored until both sweeps are done.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fill_valid && (&init_done);
    end
  end

  always_ff @(posedge clk) begin
    set_q <= fill_set;
    way_q <= fill_way;
    state_q <= fill_state;
  end

  assign incoming.set = set_q[SET_BITS-1:1];
  assign incoming.way = way_q;
  assign incoming.state = state_q;

  assign arriving[0] = valid_q && !set_q[0];
  assign arriving[1] = valid_q && set_q[0];

  // per-bank FIFOs
  // Fullness is taken from the count before the edge, and an arrival is dropped even when its bank pops at the
  // same edge. This keeps the bank's pop off the write enables.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [1:0] read_pointer;
    logic [1:0] write_pointer;
    logic [2:0] count;
    logic push;
    fill_t slot_data [FIFO_DEPTH];

    assign full[bank] = (count == 3'(FIFO_DEPTH));
    assign push = arriving[bank] && !full[bank];

    for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_slot
      logic slot_clock;
      fill_t data;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((push && (write_pointer == 2'(slot))) || reset),
        .test_enable (test_enable),
        .clk_gated   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        data <= incoming;
      end

      assign slot_data[slot] = data;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop[bank]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count <= count + 3'(push) - 3'(pop[bank]);
      end
    end

    assign head_valid[bank] = (count != '0);
    assign head_fill[bank] = slot_data[read_pointer];
  end

  // overflow pulse
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow <= 1'b0;
    end else begin
      overflow <= |(arriving & full);
    end
  end

  pop_from_head : assert property (@(posedge clk) disable iff (reset) (pop & ~head_valid) == 2'b00);

endmodule
