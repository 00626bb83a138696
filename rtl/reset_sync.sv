// Reset synchronizer: asserts and releases on the clock
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // No test bypass: both stages sit on the scan chains, so a test pattern
  // sets the domain's reset like any other register.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
