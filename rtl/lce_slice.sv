// One compression slice: dictionary and base-plus-delta encoders, and the matching decoders.
module lce_slice
  import lce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,          // synchronous, from the top's reset pipeline

  // CONTROL
  input  logic                        tx_enable,      // transmit half on; off gates its clock
  input  logic                        tx_clear,       // pulse: clear the transmit banks
  input  logic                        rx_clear,       // pulse: clear the mirror banks
  output logic                        tx_busy,        // a line is in the transmit half
  output logic                        rx_busy,        // a line is in the receive half
  output logic                        tx_clearing,
  output logic                        rx_clearing,
  input  logic [1:0]                  counter_select, // 0 tx hit, 1 tx miss, 2 rx hit, 3 rx miss
  output logic [31:0]                 counter_value,

  // TRANSMIT INPUT, from the transmit crossbar (west)
  input  logic                        tx_in_valid,
  input  logic                        tx_in_first,
  input  logic [CHUNK_BITS-1:0]       tx_in_data,
  input  logic [CHUNK_HDR_BITS-1:0]   tx_in_header,
  output logic                        tx_in_credit,   // one line slot freed

  // TRANSMIT OUTPUT, to the packer (east)
  output logic                        tx_out_valid,
  output logic                        tx_out_first,
  output logic [4:0]                  tx_out_words,   // frame length in words, with the first chunk
  output logic [CHUNK_BITS-1:0]       tx_out_data,
  input  logic                        tx_out_credit,  // one chunk slot freed

  // RECEIVE INPUT, from the receive buffer (east)
  input  logic                        rx_in_valid,
  input  logic                        rx_in_first,
  input  logic [CHUNK_BITS-1:0]       rx_in_data,
  output logic                        rx_in_credit,   // one line slot freed

  // RECEIVE OUTPUT, to the receive crossbar (west)
  output logic                        rx_out_valid,
  output logic                        rx_out_first,
  output logic [CHUNK_BITS-1:0]       rx_out_data,
  output logic [CHUNK_HDR_BITS-1:0]   rx_out_header,
  input  logic                        rx_out_credit,  // one line slot freed

  // SCAN
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

endmodule
