// Pipeline station of the through channel between the mesh stops above and below.
module lce_chan_station
  import lce_pkg::*;
(
  input  logic                 clk,
  input  logic [CHAN_BITS-1:0] chan_in,
  output logic [CHAN_BITS-1:0] chan_out
);

  // No reset, so the channel keeps running while the engine is held in reset.
  always_ff @(posedge clk) begin
    chan_out <= chan_in;
  end

endmodule
