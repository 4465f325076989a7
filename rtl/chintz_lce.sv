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

  // RESET SYNCHRONIZERS
  logic rst_sync_n;
  logic cfg_rst_sync_n;

  lce_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  lce_reset_sync u_cfg_rst_sync (
    .clk        (cfg_clk),
    .rst_pin_n  (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // RESET DISTRIBUTION
  // Each region gets its own copy of the synchronized reset, placed beside it, so its reset
  // net is short and every region leaves reset in the same cycle.
  logic [SLICES-1:0] slice_rst_n;
  logic transmit_rst_n;
  logic receive_rst_n;
  logic control_rst_n;
  logic [PORTS-1:0] mesh_gate_rst_n;   // gate the mesh credit outputs, west edge
  logic link_gate_rst_n;               // gate link_tx_valid, east edge

  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{rst_sync_n}};
    transmit_rst_n <= rst_sync_n;
    receive_rst_n <= rst_sync_n;
    control_rst_n <= rst_sync_n;
    mesh_gate_rst_n <= {PORTS{rst_sync_n}};
    link_gate_rst_n <= rst_sync_n;
  end

  // THROUGH CHANNEL
  logic [CHAN_BITS-1:0] chan_between_n;

  lce_chan_station u_station_a (
    .clk        (clk),
    .chan_in    (chan_in),
    .chan_out_n (chan_between_n)
  );

  lce_chan_station u_station_b (
    .clk        (clk),
    .chan_in    (chan_between_n),
    .chan_out_n (chan_out)
  );

  // SLICE BUSES
  logic [SLICES-1:0]                slice_tx_in_valid;
  logic [SLICES-1:0]                slice_tx_in_first;
  logic [SLICES*CHUNK_BITS-1:0]     slice_tx_in_data;
  logic [SLICES*CHUNK_HDR_BITS-1:0] slice_tx_in_header;
  logic [SLICES-1:0]                slice_tx_in_credit;
  logic [SLICES-1:0]                slice_tx_out_valid;
  logic [SLICES-1:0]                slice_tx_out_first;
  logic [SLICES*5-1:0]              slice_tx_out_words;
  logic [SLICES*PAIR_BITS-1:0]      slice_tx_out_data;
  logic [SLICES-1:0]                slice_tx_out_credit;
  logic [SLICES-1:0]                slice_rx_in_valid;
  logic [SLICES-1:0]                slice_rx_in_first;
  logic [SLICES*PAIR_BITS-1:0]      slice_rx_in_data;
  logic [SLICES-1:0]                slice_rx_in_credit;
  logic [SLICES-1:0]                slice_rx_out_valid;
  logic [SLICES-1:0]                slice_rx_out_first;
  logic [SLICES*CHUNK_BITS-1:0]     slice_rx_out_data;
  logic [SLICES*CHUNK_HDR_BITS-1:0] slice_rx_out_header;
  logic [SLICES-1:0]                slice_rx_out_credit;

  // CONTROL AND STATUS
  logic [SLICES-1:0]    tx_enable;
  logic                 tx_clear;
  logic                 rx_clear;
  logic [SLICES-1:0]    tx_busy;
  logic [SLICES-1:0]    rx_busy;
  logic [SLICES-1:0]    tx_clearing;
  logic [SLICES-1:0]    rx_clearing;
  logic [1:0]           counter_select;
  logic [SLICES*32-1:0] counter_value;
  logic [SLICES-1:0]    enable_in_force;
  logic                 tx_open;
  logic                 tx_hold;
  logic                 flush_request;
  logic                 flush_back;
  logic                 flush_sent;
  logic                 tx_drained;
  logic                 rx_open;
  logic                 flush_release;
  logic                 flush_seen;
  logic                 flush_seen_back;
  logic                 synced;
  logic [31:0]          discard_count;
  logic                 rx_drained;

  // SLICES
  // Scan chains are stitched in layout, so the slices' scan outputs are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*SLICES-1:0] slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  lce_slice u_slice_0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .tx_enable      (tx_enable[0]),
    .tx_clear       (tx_clear),
    .rx_clear       (rx_clear),
    .tx_busy        (tx_busy[0]),
    .rx_busy        (rx_busy[0]),
    .tx_clearing    (tx_clearing[0]),
    .rx_clearing    (rx_clearing[0]),
    .counter_select (counter_select),
    .counter_value  (counter_value[0*32 +: 32]),
    .tx_in_valid    (slice_tx_in_valid[0]),
    .tx_in_first    (slice_tx_in_first[0]),
    .tx_in_data     (slice_tx_in_data[0*CHUNK_BITS +: CHUNK_BITS]),
    .tx_in_header   (slice_tx_in_header[0*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .tx_in_credit   (slice_tx_in_credit[0]),
    .tx_out_valid   (slice_tx_out_valid[0]),
    .tx_out_first   (slice_tx_out_first[0]),
    .tx_out_words   (slice_tx_out_words[0*5 +: 5]),
    .tx_out_data    (slice_tx_out_data[0*PAIR_BITS +: PAIR_BITS]),
    .tx_out_credit  (slice_tx_out_credit[0]),
    .rx_in_valid    (slice_rx_in_valid[0]),
    .rx_in_first    (slice_rx_in_first[0]),
    .rx_in_data     (slice_rx_in_data[0*PAIR_BITS +: PAIR_BITS]),
    .rx_in_credit   (slice_rx_in_credit[0]),
    .rx_out_valid   (slice_rx_out_valid[0]),
    .rx_out_first   (slice_rx_out_first[0]),
    .rx_out_data    (slice_rx_out_data[0*CHUNK_BITS +: CHUNK_BITS]),
    .rx_out_header  (slice_rx_out_header[0*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .rx_out_credit  (slice_rx_out_credit[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (slice_scan_out[3:0])
  );

  lce_slice u_slice_1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .tx_enable      (tx_enable[1]),
    .tx_clear       (tx_clear),
    .rx_clear       (rx_clear),
    .tx_busy        (tx_busy[1]),
    .rx_busy        (rx_busy[1]),
    .tx_clearing    (tx_clearing[1]),
    .rx_clearing    (rx_clearing[1]),
    .counter_select (counter_select),
    .counter_value  (counter_value[1*32 +: 32]),
    .tx_in_valid    (slice_tx_in_valid[1]),
    .tx_in_first    (slice_tx_in_first[1]),
    .tx_in_data     (slice_tx_in_data[1*CHUNK_BITS +: CHUNK_BITS]),
    .tx_in_header   (slice_tx_in_header[1*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .tx_in_credit   (slice_tx_in_credit[1]),
    .tx_out_valid   (slice_tx_out_valid[1]),
    .tx_out_first   (slice_tx_out_first[1]),
    .tx_out_words   (slice_tx_out_words[1*5 +: 5]),
    .tx_out_data    (slice_tx_out_data[1*PAIR_BITS +: PAIR_BITS]),
    .tx_out_credit  (slice_tx_out_credit[1]),
    .rx_in_valid    (slice_rx_in_valid[1]),
    .rx_in_first    (slice_rx_in_first[1]),
    .rx_in_data     (slice_rx_in_data[1*PAIR_BITS +: PAIR_BITS]),
    .rx_in_credit   (slice_rx_in_credit[1]),
    .rx_out_valid   (slice_rx_out_valid[1]),
    .rx_out_first   (slice_rx_out_first[1]),
    .rx_out_data    (slice_rx_out_data[1*CHUNK_BITS +: CHUNK_BITS]),
    .rx_out_header  (slice_rx_out_header[1*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .rx_out_credit  (slice_rx_out_credit[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (slice_scan_out[7:4])
  );

  lce_slice u_slice_2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .tx_enable      (tx_enable[2]),
    .tx_clear       (tx_clear),
    .rx_clear       (rx_clear),
    .tx_busy        (tx_busy[2]),
    .rx_busy        (rx_busy[2]),
    .tx_clearing    (tx_clearing[2]),
    .rx_clearing    (rx_clearing[2]),
    .counter_select (counter_select),
    .counter_value  (counter_value[2*32 +: 32]),
    .tx_in_valid    (slice_tx_in_valid[2]),
    .tx_in_first    (slice_tx_in_first[2]),
    .tx_in_data     (slice_tx_in_data[2*CHUNK_BITS +: CHUNK_BITS]),
    .tx_in_header   (slice_tx_in_header[2*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .tx_in_credit   (slice_tx_in_credit[2]),
    .tx_out_valid   (slice_tx_out_valid[2]),
    .tx_out_first   (slice_tx_out_first[2]),
    .tx_out_words   (slice_tx_out_words[2*5 +: 5]),
    .tx_out_data    (slice_tx_out_data[2*PAIR_BITS +: PAIR_BITS]),
    .tx_out_credit  (slice_tx_out_credit[2]),
    .rx_in_valid    (slice_rx_in_valid[2]),
    .rx_in_first    (slice_rx_in_first[2]),
    .rx_in_data     (slice_rx_in_data[2*PAIR_BITS +: PAIR_BITS]),
    .rx_in_credit   (slice_rx_in_credit[2]),
    .rx_out_valid   (slice_rx_out_valid[2]),
    .rx_out_first   (slice_rx_out_first[2]),
    .rx_out_data    (slice_rx_out_data[2*CHUNK_BITS +: CHUNK_BITS]),
    .rx_out_header  (slice_rx_out_header[2*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .rx_out_credit  (slice_rx_out_credit[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (slice_scan_out[11:8])
  );

  lce_slice u_slice_3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .tx_enable      (tx_enable[3]),
    .tx_clear       (tx_clear),
    .rx_clear       (rx_clear),
    .tx_busy        (tx_busy[3]),
    .rx_busy        (rx_busy[3]),
    .tx_clearing    (tx_clearing[3]),
    .rx_clearing    (rx_clearing[3]),
    .counter_select (counter_select),
    .counter_value  (counter_value[3*32 +: 32]),
    .tx_in_valid    (slice_tx_in_valid[3]),
    .tx_in_first    (slice_tx_in_first[3]),
    .tx_in_data     (slice_tx_in_data[3*CHUNK_BITS +: CHUNK_BITS]),
    .tx_in_header   (slice_tx_in_header[3*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .tx_in_credit   (slice_tx_in_credit[3]),
    .tx_out_valid   (slice_tx_out_valid[3]),
    .tx_out_first   (slice_tx_out_first[3]),
    .tx_out_words   (slice_tx_out_words[3*5 +: 5]),
    .tx_out_data    (slice_tx_out_data[3*PAIR_BITS +: PAIR_BITS]),
    .tx_out_credit  (slice_tx_out_credit[3]),
    .rx_in_valid    (slice_rx_in_valid[3]),
    .rx_in_first    (slice_rx_in_first[3]),
    .rx_in_data     (slice_rx_in_data[3*PAIR_BITS +: PAIR_BITS]),
    .rx_in_credit   (slice_rx_in_credit[3]),
    .rx_out_valid   (slice_rx_out_valid[3]),
    .rx_out_first   (slice_rx_out_first[3]),
    .rx_out_data    (slice_rx_out_data[3*CHUNK_BITS +: CHUNK_BITS]),
    .rx_out_header  (slice_rx_out_header[3*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .rx_out_credit  (slice_rx_out_credit[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (slice_scan_out[15:12])
  );

  lce_slice u_slice_4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .tx_enable      (tx_enable[4]),
    .tx_clear       (tx_clear),
    .rx_clear       (rx_clear),
    .tx_busy        (tx_busy[4]),
    .rx_busy        (rx_busy[4]),
    .tx_clearing    (tx_clearing[4]),
    .rx_clearing    (rx_clearing[4]),
    .counter_select (counter_select),
    .counter_value  (counter_value[4*32 +: 32]),
    .tx_in_valid    (slice_tx_in_valid[4]),
    .tx_in_first    (slice_tx_in_first[4]),
    .tx_in_data     (slice_tx_in_data[4*CHUNK_BITS +: CHUNK_BITS]),
    .tx_in_header   (slice_tx_in_header[4*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .tx_in_credit   (slice_tx_in_credit[4]),
    .tx_out_valid   (slice_tx_out_valid[4]),
    .tx_out_first   (slice_tx_out_first[4]),
    .tx_out_words   (slice_tx_out_words[4*5 +: 5]),
    .tx_out_data    (slice_tx_out_data[4*PAIR_BITS +: PAIR_BITS]),
    .tx_out_credit  (slice_tx_out_credit[4]),
    .rx_in_valid    (slice_rx_in_valid[4]),
    .rx_in_first    (slice_rx_in_first[4]),
    .rx_in_data     (slice_rx_in_data[4*PAIR_BITS +: PAIR_BITS]),
    .rx_in_credit   (slice_rx_in_credit[4]),
    .rx_out_valid   (slice_rx_out_valid[4]),
    .rx_out_first   (slice_rx_out_first[4]),
    .rx_out_data    (slice_rx_out_data[4*CHUNK_BITS +: CHUNK_BITS]),
    .rx_out_header  (slice_rx_out_header[4*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .rx_out_credit  (slice_rx_out_credit[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (slice_scan_out[19:16])
  );

  lce_slice u_slice_5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .tx_enable      (tx_enable[5]),
    .tx_clear       (tx_clear),
    .rx_clear       (rx_clear),
    .tx_busy        (tx_busy[5]),
    .rx_busy        (rx_busy[5]),
    .tx_clearing    (tx_clearing[5]),
    .rx_clearing    (rx_clearing[5]),
    .counter_select (counter_select),
    .counter_value  (counter_value[5*32 +: 32]),
    .tx_in_valid    (slice_tx_in_valid[5]),
    .tx_in_first    (slice_tx_in_first[5]),
    .tx_in_data     (slice_tx_in_data[5*CHUNK_BITS +: CHUNK_BITS]),
    .tx_in_header   (slice_tx_in_header[5*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .tx_in_credit   (slice_tx_in_credit[5]),
    .tx_out_valid   (slice_tx_out_valid[5]),
    .tx_out_first   (slice_tx_out_first[5]),
    .tx_out_words   (slice_tx_out_words[5*5 +: 5]),
    .tx_out_data    (slice_tx_out_data[5*PAIR_BITS +: PAIR_BITS]),
    .tx_out_credit  (slice_tx_out_credit[5]),
    .rx_in_valid    (slice_rx_in_valid[5]),
    .rx_in_first    (slice_rx_in_first[5]),
    .rx_in_data     (slice_rx_in_data[5*PAIR_BITS +: PAIR_BITS]),
    .rx_in_credit   (slice_rx_in_credit[5]),
    .rx_out_valid   (slice_rx_out_valid[5]),
    .rx_out_first   (slice_rx_out_first[5]),
    .rx_out_data    (slice_rx_out_data[5*CHUNK_BITS +: CHUNK_BITS]),
    .rx_out_header  (slice_rx_out_header[5*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .rx_out_credit  (slice_rx_out_credit[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (slice_scan_out[23:20])
  );

  lce_slice u_slice_6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .tx_enable      (tx_enable[6]),
    .tx_clear       (tx_clear),
    .rx_clear       (rx_clear),
    .tx_busy        (tx_busy[6]),
    .rx_busy        (rx_busy[6]),
    .tx_clearing    (tx_clearing[6]),
    .rx_clearing    (rx_clearing[6]),
    .counter_select (counter_select),
    .counter_value  (counter_value[6*32 +: 32]),
    .tx_in_valid    (slice_tx_in_valid[6]),
    .tx_in_first    (slice_tx_in_first[6]),
    .tx_in_data     (slice_tx_in_data[6*CHUNK_BITS +: CHUNK_BITS]),
    .tx_in_header   (slice_tx_in_header[6*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .tx_in_credit   (slice_tx_in_credit[6]),
    .tx_out_valid   (slice_tx_out_valid[6]),
    .tx_out_first   (slice_tx_out_first[6]),
    .tx_out_words   (slice_tx_out_words[6*5 +: 5]),
    .tx_out_data    (slice_tx_out_data[6*PAIR_BITS +: PAIR_BITS]),
    .tx_out_credit  (slice_tx_out_credit[6]),
    .rx_in_valid    (slice_rx_in_valid[6]),
    .rx_in_first    (slice_rx_in_first[6]),
    .rx_in_data     (slice_rx_in_data[6*PAIR_BITS +: PAIR_BITS]),
    .rx_in_credit   (slice_rx_in_credit[6]),
    .rx_out_valid   (slice_rx_out_valid[6]),
    .rx_out_first   (slice_rx_out_first[6]),
    .rx_out_data    (slice_rx_out_data[6*CHUNK_BITS +: CHUNK_BITS]),
    .rx_out_header  (slice_rx_out_header[6*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .rx_out_credit  (slice_rx_out_credit[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (slice_scan_out[27:24])
  );

  lce_slice u_slice_7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .tx_enable      (tx_enable[7]),
    .tx_clear       (tx_clear),
    .rx_clear       (rx_clear),
    .tx_busy        (tx_busy[7]),
    .rx_busy        (rx_busy[7]),
    .tx_clearing    (tx_clearing[7]),
    .rx_clearing    (rx_clearing[7]),
    .counter_select (counter_select),
    .counter_value  (counter_value[7*32 +: 32]),
    .tx_in_valid    (slice_tx_in_valid[7]),
    .tx_in_first    (slice_tx_in_first[7]),
    .tx_in_data     (slice_tx_in_data[7*CHUNK_BITS +: CHUNK_BITS]),
    .tx_in_header   (slice_tx_in_header[7*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .tx_in_credit   (slice_tx_in_credit[7]),
    .tx_out_valid   (slice_tx_out_valid[7]),
    .tx_out_first   (slice_tx_out_first[7]),
    .tx_out_words   (slice_tx_out_words[7*5 +: 5]),
    .tx_out_data    (slice_tx_out_data[7*PAIR_BITS +: PAIR_BITS]),
    .tx_out_credit  (slice_tx_out_credit[7]),
    .rx_in_valid    (slice_rx_in_valid[7]),
    .rx_in_first    (slice_rx_in_first[7]),
    .rx_in_data     (slice_rx_in_data[7*PAIR_BITS +: PAIR_BITS]),
    .rx_in_credit   (slice_rx_in_credit[7]),
    .rx_out_valid   (slice_rx_out_valid[7]),
    .rx_out_first   (slice_rx_out_first[7]),
    .rx_out_data    (slice_rx_out_data[7*CHUNK_BITS +: CHUNK_BITS]),
    .rx_out_header  (slice_rx_out_header[7*CHUNK_HDR_BITS +: CHUNK_HDR_BITS]),
    .rx_out_credit  (slice_rx_out_credit[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (slice_scan_out[31:28])
  );

  // TRANSMIT PATH
  lce_transmit u_transmit (
    .clk                 (clk),
    .rst_n               (transmit_rst_n),
    .mesh_gate_rst_n     (mesh_gate_rst_n),
    .link_gate_rst_n     (link_gate_rst_n),
    .mesh_tx_valid       (mesh_tx_valid),
    .mesh_tx_data        (mesh_tx_data),
    .mesh_tx_header      (mesh_tx_header),
    .mesh_tx_credit      (mesh_tx_credit),
    .link_tx_valid       (link_tx_valid),
    .link_tx_ready       (link_tx_ready),
    .link_tx_data        (link_tx_data),
    .link_tx_start       (link_tx_start),
    .link_tx_flush       (link_tx_flush),
    .slice_tx_in_valid   (slice_tx_in_valid),
    .slice_tx_in_first   (slice_tx_in_first),
    .slice_tx_in_data    (slice_tx_in_data),
    .slice_tx_in_header  (slice_tx_in_header),
    .slice_tx_in_credit  (slice_tx_in_credit),
    .slice_tx_out_valid  (slice_tx_out_valid),
    .slice_tx_out_first  (slice_tx_out_first),
    .slice_tx_out_words  (slice_tx_out_words),
    .slice_tx_out_data   (slice_tx_out_data),
    .slice_tx_out_credit (slice_tx_out_credit),
    .slice_enable        (enable_in_force),
    .open                (tx_open),
    .hold                (tx_hold),
    .flush_request       (flush_request),
    .flush_back          (flush_back),
    .flush_sent          (flush_sent),
    .drained             (tx_drained)
  );

  // RECEIVE PATH
  lce_receive u_receive (
    .clk                 (clk),
    .rst_n               (receive_rst_n),
    .link_rx_valid       (link_rx_valid),
    .link_rx_ready       (link_rx_ready),
    .link_rx_data        (link_rx_data),
    .link_rx_start       (link_rx_start),
    .link_rx_flush       (link_rx_flush),
    .mesh_rx_valid       (mesh_rx_valid),
    .mesh_rx_data        (mesh_rx_data),
    .mesh_rx_header      (mesh_rx_header),
    .mesh_rx_credit      (mesh_rx_credit),
    .slice_rx_in_valid   (slice_rx_in_valid),
    .slice_rx_in_first   (slice_rx_in_first),
    .slice_rx_in_data    (slice_rx_in_data),
    .slice_rx_in_credit  (slice_rx_in_credit),
    .slice_rx_out_valid  (slice_rx_out_valid),
    .slice_rx_out_first  (slice_rx_out_first),
    .slice_rx_out_data   (slice_rx_out_data),
    .slice_rx_out_header (slice_rx_out_header),
    .slice_rx_out_credit (slice_rx_out_credit),
    .open                (rx_open),
    .flush_seen          (flush_seen),
    .flush_seen_back     (flush_seen_back),
    .flush_release       (flush_release),
    .synced              (synced),
    .discard_count       (discard_count),
    .drained             (rx_drained)
  );

  // REGISTERS
  logic       enable_write;
  logic [SLICES-1:0] enable_value;
  logic       flush_write;
  logic [4:0] status;
  logic       access_open;

  lce_regs u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst_n           (control_rst_n),
    .access_open     (access_open),
    .enable_write    (enable_write),
    .enable_value    (enable_value),
    .flush_write     (flush_write),
    .enable_in_force (enable_in_force),
    .status          (status),
    .discard_count   (discard_count),
    .counter_select  (counter_select),
    .counter_value   (counter_value)
  );

  // SLICE STATUS
  // Each slice's status is registered beside it, so the wires to the control block start
  // at a register. The control block waits for eight quiet cycles, which covers the delay.
  logic [SLICES-1:0] tx_busy_seen;
  logic [SLICES-1:0] rx_busy_seen;
  logic [SLICES-1:0] tx_clearing_seen;
  logic [SLICES-1:0] rx_clearing_seen;

  always_ff @(posedge clk) begin
    tx_busy_seen <= tx_busy;
    rx_busy_seen <= rx_busy;
    tx_clearing_seen <= tx_clearing;
    rx_clearing_seen <= rx_clearing;
  end

  // SEQUENCING
  lce_control u_control (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .enable_write    (enable_write),
    .enable_value    (enable_value),
    .flush_write     (flush_write),
    .enable_in_force (enable_in_force),
    .status          (status),
    .access_open     (access_open),
    .tx_open         (tx_open),
    .tx_hold         (tx_hold),
    .flush_request   (flush_request),
    .flush_back      (flush_back),
    .flush_sent      (flush_sent),
    .tx_drained      (tx_drained),
    .rx_open         (rx_open),
    .flush_release   (flush_release),
    .flush_seen      (flush_seen),
    .flush_seen_back (flush_seen_back),
    .synced          (synced),
    .rx_drained      (rx_drained),
    .tx_enable       (tx_enable),
    .tx_clear        (tx_clear),
    .rx_clear        (rx_clear),
    .tx_busy         (tx_busy_seen),
    .rx_busy         (rx_busy_seen),
    .tx_clearing     (tx_clearing_seen),
    .rx_clearing     (rx_clearing_seen)
  );

  // SCAN
  assign scan_out = '0;

endmodule
