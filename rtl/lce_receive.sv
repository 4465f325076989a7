// Receive path of the top: unpacker, receive buffers, receive crossbar and mesh egress ports.
module lce_receive
  import lce_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // LINK RECEIVE
  input  logic                              link_rx_valid,
  output logic                              link_rx_ready,
  input  logic [FLIT_BITS-1:0]              link_rx_data,
  input  logic [4:0]                        link_rx_start,
  input  logic                              link_rx_flush,

  // MESH RECEIVE
  output logic [PORTS-1:0]                  mesh_rx_valid,
  output logic [PORTS*BEAT_BITS-1:0]        mesh_rx_data,
  output logic [PORTS*MSG_HDR_BITS-1:0]     mesh_rx_header,
  input  logic [PORTS-1:0]                  mesh_rx_credit,

  // SLICE RECEIVE INPUTS
  output logic [SLICES-1:0]                 slice_rx_in_valid,
  output logic [SLICES-1:0]                 slice_rx_in_first,
  output logic [SLICES*PAIR_BITS-1:0]       slice_rx_in_data,
  input  logic [SLICES-1:0]                 slice_rx_in_credit,

  // SLICE RECEIVE OUTPUTS
  input  logic [SLICES-1:0]                 slice_rx_out_valid,
  input  logic [SLICES-1:0]                 slice_rx_out_first,
  input  logic [SLICES*CHUNK_BITS-1:0]      slice_rx_out_data,
  input  logic [SLICES*CHUNK_HDR_BITS-1:0]  slice_rx_out_header,
  output logic [SLICES-1:0]                 slice_rx_out_credit,

  // CONTROL
  input  logic                              open,
  output logic                              flush_seen,
  output logic                              flush_seen_back,
  input  logic                              flush_release,
  output logic                              synced,
  output logic [31:0]                       discard_count,
  output logic                              drained
);

  // RESET COPIES
  // The path spans both strips and the column's height, so the crossbar, the unpacker and each slice
  // buffer take their own copy of the reset, one cycle later. The flops of link_rx_ready and
  // mesh_rx_valid take the reset as it arrives, so that these outputs fall at the same edge as the
  // rest of the block's port outputs.
  logic              unpacker_rst_n;
  logic [SLICES-1:0] buffer_rst_n;
  logic              crossbar_rst_n;

  always_ff @(posedge clk) begin
    unpacker_rst_n <= rst_n;
    buffer_rst_n <= {SLICES{rst_n}};
    crossbar_rst_n <= rst_n;
  end

  // UNPACKER AND RECEIVE BUFFERS
  logic unpacker_empty;

  lce_unpacker u_unpacker (
    .clk             (clk),
    .rst_n           (unpacker_rst_n),
    .port_rst_n      (rst_n),
    .slice_rst_n     (buffer_rst_n),
    .link_rx_valid   (link_rx_valid),
    .link_rx_ready   (link_rx_ready),
    .link_rx_data    (link_rx_data),
    .link_rx_start   (link_rx_start),
    .link_rx_flush   (link_rx_flush),
    .slice_valid     (slice_rx_in_valid),
    .slice_first     (slice_rx_in_first),
    .slice_data      (slice_rx_in_data),
    .slice_credit    (slice_rx_in_credit),
    .open            (open),
    .flush_seen      (flush_seen),
    .flush_seen_back (flush_seen_back),
    .flush_release   (flush_release),
    .synced          (synced),
    .discard_count   (discard_count),
    .empty           (unpacker_empty)
  );

  // RECEIVE CROSSBAR
  logic [PORTS-1:0]              stream_valid;
  logic [PORTS-1:0]              stream_first;
  logic [PORTS*BEAT_BITS-1:0]    stream_data;
  logic [PORTS*MSG_HDR_BITS-1:0] stream_header;
  logic [PORTS-1:0]              stream_open;
  logic                          xbar_empty;

  lce_xbar_rx u_xbar_rx (
    .clk           (clk),
    .rst_n         (crossbar_rst_n),
    .slice_valid   (slice_rx_out_valid),
    .slice_first   (slice_rx_out_first),
    .slice_data    (slice_rx_out_data),
    .slice_header  (slice_rx_out_header),
    .slice_credit  (slice_rx_out_credit),
    .stream_valid  (stream_valid),
    .stream_first  (stream_first),
    .stream_data   (stream_data),
    .stream_header (stream_header),
    .stream_open   (stream_open),
    .empty         (xbar_empty)
  );

  // MESH EGRESS PORTS
  logic [PORTS-1:0] egress_empty;

  for (genvar p = 0; p < PORTS; p++) begin : g_egress
    lce_mesh_egress u_egress (
      .clk           (clk),
      .rst_n         (crossbar_rst_n),
      .port_rst_n    (rst_n),
      .stream_valid  (stream_valid[p]),
      .stream_first  (stream_first[p]),
      .stream_data   (stream_data[p*BEAT_BITS +: BEAT_BITS]),
      .stream_header (stream_header[p*MSG_HDR_BITS +: MSG_HDR_BITS]),
      .stream_open   (stream_open[p]),
      .mesh_valid    (mesh_rx_valid[p]),
      .mesh_data     (mesh_rx_data[p*BEAT_BITS +: BEAT_BITS]),
      .mesh_header   (mesh_rx_header[p*MSG_HDR_BITS +: MSG_HDR_BITS]),
      .mesh_credit   (mesh_rx_credit[p]),
      .empty         (egress_empty[p])
    );
  end

  // DRAIN STATUS
  // Drained rises only after three empty cycles, so that a frame just handed to a slice
  // shows in the slice's busy output before the path reports empty.
  logic       path_empty;
  logic [1:0] empty_cycles;

  assign path_empty = unpacker_empty & xbar_empty & &egress_empty;
  assign drained = path_empty & &empty_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || !path_empty)
      empty_cycles <= '0;
    else if (!(&empty_cycles))
      empty_cycles <= empty_cycles + 1'b1;
  end

endmodule
