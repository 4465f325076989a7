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

  // The bypass is an AND-OR of two kept terms. As a plain choice, synthesis
  // built it with the consensus term (rst_pin_n | stage2), through which the
  // pin reset still reached the domain's registers with scan_mode at 0; the
  // crossings check traced that path from cfg_rst_n. With the terms kept,
  // scan_mode at 0 holds the bypass term at 0.
  (* keep *) logic bypass_term;
  (* keep *) logic sync_term;
  assign bypass_term = scan_mode & rst_pin_n;
  assign sync_term   = ~scan_mode & stage2;
  assign rst_sync_n  = bypass_term | sync_term;

endmodule
