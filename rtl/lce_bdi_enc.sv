// Base-plus-delta encoder: tests every element size and delta width over a line, chunk by chunk.
module lce_bdi_enc
  import lce_pkg::*;
(
  input  logic                  clk,

  // LINE CHUNKS
  input  logic                  chunk_valid,
  input  logic                  chunk_first,
  input  logic                  chunk_last,
  input  logic [CHUNK_BITS-1:0] chunk_data,

  // BEST ENCODING
  // The result is held from the cycle after the last chunk until the next line ends.
  output logic [3:0]            result_code,    // ENC_END when no form applies
  output logic [6:0]            result_length
);

  // FORMS
  // Index 0 to 5 follow the codes B8D1 to B2D1.
  localparam int FORMS = 6;
  localparam int ELEMENT_BYTES [FORMS] = '{8, 8, 8, 4, 4, 2};
  localparam int DELTA_BYTES [FORMS] = '{1, 2, 4, 1, 2, 1};

  // BASE
  logic [63:0] base_saved;
  logic [63:0] base;

  assign base = chunk_first ? chunk_data[63:0] : base_saved;

  always_ff @(posedge clk) begin
    if (chunk_valid && chunk_first) begin
      base_saved <= chunk_data[63:0];
    end
  end

  // TESTS OF THIS CHUNK
  logic             chunk_zero;
  logic             chunk_repeated;
  logic [FORMS-1:0] chunk_fits;

  assign chunk_zero = chunk_data == '0;

  always_comb begin
    chunk_repeated = 1'b1;
    for (int e = 0; e < CHUNK_BITS / 64; e++) begin
      if (chunk_data[64*e +: 64] != base) begin
        chunk_repeated = 1'b0;
      end
    end
  end

  for (genvar f = 0; f < FORMS; f++) begin : g_form
    localparam int ELEMENT_BITS = 8 * ELEMENT_BYTES[f];
    localparam int SIGN_BITS = ELEMENT_BITS - 8 * DELTA_BYTES[f] + 1;
    localparam int ELEMENTS = CHUNK_BITS / ELEMENT_BITS;

    logic [ELEMENTS-1:0] fits;

    for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
      /* verilator lint_off UNUSEDSIGNAL */
      logic [ELEMENT_BITS-1:0] delta;      // only the bits above the delta width are tested
      /* verilator lint_on UNUSEDSIGNAL */
      logic [SIGN_BITS-1:0]    sign;

      assign delta = chunk_data[ELEMENT_BITS*e +: ELEMENT_BITS] - base[ELEMENT_BITS-1:0];
      assign sign = delta[ELEMENT_BITS-1 -: SIGN_BITS];
      assign fits[e] = sign == '0 || sign == '1;
    end

    assign chunk_fits[f] = &fits;
  end

  // LINE TESTS
  logic             line_zero;
  logic             line_repeated;
  logic [FORMS-1:0] line_fits;
  logic             all_zero;
  logic             all_repeated;
  logic [FORMS-1:0] all_fits;

  assign all_zero = chunk_zero && (chunk_first || line_zero);
  assign all_repeated = chunk_repeated && (chunk_first || line_repeated);
  assign all_fits = chunk_fits & (chunk_first ? {FORMS{1'b1}} : line_fits);

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      line_zero <= all_zero;
      line_repeated <= all_repeated;
      line_fits <= all_fits;
    end
  end

  // SHORTEST FORM
  // The payload lengths differ, so the shortest form is found by a fixed order.
  logic [3:0] best_code;
  logic [6:0] best_length;

  always_comb begin
    if (all_zero) begin
      best_code = ENC_ZERO;
      best_length = 7'd0;
    end else if (all_repeated) begin
      best_code = ENC_REPEAT;
      best_length = 7'd8;
    end else if (all_fits[0]) begin
      best_code = ENC_B8D1;
      best_length = 7'd15;
    end else if (all_fits[3]) begin
      best_code = ENC_B4D1;
      best_length = 7'd19;
    end else if (all_fits[1]) begin
      best_code = ENC_B8D2;
      best_length = 7'd22;
    end else if (all_fits[5]) begin
      best_code = ENC_B2D1;
      best_length = 7'd33;
    end else if (all_fits[4]) begin
      best_code = ENC_B4D2;
      best_length = 7'd34;
    end else if (all_fits[2]) begin
      best_code = ENC_B8D4;
      best_length = 7'd36;
    end else begin
      best_code = ENC_END;
      best_length = 7'd64;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (chunk_valid && chunk_last) begin
      result_code <= best_code;
      result_length <= best_length;
    end
  end

endmodule
