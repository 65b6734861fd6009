// Register port: four-phase request and acknowledge from reg_clk into the core
//
// The reg_clk side holds the fields and raises a request level, which the core sees
// through a synchronizer. On its rising edge the core copies the fields once, performs
// the access and raises a done level with the read data. The reg_clk side then
// acknowledges and drops its request, and takes no new one until done has fallen.
// Holding and read-data flops have no reset, so a reset on one side never changes
// fields that the other side may be sampling.

module reg_port (
  // register clock side
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // register clock side
  logic        port_enabled;
  logic        request_level;
  logic        done_seen;
  logic        accept;
  logic        respond;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  // core side
  logic        request_seen;
  logic        request_taken;
  logic        capture;
  logic        done_level;
  logic [31:0] read_data;

  // done level into reg_clk
  // This synchronizer is not reset by reg_reset, so that after a reset the port
  // still sees the core finishing an access that the reset cut off.
  sync_2ff u_done_sync (
    .clk   (reg_clk),
    .reset (1'b0),
    .d     (done_level),
    .q     (done_seen)
  );

  // accept and respond
  // The hold enable uses port_enabled, a registered copy of the reset, because in
  // test mode reg_reset is the pin itself and could load only part of the fields. It
  // also keeps the fields still for at least six reg_clk cycles after reg_reset cuts
  // an access off, while the core needs at most six clk cycles to copy them.
  assign accept = reg_req & port_enabled & ~request_level & ~reg_ack & ~done_seen;
  assign respond = request_level & done_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      port_enabled <= 1'b0;
    end else begin
      port_enabled <= 1'b1;
    end
  end

  // request level
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_level <= 1'b0;
    end else if (accept) begin
      request_level <= 1'b1;
    end else if (done_seen) begin
      request_level <= 1'b0;
    end
  end

  // holding flops, no reset
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // acknowledge and read data
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_ack <= 1'b0;
    end else if (respond) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_rdata <= '0;
    end else if (respond) begin
      reg_rdata <= read_data;
    end
  end

  // request level into clk
  sync_2ff u_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (request_level),
    .q     (request_seen)
  );

  // one access per rising request level
  assign capture = request_seen & ~request_taken;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_taken <= 1'b0;
      access_valid <= 1'b0;
      done_level <= 1'b0;
    end else begin
      request_taken <= request_seen;
      access_valid <= capture;
      done_level <= request_seen & (access_valid | done_level);
    end
  end

  // Copy the held fields into clk flops, so that only these flops sample
  // the reg_clk holding flops and the register decode stays in one domain.
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // read data, loaded on the edge that raises done
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data <= access_write ? '0 : access_rdata;
    end
  end

endmodule
