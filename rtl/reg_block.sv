// Register map, status and event counters of the core domain

module reg_block
  import llc_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,

  // access from the register port
  input  logic               access_valid,
  input  logic               access_write,
  input  logic [15:0]        access_addr,
  input  logic [31:0]        access_wdata,
  output logic [31:0]        access_rdata,

  // events and state
  input  bank_events_t [1:0] bank_events,
  input  logic               fill_overflow,
  input  logic [1:0]         init_done,

  output control_t           control
);

  localparam int COUNTERS = 12;
  localparam int FIRST_COUNTER = 4;
  localparam logic [31:0] ID_VALUE = 32'h4C4C_0100;

  // word addresses
  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_CTRL = 4'd1;
  localparam logic [3:0] WORD_DEFAULT_COUNT = 4'd2;
  localparam logic [3:0] WORD_STATUS = 4'd3;

  bank_events_t events;
  logic [3:0] word;
  logic mapped;
  logic write_strobe;
  logic [15:0] word_write;

  logic bypass_enable;
  logic predictor_update;
  logic count_enable;
  logic parity_inject;
  logic [2:0] default_count;
  logic status_fatal;
  logic status_fill_overflow;
  logic status_tag_parity;
  logic status_init_done;

  logic [COUNTERS-1:0] counter_event;
  logic [31:0] counter [COUNTERS];

  // decode
  assign word = access_addr[5:2];
  assign mapped = access_addr[15:6] == '0;
  assign write_strobe = access_valid & access_write & mapped;

  always_comb begin
    word_write = '0;
    word_write[word] = write_strobe;
  end

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_enable <= 1'b1;
      predictor_update <= 1'b1;
      count_enable <= 1'b1;
      parity_inject <= 1'b0;
    end else if (word_write[WORD_CTRL]) begin
      bypass_enable <= access_wdata[0];
      predictor_update <= access_wdata[1];
      count_enable <= access_wdata[2];
      parity_inject <= access_wdata[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      default_count <= 3'd1;
    end else if (word_write[WORD_DEFAULT_COUNT]) begin
      default_count <= access_wdata[2:0];
    end
  end

  assign control.bypass_enable = bypass_enable;
  assign control.predictor_update = predictor_update;
  assign control.parity_inject = parity_inject;
  assign control.default_count = default_count;

  // banks decide in alternate cycles, so their events never coincide
  assign events = bank_events[0] | bank_events[1];

  // sticky status, a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      status_fatal <= 1'b0;
      status_fill_overflow <= 1'b0;
      status_tag_parity <= 1'b0;
    end else begin
      status_fatal <= events.fatal | (status_fatal & ~(word_write[WORD_STATUS] & access_wdata[0]));
      status_fill_overflow <= fill_overflow | (status_fill_overflow & ~(word_write[WORD_STATUS] & access_wdata[1]));
      status_tag_parity <= events.tag_parity_error | (status_tag_parity & ~(word_write[WORD_STATUS] & access_wdata[2]));
    end
  end

  assign status_init_done = &init_done;

  // event counters in address order
  assign counter_event[0] = events.lookup;
  assign counter_event[1] = events.hit;
  assign counter_event[2] = events.miss;
  assign counter_event[3] = events.bypass;
  assign counter_event[4] = events.forced_insert;
  assign counter_event[5] = events.pass_all_pending;
  assign counter_event[6] = events.fill_applied;
  assign counter_event[7] = events.fill_dropped;
  assign counter_event[8] = fill_overflow;
  assign counter_event[9] = events.request_error;
  assign counter_event[10] = events.tag_parity_error;
  assign counter_event[11] = events.eviction;

  // A write clears a counter and an event of the same cycle is still counted,
  // so software that clears and reads never loses one.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clock;
    logic counter_clear;
    logic counter_step;
    logic [31:0] count;

    assign counter_clear = word_write[FIRST_COUNTER + i];
    assign counter_step = counter_event[i] & count_enable;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (counter_step | counter_clear | reset),
      .test_enable (test_enable),
      .clk_gated   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset) begin
        count <= '0;
      end else if (counter_clear) begin
        count <= {31'd0, counter_step};
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // read data
  always_comb begin
    access_rdata = '0;
    if (mapped) begin
      case (word)
        WORD_ID: access_rdata = ID_VALUE;
        WORD_CTRL: access_rdata = {28'd0, parity_inject, count_enable, predictor_update, bypass_enable};
        WORD_DEFAULT_COUNT: access_rdata = {29'd0, default_count};
        WORD_STATUS: access_rdata = {28'd0, status_init_done, status_tag_parity, status_fill_overflow, status_fatal};
        default: access_rdata = counter[word - 4'd4];
      endcase
    end
  end

endmodule
