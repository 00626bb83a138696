// Reset synchronizer: asserts and releases on the clock
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  // In scan mode the reset pin drives the domain directly, so capture
  // cycles see a controllable reset.
  assign rst_n = scan_mode ? rst_async_n : stage2;

endmodule
