// Reset synchronizer, asynchronous assert and synchronous release, then two plain flops

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic delay1;
  logic delay2;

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

  // The synchronizer's output passes two more flops without a reset, so the domain's reset also asserts at a clock
  // edge, two edges after the pin falls.
  always_ff @(posedge clk) begin
    delay1 <= stage2;
    delay2 <= delay1;
  end

  // In test mode the pin drives the reset directly, so scan controls it.
  assign reset = test_mode ? ~rst_n : delay2;

endmodule
