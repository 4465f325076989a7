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
  output logic [4:0]                  tx_out_words,   // frame length in words, with the first pair
  output logic [PAIR_BITS-1:0]        tx_out_data,
  input  logic                        tx_out_credit,  // one pair slot freed

  // RECEIVE INPUT, from the receive buffer (east)
  input  logic                        rx_in_valid,    // a chunk pair of a frame
  input  logic                        rx_in_first,
  input  logic [PAIR_BITS-1:0]        rx_in_data,
  output logic                        rx_in_credit,   // one frame slot freed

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

  // CONTROL INPUT REGISTERS
  logic       tx_enable_q;
  logic       tx_clear_q;
  logic [1:0] counter_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_enable_q <= 1'b0;
      tx_clear_q <= 1'b0;
      counter_select_q <= '0;
    end else begin
      tx_enable_q <= tx_enable;
      tx_clear_q <= tx_clear;
      counter_select_q <= counter_select;
    end
  end

  // TRANSMIT CLOCK GATE
  // Besides the enable, the gate stays open for anything the half must finish alone: its
  // reset, a clear (held here until the half reports its walk), a line in flight, a credit
  // pulse to the crossbar, which would otherwise stay high, and a credit from the packer
  // for the two edges that the half needs to count it.
  logic tx_clock;
  logic tx_clock_enable;
  logic tx_clock_ran;       // the half saw the last edge
  logic tx_clear_pending;
  logic tx_out_credit_q;
  logic tx_half_clearing;
  logic tx_half_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_clear_pending <= 1'b0;
      tx_out_credit_q <= 1'b0;
      tx_clock_ran <= 1'b1;
    end else begin
      tx_clear_pending <= (tx_clear_pending || tx_clear_q) && !tx_half_clearing;
      tx_out_credit_q <= tx_out_credit;
      tx_clock_ran <= tx_clock_enable;
    end
  end

  assign tx_clock_enable = tx_enable_q || tx_clear_q || tx_clear_pending || tx_half_clearing || tx_half_busy
                           || tx_in_credit || tx_out_credit || tx_out_credit_q || !rst_n;

  lce_icg u_tx_icg (
    .clk         (clk),
    .enable      (tx_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tx_clock)
  );

  // TRANSMIT HALF
  logic [2:0] tx_hit_count;
  logic [2:0] tx_miss_count;

  lce_slice_tx u_tx (
    .clk           (tx_clock),
    .rst_n         (rst_n),
    .clear         (tx_clear_q),
    .clearing      (tx_half_clearing),
    .busy          (tx_half_busy),
    .tx_in_valid   (tx_in_valid),
    .tx_in_first   (tx_in_first),
    .tx_in_data    (tx_in_data),
    .tx_in_header  (tx_in_header),
    .tx_in_credit  (tx_in_credit),
    .tx_out_valid  (tx_out_valid),
    .tx_out_first  (tx_out_first),
    .tx_out_words  (tx_out_words),
    .tx_out_data   (tx_out_data),
    .tx_out_credit (tx_out_credit),
    .hit_count     (tx_hit_count),
    .miss_count    (tx_miss_count)
  );

  // RECEIVE HALF
  logic [2:0] rx_hit_count;
  logic [2:0] rx_miss_count;

  lce_slice_rx u_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (rx_clear),
    .clearing      (rx_clearing),
    .busy          (rx_busy),
    .rx_in_valid   (rx_in_valid),
    .rx_in_first   (rx_in_first),
    .rx_in_data    (rx_in_data),
    .rx_in_credit  (rx_in_credit),
    .rx_out_valid  (rx_out_valid),
    .rx_out_first  (rx_out_first),
    .rx_out_data   (rx_out_data),
    .rx_out_header (rx_out_header),
    .rx_out_credit (rx_out_credit),
    .hit_count     (rx_hit_count),
    .miss_count    (rx_miss_count)
  );

  // TRANSMIT STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_busy <= 1'b0;
      tx_clearing <= 1'b1;
    end else begin
      tx_busy <= tx_half_busy;
      tx_clearing <= tx_clear_q || tx_clear_pending || tx_half_clearing;
    end
  end

  // HIT AND MISS COUNTERS
  // The transmit counts hold their last value while the half is gated, so they are
  // added only after an edge that the half saw.
  logic [31:0] tx_hits;
  logic [31:0] tx_misses;
  logic [31:0] rx_hits;
  logic [31:0] rx_misses;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_hits <= '0;
      tx_misses <= '0;
      rx_hits <= '0;
      rx_misses <= '0;
    end else begin
      if (tx_clock_ran) begin
        tx_hits <= tx_hits + 32'(tx_hit_count);
        tx_misses <= tx_misses + 32'(tx_miss_count);
      end
      rx_hits <= rx_hits + 32'(rx_hit_count);
      rx_misses <= rx_misses + 32'(rx_miss_count);
    end
  end

  always_ff @(posedge clk) begin
    case (counter_select_q)
      2'd0:    counter_value <= tx_hits;
      2'd1:    counter_value <= tx_misses;
      2'd2:    counter_value <= rx_hits;
      default: counter_value <= rx_misses;
    endcase
  end

  // SCAN
  // Chains are stitched in layout.
  assign scan_out = '0;

endmodule
