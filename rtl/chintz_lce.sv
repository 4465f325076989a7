// Top level of the cache-line compression engine: eight slices, crossbars, packer and unpacker.
module chintz_lce
  import lce_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,

  // MESH TRANSMIT (mesh to engine)
  input  logic [PORTS-1:0]            mesh_tx_valid,
  input  logic [PORTS*BEAT_BITS-1:0]  mesh_tx_data,
  input  logic [PORTS*MSG_HDR_BITS-1:0] mesh_tx_header,
  output logic [PORTS-1:0]            mesh_tx_credit,

  // MESH RECEIVE (engine to mesh)
  output logic [PORTS-1:0]            mesh_rx_valid,
  output logic [PORTS*BEAT_BITS-1:0]  mesh_rx_data,
  output logic [PORTS*MSG_HDR_BITS-1:0] mesh_rx_header,
  input  logic [PORTS-1:0]            mesh_rx_credit,

  // LINK TRANSMIT
  output logic                        link_tx_valid,
  input  logic                        link_tx_ready,
  output logic [FLIT_BITS-1:0]        link_tx_data,
  output logic [4:0]                  link_tx_start,
  output logic                        link_tx_flush,

  // LINK RECEIVE
  input  logic                        link_rx_valid,
  output logic                        link_rx_ready,
  input  logic [FLIT_BITS-1:0]        link_rx_data,
  input  logic [4:0]                  link_rx_start,
  input  logic                        link_rx_flush,

  // THROUGH CHANNEL
  input  logic [CHAN_BITS-1:0]        chan_in,
  output logic [CHAN_BITS-1:0]        chan_out,

  // REGISTER PORT (cfg_clk)
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic                        reg_error,
  output logic [31:0]                 reg_rdata,

  // SCAN
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [35:0]                 scan_in,
  output logic [35:0]                 scan_out
);

endmodule
