// Hit-count array of one bank, current and average count of every way per row

module sram_count
  import llc_pkg::*;
(
  input  logic                      clk,
  input  logic                      enable,
  input  logic                      write,
  input  logic [BANK_SET_BITS-1:0]  addr,
  input  logic [COUNT_ROW_BITS-1:0] wdata,
  output logic [COUNT_ROW_BITS-1:0] rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
