// Request input register at the west edge, with parity and opcode checks

module req_ingress
  import llc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        req_valid,
  input  logic [11:0] req_txn,
  input  logic [7:0]  req_src,
  input  logic [3:0]  req_opcode,
  input  logic [35:0] req_addr,
  input  logic [3:0]  req_parity,

  output logic        ingress_valid,
  output request_t    ingress_request
);

  logic [TXN_BITS-1:0] txn_q;
  logic [SRC_BITS-1:0] src_q;
  logic [OPCODE_BITS-1:0] opcode_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [3:0] parity_q;
  logic [3:0] parity_fail;
  logic opcode_used;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= req_valid;
    end
  end

  // Fields load every cycle and have no reset, which keeps the pins straight into flops.
  // Only a valid request is ever written into the queue.
  always_ff @(posedge clk) begin
    txn_q <= req_txn;
    src_q <= req_src;
    opcode_q <= req_opcode;
    addr_q <= req_addr;
    parity_q <= req_parity;
  end

  // even parity per field group
  assign parity_fail[0] = ^{txn_q, parity_q[0]};
  assign parity_fail[1] = ^{src_q, opcode_q, parity_q[1]};
  assign parity_fail[2] = ^{addr_q[17:0], parity_q[2]};
  assign parity_fail[3] = ^{addr_q[35:18], parity_q[3]};

  assign opcode_used = (opcode_q == OPCODE_READ) || (opcode_q == OPCODE_WRITEBACK) || (opcode_q == OPCODE_FLUSH);

  // checked request
  always_comb begin
    ingress_request.txn = txn_q;
    ingress_request.src = src_q;
    ingress_request.opcode = opcode_q;
    ingress_request.tag = addr_q[ADDR_BITS-1:SET_BITS];
    ingress_request.set = addr_q[SET_BITS-1:0];
    ingress_request.txn_error = parity_fail[0];
    ingress_request.request_error = (|parity_fail) || !opcode_used;
  end

endmodule
