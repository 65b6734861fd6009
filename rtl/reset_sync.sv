// Reset synchronizer, asynchronous assert and synchronous release

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // release chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // In test mode the pin drives the reset directly, so scan controls it.
  assign reset = test_mode ? ~rst_n : stage2;

endmodule
