// Tag and replacement pipeline of one LLC slice

module llc_tag
  import llc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // mesh stop, request
  input  logic        req_valid,
  input  logic [11:0] req_txn,
  input  logic [7:0]  req_src,
  input  logic [3:0]  req_opcode,
  input  logic [35:0] req_addr,
  input  logic [3:0]  req_parity,
  output logic        req_credit,

  // mesh stop, response
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [11:0] resp_txn,
  output logic        resp_hit,
  output logic        resp_bypass,
  output logic [3:0]  resp_way,
  output logic [2:0]  resp_state,
  output logic [26:0] resp_tag,

  // data sequencer, fill done
  input  logic        fill_valid,
  input  logic [8:0]  fill_set,
  input  logic [3:0]  fill_way,
  input  logic [2:0]  fill_state,

  // data sequencer, command
  output logic        cmd_valid,
  output logic [8:0]  cmd_set,
  output logic [3:0]  cmd_way,
  output logic [1:0]  cmd_kind,
  output logic [7:0]  cmd_src,
  output logic        cmd_writeback,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic reg_domain_clk;
  logic core_reset;
  logic reg_reset;

  // request path
  logic ingress_valid;
  request_t ingress_request;
  logic [1:0] queue_head_valid;
  request_t [1:0] queue_head;
  logic [1:0] queue_pop;
  logic [1:0] init_done;

  // fill path
  logic [1:0] fill_head_valid;
  fill_t [1:0] fill_head;
  logic [1:0] fill_pop;
  logic fill_overflow;

  // bank outputs
  logic resp_space;
  logic [1:0] request_selected;
  logic [1:0] resp_push;
  response_t [1:0] resp_push_data;
  logic [1:0] cmd_push;
  command_t [1:0] cmd_push_data;
  bank_events_t [1:0] bank_events;

  // register access in the core domain
  logic access_valid;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  control_t control;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // test clock mux: the register port runs on clk during scan
  clock_mux u_reg_clock_mux (
    .clk_func   (reg_clk),
    .clk_test   (clk),
    .test_mode  (scan_mode),
    .clk_out    (reg_domain_clk)
  );

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (scan_mode),
    .reset      (core_reset)
  );

  reset_sync u_reg_reset_sync (
    .clk        (reg_domain_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (scan_mode),
    .reset      (reg_reset)
  );

  req_ingress u_req_ingress (
    .clk             (clk),
    .reset           (core_reset),
    .req_valid       (req_valid),
    .req_txn         (req_txn),
    .req_src         (req_src),
    .req_opcode      (req_opcode),
    .req_addr        (req_addr),
    .req_parity      (req_parity),
    .ingress_valid   (ingress_valid),
    .ingress_request (ingress_request)
  );

  req_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_req_queue (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .init_done    (init_done),
    .write_valid  (ingress_valid),
    .write_request(ingress_request),
    .head_valid   (queue_head_valid),
    .head_request (queue_head),
    .pop          (queue_pop),
    .req_credit   (req_credit)
  );

  fill_ingress u_fill_ingress (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .init_done   (init_done),
    .fill_valid  (fill_valid),
    .fill_set    (fill_set),
    .fill_way    (fill_way),
    .fill_state  (fill_state),
    .head_valid  (fill_head_valid),
    .head_fill   (fill_head),
    .pop         (fill_pop),
    .overflow    (fill_overflow)
  );

  // two set-interleaved banks, bank 0 selects on even slots
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tag_bank #(
      .BANK (bank)
    ) u_bank (
      .clk              (clk),
      .reset            (core_reset),
      .test_enable      (scan_en),
      .control          (control),
      .queue_valid      (queue_head_valid[bank]),
      .queue_request    (queue_head[bank]),
      .queue_pop        (queue_pop[bank]),
      .fill_valid       (fill_head_valid[bank]),
      .fill             (fill_head[bank]),
      .fill_pop         (fill_pop[bank]),
      .resp_space       (resp_space),
      .request_selected (request_selected[bank]),
      .resp_push        (resp_push[bank]),
      .resp_data        (resp_push_data[bank]),
      .cmd_push         (cmd_push[bank]),
      .cmd_data         (cmd_push_data[bank]),
      .events           (bank_events[bank]),
      .init_done        (init_done[bank])
    );
  end

  resp_egress u_resp_egress (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .request_selected (request_selected),
    .push             (resp_push),
    .push_data        (resp_push_data),
    .space            (resp_space),
    .resp_valid       (resp_valid),
    .resp_ready       (resp_ready),
    .resp_txn         (resp_txn),
    .resp_hit         (resp_hit),
    .resp_bypass      (resp_bypass),
    .resp_way         (resp_way),
    .resp_state       (resp_state),
    .resp_tag         (resp_tag)
  );

  cmd_egress u_cmd_egress (
    .clk           (clk),
    .reset         (core_reset),
    .push          (cmd_push),
    .push_data     (cmd_push_data),
    .cmd_valid     (cmd_valid),
    .cmd_set       (cmd_set),
    .cmd_way       (cmd_way),
    .cmd_kind      (cmd_kind),
    .cmd_src       (cmd_src),
    .cmd_writeback (cmd_writeback)
  );

  reg_port u_reg_port (
    .reg_clk      (reg_domain_clk),
    .reg_reset    (reg_reset),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .core_reset   (core_reset),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  reg_block u_reg_block (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .bank_events   (bank_events),
    .fill_overflow (fill_overflow),
    .init_done     (init_done),
    .control       (control)
  );

endmodule
