// Reset synchronizer: both edges of the pin reset are taken on clk, with a bypass in scan mode.
module lce_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Assertion is synchronous too, so no output of the domain drops between clock edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = scan_mode ? rst_pin_n : stage2;

endmodule
