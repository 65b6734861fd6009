// Tag array of one bank half, eight way entries per row

module sram_tag
  import llc_pkg::*;
(
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [BANK_SET_BITS-1:0] addr,
  input  logic [TAG_ROW_BITS-1:0]  wdata,
  output logic [TAG_ROW_BITS-1:0]  rdata
);

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
