package lce_tb_pkg;
  import lce_pkg::*;

  // TYPES
  localparam int FRAME_WORDS_MAX = 19;
  localparam int PAYLOAD_BYTES_MAX = 66;        // dictionary payload of sixteen misses
  localparam int NO_START = 16;

  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [MSG_HDR_BITS-1:0] header_t;
  typedef logic [32*FRAME_WORDS_MAX-1:0] frame_t;
  typedef logic [8*PAYLOAD_BYTES_MAX-1:0] payload_t;
  typedef logic [63:0] dict_t [LANES*SETS];     // one slice, row {way 1, way 0}

  typedef struct packed {
    logic [3:0] code;
    logic [6:0] length;
    logic [4:0] words;
    logic [4:0] hits;
    frame_t     bits;
  } frame_info_t;

  typedef struct {
    logic   active;                             // a frame continues into the next flit
    frame_t bits;
    int     have;
    int     need;
    longint first_cycle;
  } parser_t;

  typedef struct {
    frame_t bits;
    int     words;
    longint first_cycle;                        // flit that holds the first word
  } parsed_frame_t;

  // Every function below carries a metacomment that keeps Verilator from inlining it at each call,
  // which had made the bench's processes too large to compile in reasonable time.

  // ROUTING
  function automatic logic [2:0] address_slice(header_t header);
    /* verilator no_inline_task */
    logic [47:0] address;
    logic [2:0] slice;
    address = {2'b00, header[45:0]};
    slice = '0;
    for (int group = 0; group < 16; group++) begin
      slice = slice ^ address[3*group +: 3];
    end
    return slice;
  endfunction

  function automatic logic [2:0] route_slice(header_t header, logic [7:0] enables);
    /* verilator no_inline_task */
    logic [2:0] slice;
    slice = address_slice(header);
    for (int step = 0; step < SLICES; step++) begin
      if (enables[slice]) begin
        return slice;
      end
      slice = slice + 3'd1;
    end
    return slice;
  endfunction

  function automatic header_t make_header(logic [15:0] tag, logic [1:0] egress, logic [2:0] slice);
    /* verilator no_inline_task */
    header_t header;
    header = {tag, egress, $urandom(), 14'($urandom())};
    header[2:0] = header[2:0] ^ address_slice(header) ^ slice;
    return header;
  endfunction

  // BASE-PLUS-DELTA
  function automatic int bdi_size(int code);
    /* verilator no_inline_task */
    case (code)
      ENC_B4D1, ENC_B4D2: return 4;
      ENC_B2D1: return 2;
      default: return 8;
    endcase
  endfunction

  function automatic int bdi_delta(int code);
    /* verilator no_inline_task */
    case (code)
      ENC_B8D2, ENC_B4D2: return 2;
      ENC_B8D4: return 4;
      default: return 1;
    endcase
  endfunction

  function automatic int bdi_length(int code);
    /* verilator no_inline_task */
    if (code == ENC_ZERO) begin
      return 0;
    end
    if (code == ENC_REPEAT) begin
      return 8;
    end
    return bdi_size(code) + (64 / bdi_size(code) - 1) * bdi_delta(code);
  endfunction

  function automatic logic [63:0] size_mask(int size);
    /* verilator no_inline_task */
    return (size == 8) ? '1 : (64'd1 << (8 * size)) - 64'd1;
  endfunction

  function automatic logic [63:0] element(line_t line, int size, int index);
    /* verilator no_inline_task */
    logic [LINE_BITS+63:0] padded;
    padded = {64'd0, line};
    return padded[8*size*index +: 64] & size_mask(size);
  endfunction

  function automatic line_t place_element(line_t line, int size, int index, logic [63:0] value);
    /* verilator no_inline_task */
    for (int b = 0; b < size; b++) begin
      line[8*(size*index+b) +: 8] = value[8*b +: 8];
    end
    return line;
  endfunction

  function automatic logic [63:0] sign_extend(logic [63:0] value, int bytes);
    /* verilator no_inline_task */
    logic [63:0] low;
    low = size_mask(bytes);
    value = value & low;
    if (value[8*bytes-1]) begin
      value = value | ~low;
    end
    return value;
  endfunction

  function automatic logic delta_fits(logic [63:0] difference, int size, int delta);
    /* verilator no_inline_task */
    return ((sign_extend(difference, delta) ^ difference) & size_mask(size)) == '0;
  endfunction

  function automatic logic bdi_applies(line_t line, int code);
    /* verilator no_inline_task */
    logic [63:0] base;
    int size;
    if (code == ENC_ZERO) begin
      return line == '0;
    end
    if (code == ENC_REPEAT) begin
      for (int j = 1; j < 8; j++) begin
        if (line[64*j +: 64] != line[63:0]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    end
    size = bdi_size(code);
    base = element(line, size, 0);
    for (int j = 1; j < 64 / size; j++) begin
      if (!delta_fits(element(line, size, j) - base, size, bdi_delta(code))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic payload_t bdi_payload(line_t line, int code);
    /* verilator no_inline_task */
    payload_t payload;
    logic [63:0] base;
    logic [63:0] difference;
    int size;
    int delta;
    payload = '0;
    if (code == ENC_ZERO) begin
      return payload;
    end
    if (code == ENC_REPEAT) begin
      payload[63:0] = line[63:0];
      return payload;
    end
    size = bdi_size(code);
    delta = bdi_delta(code);
    base = element(line, size, 0);
    payload[63:0] = base;
    for (int j = 1; j < 64 / size; j++) begin
      difference = element(line, size, j) - base;
      for (int b = 0; b < delta; b++) begin
        payload[8*(size+(j-1)*delta+b) +: 8] = difference[8*b +: 8];
      end
    end
    return payload;
  endfunction

  function automatic line_t bdi_rebuild(payload_t payload, int code);
    /* verilator no_inline_task */
    line_t line;
    logic [63:0] base;
    logic [63:0] difference;
    int size;
    int delta;
    line = '0;
    if (code == ENC_ZERO) begin
      return line;
    end
    if (code == ENC_REPEAT) begin
      return {8{payload[63:0]}};
    end
    size = bdi_size(code);
    delta = bdi_delta(code);
    base = payload[63:0] & size_mask(size);
    line = place_element(line, size, 0, base);
    for (int j = 1; j < 64 / size; j++) begin
      difference = sign_extend(64'(payload[8*(size+(j-1)*delta) +: 32]), delta);
      line = place_element(line, size, j, (base + difference) & size_mask(size));
    end
    return line;
  endfunction

  // DICTIONARY
  function automatic void dict_clear(ref dict_t dict);
    /* verilator no_inline_task */
    for (int row = 0; row < LANES * SETS; row++) begin
      dict[row] = '0;
    end
  endfunction

  // Looks one word up in its lane and applies the replacement rule.
  function automatic void dict_lookup(ref dict_t dict, input int lane, input logic [31:0] word,
                                      output logic hit, output logic way, output logic [6:0] set);
    /* verilator no_inline_task */
    int row;
    set = set_hash(word);
    row = lane * SETS + int'(set);
    if (dict[row][31:0] == word) begin
      hit = 1'b1;
      way = 1'b0;
    end else begin
      hit = dict[row][63:32] == word;
      way = hit;
      dict[row] = {dict[row][31:0], word};
    end
  endfunction

  function automatic int dict_update_line(ref dict_t dict, input line_t line);
    /* verilator no_inline_task */
    logic hit;
    logic way;
    logic [6:0] set;
    int hits;
    hits = 0;
    for (int i = 0; i < 16; i++) begin
      dict_lookup(dict, i % LANES, line[32*i +: 32], hit, way, set);
      hits += int'(hit);
    end
    return hits;
  endfunction

  function automatic void dict_encode(ref dict_t dict, input line_t line, output payload_t payload,
                                      output int length, output int hits);
    /* verilator no_inline_task */
    logic hit;
    logic way;
    logic [6:0] set;
    logic [15:0] mask;
    int position;
    payload = '0;
    mask = '0;
    position = 2;
    hits = 0;
    for (int i = 0; i < 16; i++) begin
      dict_lookup(dict, i % LANES, line[32*i +: 32], hit, way, set);
      if (hit) begin
        mask[i] = 1'b1;
        payload[8*position +: 8] = {way, set};
        position += 1;
        hits += 1;
      end else begin
        payload[8*position +: 32] = line[32*i +: 32];
        position += 4;
      end
    end
    payload[15:0] = mask;
    length = position;
  endfunction

  // FRAMES
  function automatic int frame_length_words(int length);
    /* verilator no_inline_task */
    return (111 + 8 * length) / 32;
  endfunction

  function automatic logic [15:0] line_header(int code, logic [2:0] slice, int length, logic flush_back);
    /* verilator no_inline_task */
    return {1'b0, flush_back, 7'(length), slice, 4'(code)};
  endfunction

  // Encodes a line as the selector would and applies it to the slice's dictionary.
  function automatic frame_info_t encode_line(ref dict_t dict, input line_t line, input header_t header);
    /* verilator no_inline_task */
    frame_info_t info;
    payload_t dict_payload;
    payload_t payload;
    int dict_length;
    int hits;
    int best_code;
    int best_length;
    dict_encode(dict, line, dict_payload, dict_length, hits);
    best_code = 0;
    best_length = 1000;
    for (int code = ENC_ZERO; code <= ENC_B2D1; code++) begin
      if (bdi_applies(line, code) && bdi_length(code) < best_length) begin
        best_code = code;
        best_length = bdi_length(code);
      end
    end
    if (dict_length < best_length) begin
      best_code = ENC_DICT;
      best_length = dict_length;
    end
    if (best_length >= 64) begin
      best_code = ENC_RAW;
      best_length = 64;
    end
    if (best_code == ENC_DICT) begin
      payload = dict_payload;
    end else if (best_code == ENC_RAW) begin
      payload = payload_t'(line);
    end else begin
      payload = bdi_payload(line, best_code);
    end
    info.code = 4'(best_code);
    info.length = 7'(best_length);
    info.words = 5'(frame_length_words(best_length));
    info.hits = 5'(hits);
    info.bits = '0;
    info.bits[15:0] = line_header(best_code, 3'd0, best_length, 1'b0);
    info.bits[79:16] = header;
    for (int b = 0; b < best_length; b++) begin
      info.bits[80+8*b +: 8] = payload[8*b +: 8];
    end
    return info;
  endfunction

  // Rebuilds a line from its frame through the slice's mirror; returns an empty string when the frame reads well.
  function automatic string decode_frame(ref dict_t dict, input frame_t bits, output line_t line,
                                         output header_t header, output int hits);
    /* verilator no_inline_task */
    payload_t payload;
    logic hit;
    logic way;
    logic [6:0] set;
    logic [7:0] code_byte;
    logic [31:0] word;
    int code;
    int length;
    int position;
    code = int'(bits[3:0]);
    length = int'(bits[13:7]);
    header = bits[79:16];
    payload = bits[80 +: 8*PAYLOAD_BYTES_MAX];
    line = '0;
    hits = 0;
    if (code >= ENC_ZERO && code <= ENC_B2D1) begin
      if (length != bdi_length(code)) begin
        return $sformatf("code %0d with length %0d", code, length);
      end
      line = bdi_rebuild(payload, code);
      hits = dict_update_line(dict, line);
      return "";
    end
    if (code == ENC_RAW) begin
      if (length != 64) begin
        return $sformatf("raw frame with length %0d", length);
      end
      line = payload[LINE_BITS-1:0];
      hits = dict_update_line(dict, line);
      return "";
    end
    if (code != ENC_DICT) begin
      return $sformatf("unknown code %0d", code);
    end
    position = 2;
    for (int i = 0; i < 16; i++) begin
      if (payload[i]) begin
        code_byte = payload[8*position +: 8];
        word = code_byte[7] ? dict[(i % LANES) * SETS + int'(code_byte[6:0])][63:32]
                            : dict[(i % LANES) * SETS + int'(code_byte[6:0])][31:0];
        position += 1;
      end else begin
        word = payload[8*position +: 32];
        position += 4;
      end
      line[32*i +: 32] = word;
      dict_lookup(dict, i % LANES, word, hit, way, set);
      hits += int'(hit);
    end
    if (position != length) begin
      return $sformatf("dictionary payload of %0d bytes with length %0d", position, length);
    end
    return "";
  endfunction

  // FLITS
  function automatic logic [31:0] flit_word(logic [FLIT_BITS-1:0] data, int index);
    /* verilator no_inline_task */
    return data[32*index +: 32];
  endfunction

  // Splits one flit into frames; returns an empty string when its layout is legal.
  function automatic string parse_flit(ref parser_t parser, ref parsed_frame_t frames[$],
                                       input logic [FLIT_BITS-1:0] data, input logic [4:0] start,
                                       input longint cycle);
    /* verilator no_inline_task */
    parsed_frame_t frame;
    logic [15:0] header;
    int position;
    int first_header;
    int end_marker;
    int length;
    position = 0;
    first_header = NO_START;
    end_marker = -1;
    if (!parser.active && flit_word(data, 0) == '0) begin
      return "data flit without a frame";
    end

    // continuation
    if (parser.active) begin
      while (parser.have < parser.need && position < FLIT_WORDS) begin
        parser.bits[32*parser.have +: 32] = flit_word(data, position);
        parser.have += 1;
        position += 1;
      end
    end

    // frames that begin here
    while (position < FLIT_WORDS) begin
      if (parser.active && parser.have == parser.need) begin
        frame.bits = parser.bits;
        frame.words = parser.need;
        frame.first_cycle = parser.first_cycle;
        frames.push_back(frame);
        parser.active = 1'b0;
      end
      header = flit_word(data, position)[15:0];
      if (header[3:0] == ENC_END) begin
        end_marker = position;
        for (int i = position; i < FLIT_WORDS; i++) begin
          if (flit_word(data, i) != '0) begin
            return $sformatf("word %0d is not zero after the end of the flit at word %0d", i, position);
          end
        end
        break;
      end
      if (header[3:0] > ENC_RAW) begin
        return $sformatf("line header %04h at word %0d", header, position);
      end
      length = int'(header[13:7]);
      if (length > 64) begin
        return $sformatf("length %0d at word %0d", length, position);
      end
      if (first_header == NO_START) begin
        first_header = position;
      end
      parser.active = 1'b1;
      parser.bits = '0;
      parser.have = 0;
      parser.need = frame_length_words(length);
      parser.first_cycle = cycle;
      while (parser.have < parser.need && position < FLIT_WORDS) begin
        parser.bits[32*parser.have +: 32] = flit_word(data, position);
        parser.have += 1;
        position += 1;
      end
    end
    if (parser.active && parser.have == parser.need) begin
      frame.bits = parser.bits;
      frame.words = parser.need;
      frame.first_cycle = parser.first_cycle;
      frames.push_back(frame);
      parser.active = 1'b0;
    end

    // An end marker right after a continued frame may be taken as the first header.
    if (int'(start) != first_header && !(first_header == NO_START && int'(start) == end_marker)) begin
      return $sformatf("start field %0d, first header at word %0d", start, first_header);
    end
    return "";
  endfunction

  function automatic string check_flush_flit(logic [FLIT_BITS-1:0] data, logic [4:0] start);
    /* verilator no_inline_task */
    if (start != 5'd0) begin
      return $sformatf("flush flit with start %0d", start);
    end
    if (data[3:0] != ENC_FLUSH || data[13:4] != '0 || data[FLIT_BITS-1:15] != '0) begin
      return $sformatf("flush flit with word 0 %08h or later words set", data[31:0]);
    end
    return "";
  endfunction

  // LINE GENERATORS
  function automatic logic [31:0] word_in_set(logic [6:0] set);
    /* verilator no_inline_task */
    logic [31:0] word;
    word = $urandom();
    word[6:0] = '0;
    word[6:0] = set ^ set_hash(word);
    return word;
  endfunction

  // A signed value of at most `bytes` bytes that does not fit in `smaller` bytes.
  function automatic logic [63:0] random_delta(int bytes, int smaller);
    /* verilator no_inline_task */
    logic [63:0] value;
    value = sign_extend({$urandom(), $urandom()}, bytes);
    if (smaller > 0) begin
      while (delta_fits(value, 8, smaller)) begin
        value = sign_extend({$urandom(), $urandom()}, bytes);
      end
    end
    return value;
  endfunction

  function automatic line_t make_bdi_line(int code);
    /* verilator no_inline_task */
    line_t line;
    logic [63:0] base;
    logic [63:0] delta;
    int size;
    int count;
    int wide_one;
    size = bdi_size(code);
    count = 64 / size;
    base = {$urandom(), $urandom()} & size_mask(size);
    line = place_element('0, size, 0, base);
    wide_one = 1 + int'($urandom_range(count - 2));
    for (int j = 1; j < count; j++) begin
      if (j == wide_one) begin
        delta = random_delta(bdi_delta(code), bdi_delta(code) / 2);
        if (delta == '0) begin
          delta = 64'd1;
        end
      end else begin
        delta = random_delta(bdi_delta(code), 0);
      end
      line = place_element(line, size, j, (base + delta) & size_mask(size));
    end
    return line;
  endfunction

  // A line that fits `code` in every element but `bad`, whose delta lies one past the delta width.
  function automatic line_t misfit_line(int code, int bad, logic below);
    /* verilator no_inline_task */
    line_t line;
    logic [63:0] base;
    logic [63:0] delta;
    int size;
    int width;
    size = bdi_size(code);
    width = bdi_delta(code);
    base = {$urandom(), $urandom()} & size_mask(size);
    line = place_element('0, size, 0, base);
    for (int j = 1; j < 64 / size; j++) begin
      delta = random_delta(width, 0);
      if (j == bad) begin
        delta = 64'd1 << (8 * width - 1);
        if (below) begin
          delta = ~delta;
        end
      end
      line = place_element(line, size, j, (base + delta) & size_mask(size));
    end
    return line;
  endfunction

  // Each lane repeats one or two words, so the dictionary wins over raw.
  function automatic line_t make_dict_line();
    /* verilator no_inline_task */
    line_t line;
    logic [31:0] choice [2];
    for (int lane = 0; lane < LANES; lane++) begin
      choice[0] = $urandom();
      choice[1] = ($urandom_range(1) == 0) ? choice[0] : $urandom();
      for (int i = lane; i < 16; i += LANES) begin
        line[32*i +: 32] = choice[$urandom_range(1)];
      end
    end
    return line;
  endfunction

  function automatic line_t make_line(int code);
    /* verilator no_inline_task */
    line_t line;
    logic [63:0] repeated;
    case (code)
      ENC_ZERO: line = '0;
      ENC_REPEAT: begin
        repeated = {$urandom() | 32'd1, $urandom()};
        line = {8{repeated}};
      end
      ENC_DICT: line = make_dict_line();
      ENC_RAW: begin
        for (int i = 0; i < 16; i++) begin
          line[32*i +: 32] = $urandom();
        end
      end
      default: line = make_bdi_line(code);
    endcase
    return line;
  endfunction

  // Words of every lane fall into set 0, where a cleared bank holds zeros.
  function automatic line_t set_zero_line();
    /* verilator no_inline_task */
    line_t line;
    logic [31:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      word = word_in_set(7'd0) | 32'h0001_0000;
      word[6:0] = set_hash({word[31:7], 7'd0});
      for (int i = lane; i < 16; i += LANES) begin
        line[32*i +: 32] = word;
      end
    end
    return line;
  endfunction

  // Zero words in half the places: they hit only in a cleared set 0.
  function automatic line_t zero_hit_line();
    /* verilator no_inline_task */
    line_t line;
    line = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      line[32*(lane+4) +: 32] = $urandom() | 32'h0100_0000;
      line[32*(lane+12) +: 32] = line[32*(lane+4) +: 32];
    end
    return line;
  endfunction

  function automatic line_t elements_line(int size, logic [63:0] deltas [$]);
    /* verilator no_inline_task */
    line_t line;
    logic [63:0] base;
    base = {$urandom(), $urandom()} & size_mask(size);
    line = place_element('0, size, 0, base);
    for (int j = 1; j < 64 / size; j++) begin
      line = place_element(line, size, j, (base + deltas[(j - 1) % deltas.size()]) & size_mask(size));
    end
    return line;
  endfunction

  // Base-plus-delta with 8-byte elements ties with a dictionary payload of 10 hits and 6 misses (36 bytes).
  function automatic line_t tie_b8d4_line();
    /* verilator no_inline_task */
    line_t line;
    logic [31:0] high;
    logic [31:0] low [4];
    high = $urandom();
    for (int i = 0; i < 4; i++) begin
      low[i] = $urandom() & 32'h7FFF_FFFF;
    end
    for (int j = 0; j < 8; j++) begin
      line[64*j+32 +: 32] = high;
    end
    for (int j = 0; j < 8; j += 2) begin
      line[64*j +: 32] = low[0];
    end
    line[64*1 +: 32] = low[1];
    line[64*3 +: 32] = low[2];
    line[64*5 +: 32] = low[3];
    line[64*7 +: 32] = low[1];
    return line;
  endfunction

  // Base-plus-delta with 2-byte elements ties with a dictionary payload of 11 hits and 5 misses (33 bytes).
  function automatic line_t tie_b2d1_line();
    /* verilator no_inline_task */
    line_t line;
    logic [15:0] base;
    logic [31:0] word [5];
    base = 16'($urandom());
    for (int k = 0; k < 5; k++) begin
      word[k] = {base + 16'(2 * k + 1), base + 16'(2 * k)};
    end
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = word[i % 4];
    end
    line[32*15 +: 32] = word[4];
    return line;
  endfunction

  // A base-plus-delta or raw line that moves word X of lane 0 to way 1, then a dictionary line that hits it there.
  function automatic logic way1_case(ref dict_t model, input logic raw_middle, output line_t first,
                                     output line_t middle, output line_t last);
    /* verilator no_inline_task */
    dict_t trial;
    frame_info_t info;
    logic [31:0] x;
    logic [31:0] w;
    logic [6:0] set;
    logic [63:0] base;
    logic [63:0] delta;
    x = $urandom();
    set = set_hash(x);
    first = make_line(ENC_RAW);
    first[31:0] = x;
    do begin
      w = word_in_set(set);
    end while (w == x);
    if (raw_middle) begin
      middle = make_line(ENC_RAW);
      middle[32*12 +: 32] = w;
    end else begin
      delta = sign_extend(64'($urandom()), 1);
      base = {$urandom(), w - delta[31:0]};
      middle = place_element('0, 8, 0, base);
      for (int j = 1; j < 8; j++) begin
        middle = place_element(middle, 8, j, base + ((j == 6) ? delta : sign_extend(64'($urandom()), 1)));
      end
    end
    last = first;
    trial = model;
    void'(encode_line(trial, first, '0));
    info = encode_line(trial, middle, '0);
    if (info.code != (raw_middle ? ENC_RAW : ENC_B8D1) || trial[int'(set)] != {x, w}) begin
      return 1'b0;
    end
    info = encode_line(trial, last, '0);
    return info.code == ENC_DICT && info.bits[80] && info.bits[96 +: 8] == {1'b1, set};
  endfunction

  // No byte is zero, so no base-plus-delta code applies and every lookup misses.
  function automatic line_t incompressible_line();
    /* verilator no_inline_task */
    line_t line;
    for (int b = 0; b < 64; b++) begin
      line[8*b +: 8] = 8'(1 + $urandom_range(254));
    end
    return line;
  endfunction

  // A dictionary line with exactly `hits` hits whatever the dictionary holds: a hit repeats the previous word
  // of its lane, and a miss is a new nonzero word.
  function automatic line_t hits_line(int hits);
    /* verilator no_inline_task */
    line_t line;
    logic [15:0] hit;
    int places [$];
    int pick;
    hit = '0;
    for (int i = LANES; i < 16; i++) begin
      places.push_back(i);
    end
    for (int k = 0; k < hits && places.size() > 0; k++) begin
      pick = int'($urandom_range(places.size() - 1));
      hit[places[pick]] = 1'b1;
      places.delete(pick);
    end
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = hit[i] ? line[32*(i-LANES) +: 32] : ($urandom() | 32'h0100_0000);
    end
    return line;
  endfunction

  // Frame words of a line when it is encoded alone; hits_line and incompressible_line give the same
  // length against any dictionary contents.
  function automatic int line_frame_words(line_t line);
    /* verilator no_inline_task */
    dict_t scratch;
    frame_info_t info;
    dict_clear(scratch);
    info = encode_line(scratch, line, '0);
    return int'(info.words);
  endfunction

  function automatic line_t pool_line();
    /* verilator no_inline_task */
    line_t line;
    logic [31:0] pool [3];
    logic [6:0] set;
    for (int lane = 0; lane < LANES; lane++) begin
      set = 7'($urandom());
      for (int k = 0; k < 3; k++) begin
        pool[k] = word_in_set(set);
      end
      for (int i = lane; i < 16; i += LANES) begin
        line[32*i +: 32] = pool[$urandom_range(2)];
      end
    end
    return line;
  endfunction

endpackage
