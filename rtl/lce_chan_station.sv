// Pipeline station of the through channel between the mesh stops above and below.
module lce_chan_station
  import lce_pkg::*;
(
  input  logic                 clk,
  input  logic [CHAN_BITS-1:0] chan_in,
  output logic [CHAN_BITS-1:0] chan_out_n       // inverted
);

  // No reset, so the channel keeps running while the engine is held in reset.
  // The output is inverted because the kit's scan flops have only an inverting output,
  // so no inverter stands between a station and its long wire. The two stations in a
  // row restore the channel's polarity.
  logic [CHAN_BITS-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= chan_in;
  end

  assign chan_out_n = ~stage;

endmodule
