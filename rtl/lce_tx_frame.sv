// Transmit framing: packs dictionary codes, picks the shortest encoding and buffers frames for the packer.
module lce_tx_frame
  import lce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // LINE CHUNKS
  input  logic                      line_valid,
  input  logic                      line_first,
  input  logic                      line_last,
  input  logic [CHUNK_BITS-1:0]     line_data,
  input  logic [CHUNK_HDR_BITS-1:0] line_header,

  // BASE-PLUS-DELTA RESULT
  input  logic [3:0]                bdi_code,
  input  logic [6:0]                bdi_length,

  // DICTIONARY CODES
  input  logic                      codes_valid,
  input  logic                      codes_first,
  input  logic                      codes_last,
  input  logic [LANES-1:0]          codes_hit,
  input  logic [8*LANES-1:0]        codes_byte,
  input  logic [CHUNK_BITS-1:0]     codes_word,

  // FRAMES TO THE PACKER
  output logic                      out_valid,
  output logic                      out_first,
  output logic [4:0]                out_words,
  output logic [PAIR_BITS-1:0]      out_data,
  input  logic                      out_credit,     // one pair slot freed in the packer

  // STATUS
  output logic                      frame_sent,     // the last pair of a frame left the buffer
  output logic                      holding         // a line owns a buffer slot
);

  // SIZES
  localparam int SLOTS = TX_LINE_CREDITS;
  localparam int SLOT_BITS = 80 + LINE_BITS;              // both headers and a raw line
  localparam int PAYLOAD_BYTES = 64;
  localparam int CODE_BYTES = 62;                         // dictionary codes that can still beat raw
  localparam int MASK_BITS = 16;
  localparam int POINTER_BITS = $clog2(SLOTS);
  localparam int INDEX_BITS = $clog2(CHUNKS);
  localparam int PAIR_WORDS = 2 * LANES;
  localparam int READ_BITS = $clog2(FRAME_PAIRS);
  localparam int CREDIT_BITS = $clog2(PACK_PAIR_CREDITS + 1);

  // BUFFER STATE
  // Every line owns a slot from its first chunk to its last frame pair, and the slice never
  // holds more lines than slots, so the raw line is kept in its slot until the frame replaces it.
  logic [SLOT_BITS-1:0]    slot [SLOTS];
  logic [4:0]              slot_words [SLOTS];
  logic [SLOTS-1:0]        slot_used;
  logic [SLOTS-1:0]        slot_ready;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] frame_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // LINE POSITION
  logic [INDEX_BITS-1:0] line_index;
  logic [INDEX_BITS-1:0] line_next_index;

  assign line_index = line_first ? '0 : line_next_index;

  always_ff @(posedge clk) begin
    if (line_valid) begin
      line_next_index <= line_index + 1'b1;
    end
  end

  // DICTIONARY PACKING
  // Codes are byte-packed in word order as they arrive, a chunk at a time, behind the hit mask.
  logic [8*4*LANES-1:0] chunk_packed;
  logic [6:0]           chunk_bytes;
  logic [6:0]           code_offset;
  logic [8*CODE_BYTES-1:0] code_placed;
  logic [8*CODE_BYTES-1:0] codes;
  logic [6:0]           code_count;
  logic [MASK_BITS-1:0] hit_mask;
  logic                 codes_done;

  always_comb begin
    chunk_packed = '0;
    chunk_bytes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (codes_hit[lane]) begin
        chunk_packed = chunk_packed | ((8*4*LANES)'(codes_byte[8*lane +: 8]) << (8 * chunk_bytes));
        chunk_bytes = chunk_bytes + 7'd1;
      end else begin
        chunk_packed = chunk_packed | ((8*4*LANES)'(codes_word[32*lane +: 32]) << (8 * chunk_bytes));
        chunk_bytes = chunk_bytes + 7'd4;
      end
    end
  end

  assign code_offset = codes_first ? 7'd0 : code_count;
  assign code_placed = (8*CODE_BYTES)'(chunk_packed) << (8 * code_offset);

  always_ff @(posedge clk) begin
    if (codes_valid) begin
      codes <= code_placed | (codes_first ? '0 : codes);
      code_count <= code_offset + chunk_bytes;
      hit_mask <= {codes_hit, hit_mask[MASK_BITS-1:LANES]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codes_done <= 1'b0;
    end else begin
      codes_done <= codes_valid && codes_last;
    end
  end

  // SELECTION
  logic [6:0] dict_length;
  logic       use_bdi;
  logic       use_raw;
  logic [3:0] encoding;
  logic [6:0] length;

  assign dict_length = 7'd2 + code_count;
  assign use_bdi = bdi_code != ENC_END && bdi_length <= dict_length;
  assign use_raw = !use_bdi && dict_length >= 7'd64;

  always_comb begin
    if (use_bdi) begin
      encoding = bdi_code;
      length = bdi_length;
    end else if (use_raw) begin
      encoding = ENC_RAW;
      length = 7'd64;
    end else begin
      encoding = ENC_DICT;
      length = dict_length;
    end
  end

  // BASE-PLUS-DELTA PAYLOADS
  // Only the low delta bytes are sent, and they equal the difference of the low element bytes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINE_BITS-1:0]    line;            // the top byte of each 8-byte element is never sent
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7*32-1:0]         delta8;
  logic [15*16-1:0]        delta4;
  logic [31*8-1:0]         delta2;

  assign line = slot[frame_pointer][80 +: LINE_BITS];

  for (genvar e = 1; e < 8; e++) begin : g_delta8
    assign delta8[32*(e-1) +: 32] = line[64*e +: 32] - line[31:0];
  end

  for (genvar e = 1; e < 16; e++) begin : g_delta4
    assign delta4[16*(e-1) +: 16] = line[32*e +: 16] - line[15:0];
  end

  for (genvar e = 1; e < 32; e++) begin : g_delta2
    assign delta2[8*(e-1) +: 8] = line[16*e +: 8] - line[7:0];
  end

  logic [8*PAYLOAD_BYTES-1:0] payload_repeat;
  logic [8*PAYLOAD_BYTES-1:0] payload_b8d1;
  logic [8*PAYLOAD_BYTES-1:0] payload_b8d2;
  logic [8*PAYLOAD_BYTES-1:0] payload_b8d4;
  logic [8*PAYLOAD_BYTES-1:0] payload_b4d1;
  logic [8*PAYLOAD_BYTES-1:0] payload_b4d2;
  logic [8*PAYLOAD_BYTES-1:0] payload_b2d1;
  logic [8*PAYLOAD_BYTES-1:0] payload_dict;

  always_comb begin
    payload_repeat = '0;
    payload_b8d1 = '0;
    payload_b8d2 = '0;
    payload_b8d4 = '0;
    payload_b4d1 = '0;
    payload_b4d2 = '0;
    payload_b2d1 = '0;

    payload_repeat[63:0] = line[63:0];
    payload_b8d1[63:0] = line[63:0];
    payload_b8d2[63:0] = line[63:0];
    payload_b8d4[63:0] = line[63:0];
    payload_b4d1[31:0] = line[31:0];
    payload_b4d2[31:0] = line[31:0];
    payload_b2d1[15:0] = line[15:0];

    for (int e = 0; e < 7; e++) begin
      payload_b8d1[64 + 8*e +: 8] = delta8[32*e +: 8];
      payload_b8d2[64 + 16*e +: 16] = delta8[32*e +: 16];
      payload_b8d4[64 + 32*e +: 32] = delta8[32*e +: 32];
    end
    for (int e = 0; e < 15; e++) begin
      payload_b4d1[32 + 8*e +: 8] = delta4[16*e +: 8];
      payload_b4d2[32 + 16*e +: 16] = delta4[16*e +: 16];
    end
    for (int e = 0; e < 31; e++) begin
      payload_b2d1[16 + 8*e +: 8] = delta2[8*e +: 8];
    end
  end

  assign payload_dict = {codes, hit_mask};

  // FRAME
  logic [8*PAYLOAD_BYTES-1:0] payload;
  logic [15:0]                line_header_field;

  always_comb begin
    case (encoding)
      ENC_REPEAT: payload = payload_repeat;
      ENC_B8D1: payload = payload_b8d1;
      ENC_B8D2: payload = payload_b8d2;
      ENC_B8D4: payload = payload_b8d4;
      ENC_B4D1: payload = payload_b4d1;
      ENC_B4D2: payload = payload_b4d2;
      ENC_B2D1: payload = payload_b2d1;
      ENC_DICT: payload = payload_dict;
      default: payload = '0;
    endcase
  end

  assign line_header_field = {2'b00, length, 3'b000, encoding};

  // SLOT WRITES
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (line_valid && write_pointer == POINTER_BITS'(s)) begin
        slot[s][16 + CHUNK_HDR_BITS*line_index +: CHUNK_HDR_BITS] <= line_header;
        slot[s][80 + CHUNK_BITS*line_index +: CHUNK_BITS] <= line_data;
      end
      if (codes_done && frame_pointer == POINTER_BITS'(s)) begin
        slot[s][15:0] <= line_header_field;
        slot_words[s] <= frame_words(length);
        if (!use_raw) begin
          slot[s][80 +: LINE_BITS] <= payload;
        end
      end
    end
  end

  // READ SIDE
  logic                   sending;
  logic [READ_BITS-1:0]   read_index;
  logic [CREDIT_BITS-1:0] credits;
  logic [4:0]             head_words;
  logic [READ_BITS:0]     head_pairs;
  logic [READ_BITS-1:0]   pair_select;
  logic                   start;
  logic                   finish;
  logic [(2**READ_BITS)*PAIR_BITS-1:0] head_frame;  // zeros past the slot pad the last frame word

  assign head_words = slot_words[read_pointer];
  assign head_pairs = (READ_BITS+1)'((head_words + 5'(PAIR_WORDS - 1)) / 5'(PAIR_WORDS));
  assign start = !sending && slot_ready[read_pointer] && credits >= CREDIT_BITS'(head_pairs);
  assign pair_select = sending ? read_index : '0;
  assign finish = (start || sending) && pair_select == READ_BITS'(head_pairs - 1'b1);
  assign head_frame = ((2**READ_BITS)*PAIR_BITS)'(slot[read_pointer]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      read_index <= '0;
      credits <= '0;
      out_valid <= 1'b0;
      out_words <= '0;
    end else begin
      if (finish) begin
        sending <= 1'b0;
      end else if (start) begin
        sending <= 1'b1;
      end
      read_index <= pair_select + 1'b1;
      credits <= credits + CREDIT_BITS'(out_credit) - (start ? CREDIT_BITS'(head_pairs) : '0);
      out_valid <= start || sending;
      if (start) begin
        out_words <= head_words;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_first <= !sending;
    out_data <= head_frame[PAIR_BITS*pair_select +: PAIR_BITS];
  end

  assign frame_sent = finish;

  // POINTERS AND SLOT FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      frame_pointer <= '0;
      read_pointer <= '0;
      slot_used <= '0;
      slot_ready <= '0;
    end else begin
      if (line_valid && line_last) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (codes_done) begin
        frame_pointer <= frame_pointer + 1'b1;
      end
      if (finish) begin
        read_pointer <= read_pointer + 1'b1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (line_valid && line_first && write_pointer == POINTER_BITS'(s)) begin
          slot_used[s] <= 1'b1;
        end else if (finish && read_pointer == POINTER_BITS'(s)) begin
          slot_used[s] <= 1'b0;
        end
        if (codes_done && frame_pointer == POINTER_BITS'(s)) begin
          slot_ready[s] <= 1'b1;
        end else if (finish && read_pointer == POINTER_BITS'(s)) begin
          slot_ready[s] <= 1'b0;
        end
      end
    end
  end

  assign holding = |slot_used;

endmodule
