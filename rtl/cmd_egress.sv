// Command register at the east edge

module cmd_egress
  import llc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic [1:0]       push,
  input  command_t [1:0]   push_data,

  output logic             cmd_valid,
  output logic [8:0]       cmd_set,
  output logic [3:0]       cmd_way,
  output logic [1:0]       cmd_kind,
  output logic [7:0]       cmd_src,
  output logic             cmd_writeback
);

  command_t command_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= |push;
    end
  end

  // fields hold between commands
  always_ff @(posedge clk) begin
    if (push[1]) begin
      command_q <= push_data[1];
    end else if (push[0]) begin
      command_q <= push_data[0];
    end
  end

  assign cmd_set = command_q.set;
  assign cmd_way = command_q.way;
  assign cmd_kind = command_q.kind;
  assign cmd_src = command_q.src;
  assign cmd_writeback = command_q.writeback;

  one_push : assert property (@(posedge clk) disable iff (reset) !(push[0] && push[1]));

endmodule
