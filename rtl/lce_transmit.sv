// Transmit path of the top: mesh ingress ports, transmit crossbar and packer.
module lce_transmit
  import lce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PORTS-1:0]              mesh_gate_rst_n,   // copies of rst_n beside the outputs
  input  logic                          link_gate_rst_n,

  // MESH TRANSMIT
  input  logic [PORTS-1:0]              mesh_tx_valid,
  input  logic [PORTS*BEAT_BITS-1:0]    mesh_tx_data,
  input  logic [PORTS*MSG_HDR_BITS-1:0] mesh_tx_header,
  output logic [PORTS-1:0]              mesh_tx_credit,

  // LINK TRANSMIT
  output logic                          link_tx_valid,
  input  logic                          link_tx_ready,
  output logic [FLIT_BITS-1:0]          link_tx_data,
  output logic [4:0]                    link_tx_start,
  output logic                          link_tx_flush,

  // SLICE TRANSMIT INPUTS
  output logic [SLICES-1:0]             slice_tx_in_valid,
  output logic [SLICES-1:0]             slice_tx_in_first,
  output logic [SLICES*CHUNK_BITS-1:0]  slice_tx_in_data,
  output logic [SLICES*CHUNK_HDR_BITS-1:0] slice_tx_in_header,
  input  logic [SLICES-1:0]             slice_tx_in_credit,

  // SLICE TRANSMIT OUTPUTS
  input  logic [SLICES-1:0]             slice_tx_out_valid,
  input  logic [SLICES-1:0]             slice_tx_out_first,
  input  logic [SLICES*5-1:0]           slice_tx_out_words,
  input  logic [SLICES*PAIR_BITS-1:0]   slice_tx_out_data,
  output logic [SLICES-1:0]             slice_tx_out_credit,

  // CONTROL
  input  logic [SLICES-1:0]             slice_enable,
  input  logic                          open,
  input  logic                          hold,
  input  logic                          flush_request,
  input  logic                          flush_back,
  output logic                          flush_sent,
  output logic                          drained
);

  localparam int STREAMS = 2 * PORTS;

  logic [STREAMS-1:0]                stream_request;
  logic [STREAMS*3-1:0]              stream_slice;
  logic [STREAMS*CHUNK_BITS-1:0]     stream_data;
  logic [STREAMS*CHUNK_HDR_BITS-1:0] stream_header;
  logic [STREAMS-1:0]                stream_grant;
  logic [PORTS-1:0]                  ingress_busy;
  logic [PORTS-1:0]                  mesh_credit;
  logic                              link_valid;
  logic                              xbar_busy;
  logic                              packer_busy;

  // MESH INGRESS
  for (genvar port = 0; port < PORTS; port++) begin : g_ingress
    lce_mesh_ingress u_ingress (
      .clk            (clk),
      .rst_n          (rst_n),
      .mesh_valid     (mesh_tx_valid[port]),
      .mesh_data      (mesh_tx_data[BEAT_BITS*port +: BEAT_BITS]),
      .mesh_header    (mesh_tx_header[MSG_HDR_BITS*port +: MSG_HDR_BITS]),
      .mesh_credit    (mesh_credit[port]),
      .slice_enable   (slice_enable),
      .open           (open),
      .hold           (hold),
      .busy           (ingress_busy[port]),
      .stream_request (stream_request[2*port +: 2]),
      .stream_slice   (stream_slice[2*3*port +: 2*3]),
      .stream_data    (stream_data[2*CHUNK_BITS*port +: 2*CHUNK_BITS]),
      .stream_header  (stream_header[2*CHUNK_HDR_BITS*port +: 2*CHUNK_HDR_BITS]),
      .stream_grant   (stream_grant[2*port +: 2])
    );
  end

  // CROSSBAR
  lce_xbar_tx u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .busy           (xbar_busy),
    .stream_request (stream_request),
    .stream_slice   (stream_slice),
    .stream_data    (stream_data),
    .stream_header  (stream_header),
    .stream_grant   (stream_grant),
    .slice_valid    (slice_tx_in_valid),
    .slice_first    (slice_tx_in_first),
    .slice_data     (slice_tx_in_data),
    .slice_header   (slice_tx_in_header),
    .slice_credit   (slice_tx_in_credit)
  );

  // PACKER
  lce_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .busy           (packer_busy),
    .slice_valid    (slice_tx_out_valid),
    .slice_first    (slice_tx_out_first),
    .slice_words    (slice_tx_out_words),
    .slice_data     (slice_tx_out_data),
    .slice_credit   (slice_tx_out_credit),
    .link_valid     (link_valid),
    .link_ready     (link_tx_ready),
    .link_data      (link_tx_data),
    .link_start     (link_tx_start),
    .link_flush     (link_tx_flush),
    .flush_request  (flush_request),
    .flush_back     (flush_back),
    .flush_sent     (flush_sent)
  );

  // RESET GATING
  // The credit and valid flops clear only at the first edge of the reset, so both outputs
  // are also gated with it to be low in the cycle in which it arrives. The gates take
  // copies of the reset that stand at their own edge of the die.
  assign mesh_tx_credit = mesh_credit & mesh_gate_rst_n;
  assign link_tx_valid = link_valid && link_gate_rst_n;

  // DRAIN STATUS
  // Only meaningful while hold is high, because a grant can still start in a cycle with hold
  // low. It is registered because the packer and the control block sit at opposite edges,
  // and the control block waits for eight quiet cycles in a row anyway.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b1;
    end else begin
      drained <= !(|ingress_busy) && !xbar_busy && !packer_busy;
    end
  end

endmodule
