// Dictionary encoder: one lane per word of a chunk, giving a hit code or a literal for every word.
module lce_dict_enc
  import lce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // CLEAR WALK
  input  logic                    clear_active,
  input  logic [SET_BITS-1:0]     clear_set,

  // LINE CHUNKS
  input  logic                    chunk_valid,
  input  logic                    chunk_first,
  input  logic                    chunk_last,
  input  logic [CHUNK_BITS-1:0]   chunk_data,

  // CODES, two cycles after their chunk
  output logic                    codes_valid,
  output logic                    codes_first,
  output logic                    codes_last,
  output logic [LANES-1:0]        codes_hit,
  output logic [8*LANES-1:0]      codes_byte,   // {way, set} of each word
  output logic [CHUNK_BITS-1:0]   codes_word,

  // LOOKUPS THIS CYCLE
  output logic [$clog2(LANES+1)-1:0] hit_count,
  output logic [$clog2(LANES+1)-1:0] miss_count
);

  // LANES
  logic [LANES-1:0] result_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                result_way;
    logic [SET_BITS-1:0] result_set;

    lce_dict_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .clear_active   (clear_active),
      .clear_set      (clear_set),
      .lookup_valid   (chunk_valid),
      .lookup_word    (chunk_data[32*lane +: 32]),
      .lookup_by_code (1'b0),
      .code_set       ('0),
      .code_way       (1'b0),
      .result_valid   (result_valid[lane]),
      .result_hit     (codes_hit[lane]),
      .result_way     (result_way),
      .result_set     (result_set),
      .result_word    (codes_word[32*lane +: 32])
    );

    assign codes_byte[8*lane +: 8] = {result_way, result_set};
  end

  // LINE POSITION
  // The lane latency is two cycles, matched here for the first and last flags.
  logic [1:0] first_delay;
  logic [1:0] last_delay;

  always_ff @(posedge clk) begin
    first_delay <= {first_delay[0], chunk_first};
    last_delay <= {last_delay[0], chunk_last};
  end

  assign codes_valid = result_valid[0];
  assign codes_first = first_delay[1];
  assign codes_last = last_delay[1];

  // HIT AND MISS COUNTS
  always_comb begin
    hit_count = '0;
    miss_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane] && codes_hit[lane]) begin
        hit_count = hit_count + 1'b1;
      end
      if (result_valid[lane] && !codes_hit[lane]) begin
        miss_count = miss_count + 1'b1;
      end
    end
  end

endmodule
