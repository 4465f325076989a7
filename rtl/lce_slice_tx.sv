// Transmit half of a slice: both encoders, selection, framing and the output buffer.
module lce_slice_tx
  import lce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // CONTROL
  input  logic                        clear,          // pulse: clear every transmit bank
  output logic                        clearing,
  output logic                        busy,

  // LINES FROM THE TRANSMIT CROSSBAR
  input  logic                        tx_in_valid,
  input  logic                        tx_in_first,
  input  logic [CHUNK_BITS-1:0]       tx_in_data,
  input  logic [CHUNK_HDR_BITS-1:0]   tx_in_header,
  output logic                        tx_in_credit,

  // FRAMES TO THE PACKER
  output logic                        tx_out_valid,
  output logic                        tx_out_first,
  output logic [4:0]                  tx_out_words,
  output logic [PAIR_BITS-1:0]        tx_out_data,
  input  logic                        tx_out_credit,

  // COUNTERS
  output logic [2:0]                  hit_count,
  output logic [2:0]                  miss_count
);

  localparam int INDEX_BITS = $clog2(CHUNKS);
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // INPUT REGISTERS
  logic                      in_valid;
  logic                      in_first;
  logic [CHUNK_BITS-1:0]     in_data;
  logic [CHUNK_HDR_BITS-1:0] in_header;
  logic                      clear_request;
  logic                      out_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      clear_request <= 1'b0;
      out_credit <= 1'b0;
    end else begin
      in_valid <= tx_in_valid;
      clear_request <= clear;
      out_credit <= tx_out_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= tx_in_first;
    in_data <= tx_in_data;
    in_header <= tx_in_header;
  end

  // CHUNK POSITION
  logic [INDEX_BITS-1:0] in_count;
  logic [INDEX_BITS-1:0] in_index;
  logic                  in_chunk_first;
  logic                  in_last;

  assign in_chunk_first = in_valid && in_first;
  assign in_index = in_first ? '0 : in_count;
  assign in_last = in_index == INDEX_BITS'(CHUNKS - 1);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_count <= in_index + 1'b1;
    end
  end

  // CLEAR WALK
  // A walk also runs after reset, and a clear pulse during a walk starts it again.
  logic                walk_active;
  logic [SET_BITS-1:0] walk_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_set <= '0;
    end else if (clear_request) begin
      walk_active <= 1'b1;
      walk_set <= '0;
    end else if (walk_active) begin
      walk_active <= walk_set != SET_BITS'(SETS - 1);
      walk_set <= walk_set + 1'b1;
    end
  end

  // ENCODERS
  logic [3:0]             bdi_code;
  logic [6:0]             bdi_length;
  logic                   codes_valid;
  logic                   codes_first;
  logic                   codes_last;
  logic [LANES-1:0]       codes_hit;
  logic [8*LANES-1:0]     codes_byte;
  logic [CHUNK_BITS-1:0]  codes_word;
  logic [COUNT_BITS-1:0]  lookup_hits;
  logic [COUNT_BITS-1:0]  lookup_misses;

  lce_bdi_enc u_bdi_enc (
    .clk           (clk),
    .chunk_valid   (in_valid),
    .chunk_first   (in_chunk_first),
    .chunk_last    (in_last),
    .chunk_data    (in_data),
    .result_code   (bdi_code),
    .result_length (bdi_length)
  );

  lce_dict_enc u_dict_enc (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear_active (walk_active),
    .clear_set    (walk_set),
    .chunk_valid  (in_valid),
    .chunk_first  (in_chunk_first),
    .chunk_last   (in_last),
    .chunk_data   (in_data),
    .codes_valid  (codes_valid),
    .codes_first  (codes_first),
    .codes_last   (codes_last),
    .codes_hit    (codes_hit),
    .codes_byte   (codes_byte),
    .codes_word   (codes_word),
    .hit_count    (lookup_hits),
    .miss_count   (lookup_misses)
  );

  // FRAMING AND OUTPUT BUFFER
  logic frame_sent;
  logic holding;

  lce_tx_frame u_frame (
    .clk         (clk),
    .rst_n       (rst_n),
    .line_valid  (in_valid),
    .line_first  (in_chunk_first),
    .line_last   (in_last),
    .line_data   (in_data),
    .line_header (in_header),
    .bdi_code    (bdi_code),
    .bdi_length  (bdi_length),
    .codes_valid (codes_valid),
    .codes_first (codes_first),
    .codes_last  (codes_last),
    .codes_hit   (codes_hit),
    .codes_byte  (codes_byte),
    .codes_word  (codes_word),
    .out_valid   (tx_out_valid),
    .out_first   (tx_out_first),
    .out_words   (tx_out_words),
    .out_data    (tx_out_data),
    .out_credit  (out_credit),
    .frame_sent  (frame_sent),
    .holding     (holding)
  );

  // LINE CREDITS
  // The pending count starts at the full depth and is paid out once no walk runs.
  logic [2:0] credits_pending;
  logic       credit_pulse;

  assign credit_pulse = credits_pending != '0 && !walk_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_pending <= 3'(TX_LINE_CREDITS);
      tx_in_credit <= 1'b0;
    end else begin
      credits_pending <= credits_pending + 3'(frame_sent) - 3'(credit_pulse);
      tx_in_credit <= credit_pulse;
    end
  end

  // STATUS AND COUNTER OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      busy <= 1'b0;
      hit_count <= '0;
      miss_count <= '0;
    end else begin
      clearing <= walk_active;
      busy <= in_valid || holding || tx_out_valid;
      hit_count <= 3'(lookup_hits);
      miss_count <= 3'(lookup_misses);
    end
  end

endmodule
