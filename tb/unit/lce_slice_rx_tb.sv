// Unit testbench of the receive half: frames from a behavioural far-end encoder, lines checked on exit.
module lce_slice_rx_tb;
  import lce_pkg::*;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      clear = 1'b0;
  logic                      clearing;
  logic                      busy;
  logic                      rx_in_valid = 1'b0;
  logic                      rx_in_first = 1'b0;
  logic [PAIR_BITS-1:0]      rx_in_data = '0;
  logic                      rx_in_credit;
  logic                      rx_out_valid;
  logic                      rx_out_first;
  logic [CHUNK_BITS-1:0]     rx_out_data;
  logic [CHUNK_HDR_BITS-1:0] rx_out_header;
  logic                      rx_out_credit = 1'b0;
  logic [2:0]                hit_count;
  logic [2:0]                miss_count;

  int errors;

  always #5 clk = ~clk;

  lce_slice_rx dut (.*);

  // FAR-END MODEL
  logic [31:0] far_bank [LANES][SETS][2];
  int          far_hits;
  int          far_misses;

  function automatic void far_clear();
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SETS; s++) begin
        far_bank[l][s][0] = '0;
        far_bank[l][s][1] = '0;
      end
    end
  endfunction

  // Applies the dictionary rule to one word and returns its code (bit 8 set on a hit).
  function automatic logic [8:0] far_lookup(int lane, logic [31:0] word);
    logic [6:0] set;
    logic [8:0] code;
    set = set_hash(word);
    if (far_bank[lane][set][0] == word) begin
      code = {1'b1, 1'b0, set};
    end else if (far_bank[lane][set][1] == word) begin
      code = {1'b1, 1'b1, set};
      far_bank[lane][set][1] = far_bank[lane][set][0];
      far_bank[lane][set][0] = word;
    end else begin
      code = {1'b0, 1'b0, set};
      far_bank[lane][set][1] = far_bank[lane][set][0];
      far_bank[lane][set][0] = word;
    end
    if (code[8]) far_hits++;
    else far_misses++;
    return code;
  endfunction

  function automatic logic bdi_fits(logic [511:0] line, int k, int d);
    logic [63:0] base;
    logic [63:0] element;
    logic [63:0] diff;
    logic [63:0] low;
    logic [63:0] high;
    base = line[63:0] & ((k == 8) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << (8*k)) - 1));
    for (int j = 0; j < 64 / k; j++) begin
      element = '0;
      for (int b = 0; b < k; b++) element[8*b +: 8] = line[8*(k*j + b) +: 8];
      diff = element - base;
      if (k < 8) diff = diff & ((64'd1 << (8*k)) - 1);
      // sign-extend from 8k bits and test the d-byte range
      if (k < 8 && diff[8*k-1]) diff = diff | ~((64'd1 << (8*k)) - 1);
      low = -(64'd1 << (8*d - 1));
      high = (64'd1 << (8*d - 1)) - 1;
      if (!($signed(diff) >= $signed(low) && $signed(diff) <= $signed(high))) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int bdi_k(logic [3:0] enc);
    case (enc)
      ENC_B8D1, ENC_B8D2, ENC_B8D4: return 8;
      ENC_B4D1, ENC_B4D2: return 4;
      default: return 2;
    endcase
  endfunction

  function automatic int bdi_d(logic [3:0] enc);
    case (enc)
      ENC_B8D1, ENC_B4D1, ENC_B2D1: return 1;
      ENC_B8D2, ENC_B4D2: return 2;
      default: return 4;
    endcase
  endfunction

  function automatic logic applies(logic [511:0] line, logic [3:0] enc);
    case (enc)
      ENC_ZERO: return line == '0;
      ENC_REPEAT: return line == {8{line[63:0]}};
      ENC_B8D1, ENC_B8D2, ENC_B8D4, ENC_B4D1, ENC_B4D2, ENC_B2D1:
        return bdi_fits(line, bdi_k(enc), bdi_d(enc));
      default: return 1'b1;
    endcase
  endfunction

  function automatic int bdi_length(logic [3:0] enc);
    case (enc)
      ENC_ZERO: return 0;
      ENC_REPEAT: return 8;
      default: return bdi_k(enc) + (64 / bdi_k(enc) - 1) * bdi_d(enc);
    endcase
  endfunction

  // FRAME QUEUE
  // A frame enters as chunk pairs. Words past its end are unknown, because the slice must not use them.
  localparam int PAIR_WORDS = 2 * LANES;

  typedef struct {
    logic [PAIR_BITS-1:0] pair [FRAME_PAIRS];
    int                   pairs;
    logic [3:0]           encoding;
  } frame_t;

  function automatic frame_t frame_of(logic [32*19-1:0] bits, int words, logic [3:0] encoding);
    frame_t frame;
    frame.pairs = (words + PAIR_WORDS - 1) / PAIR_WORDS;
    frame.encoding = encoding;
    for (int p = 0; p < FRAME_PAIRS; p++) begin
      for (int i = 0; i < PAIR_WORDS; i++) begin
        if (PAIR_WORDS * p + i < words) frame.pair[p][32*i +: 32] = bits[32*(PAIR_WORDS*p + i) +: 32];
        else frame.pair[p][32*i +: 32] = 'x;
      end
    end
    return frame;
  endfunction

  typedef struct {
    logic [511:0] line;
    logic [63:0]  header;
  } line_t;

  frame_t frames [$];
  line_t  expected [$];
  int     encoding_seen [16];

  // Encodes a line at the far end. A forced encoding is used when it applies.
  task automatic send_line(logic [511:0] line, int force_encoding = -1);
    logic [8:0]  code [16];
    logic [7:0]  payload [$];
    logic [7:0]  bytes [$];
    logic [3:0]  encoding;
    int          best;
    int          dict_length;
    int          words;
    logic [6:0]  length;
    logic [607:0] bits;
    logic [63:0] header;

    header = {$urandom(), $urandom()};
    dict_length = 2;
    for (int i = 0; i < 16; i++) begin
      code[i] = far_lookup(i % LANES, line[32*i +: 32]);
      dict_length += code[i][8] ? 1 : 4;
    end

    best = 64;
    encoding = ENC_RAW;
    for (int e = ENC_ZERO; e <= ENC_B2D1; e++) begin
      if (applies(line, 4'(e)) && bdi_length(4'(e)) < best) begin
        best = bdi_length(4'(e));
        encoding = 4'(e);
      end
    end
    if (dict_length < best) begin
      best = dict_length;
      encoding = ENC_DICT;
    end
    if (force_encoding >= 0) begin
      if (force_encoding == ENC_DICT && dict_length < 64) encoding = ENC_DICT;
      else if (force_encoding == ENC_RAW) encoding = ENC_RAW;
      else if (force_encoding != ENC_DICT && applies(line, 4'(force_encoding))) encoding = 4'(force_encoding);
    end

    case (encoding)
      ENC_ZERO: ;
      ENC_REPEAT: for (int b = 0; b < 8; b++) payload.push_back(line[8*b +: 8]);
      ENC_DICT: begin
        for (int i = 0; i < 16; i += 8) begin
          logic [7:0] mask_byte;
          for (int j = 0; j < 8; j++) mask_byte[j] = code[i + j][8];
          payload.push_back(mask_byte);
        end
        for (int i = 0; i < 16; i++) begin
          if (code[i][8]) payload.push_back(code[i][7:0]);
          else for (int b = 0; b < 4; b++) payload.push_back(line[32*i + 8*b +: 8]);
        end
      end
      ENC_RAW: for (int b = 0; b < 64; b++) payload.push_back(line[8*b +: 8]);
      default: begin
        int k;
        int d;
        k = bdi_k(encoding);
        d = bdi_d(encoding);
        for (int b = 0; b < k; b++) payload.push_back(line[8*b +: 8]);
        for (int j = 1; j < 64 / k; j++) begin
          logic [63:0] element;
          logic [63:0] diff;
          element = '0;
          for (int b = 0; b < k; b++) element[8*b +: 8] = line[8*(k*j + b) +: 8];
          diff = element - line[63:0];
          for (int b = 0; b < d; b++) payload.push_back(diff[8*b +: 8]);
        end
      end
    endcase

    length = 7'(payload.size());
    bytes.push_back({length[0], 3'b000, encoding});
    bytes.push_back({2'b00, length[6:1]});
    for (int b = 0; b < 8; b++) bytes.push_back(header[8*b +: 8]);
    foreach (payload[b]) bytes.push_back(payload[b]);
    words = int'(frame_words(7'(payload.size())));
    while (bytes.size() < 4 * words) bytes.push_back(8'd0);
    bits = '0;
    for (int b = 0; b < 4 * words; b++) bits[8*b +: 8] = bytes[b];
    frames.push_back(frame_of(bits, words, encoding));
    expected.push_back('{line, header});
    encoding_seen[encoding]++;
    if (force_encoding >= 0 && encoding != 4'(force_encoding)) begin
      $error("encoding %0d could not be forced", force_encoding);
      errors++;
    end
  endtask

  // LINE MAKERS
  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) line[32*i +: 32] = random_word();
    return line;
  endfunction

  function automatic logic [511:0] bdi_line(int k, int d);
    logic [511:0] line;
    logic [63:0]  base;
    logic [63:0]  delta;
    base = {random_word(), random_word()};
    for (int j = 0; j < 64 / k; j++) begin
      delta = {random_word(), random_word()} & ((64'd1 << (8*d)) - 1);
      if (delta[8*d-1]) delta = delta | ~((64'd1 << (8*d)) - 1);
      if (j == 0) delta = '0;
      for (int b = 0; b < k; b++) line[8*(k*j + b) +: 8] = 8'((base + delta) >> (8*b));
    end
    return line;
  endfunction

  // A word of the given set, for collisions.
  function automatic logic [31:0] word_in_set(logic [6:0] set);
    logic [31:0] word;
    word = random_word();
    word[6:0] = word[6:0] ^ set_hash(word) ^ set;
    return word;
  endfunction

  logic [31:0] pool [16];

  // reference model records: line 511:0, header 575:512, encoding 583:576, frame words 599:592, frame from 600
  logic [1279:0] cases [128];
  int            model_lines;

  function automatic logic [511:0] pool_line(int reuse);
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = ($urandom_range(99) < reuse) ? pool[$urandom_range(15)] : random_word();
    end
    return line;
  endfunction

  // INPUT DRIVER
  int  in_credits;          // credit pulses received since reset
  int  frames_sent;
  int  gap_max = 0;
  int  cycle;
  int  line_start_cycle [$];
  bit  driving;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) in_credits <= 0;
    else in_credits <= in_credits + int'(rx_in_credit);
    if (rst_n && rx_in_valid && rx_in_first) line_start_cycle.push_back(cycle);
  end

  task automatic drive_frames();
    frame_t frame;
    driving = 1'b1;
    while (frames.size() != 0) begin
      frame = frames.pop_front();
      while (in_credits == frames_sent) @(posedge clk);
      frames_sent++;
      for (int p = 0; p < frame.pairs; p++) begin
        rx_in_valid <= 1'b1;
        rx_in_first <= p == 0;
        rx_in_data <= frame.pair[p];
        @(posedge clk);
      end
      rx_in_valid <= 1'b0;
      rx_in_first <= 1'b0;
      rx_in_data <= 'x;
      if (frame.pairs == 1) @(posedge clk);
      repeat ($urandom_range(gap_max)) @(posedge clk);
    end
    driving = 1'b0;
  endtask

  // SUSTAINED DRIVER
  // The sender models the top's credit loop: a credit pulse at the port in cycle t reaches
  // the top's counter in cycle t + 1, and the frame that spends it reaches the port three
  // cycles later. Frames follow each other without a gap while credits last, but for the idle
  // cycle after a frame of one pair. The driver works on the falling edge, so it reads each
  // cycle's values once they have settled.
  localparam int CREDIT_LOOP = 4;

  task automatic drive_sustained();
    frame_t frame;
    int     credit_ready [$];
    int     top_credits;
    int     pair;
    bit     in_frame;
    bit     pause;
    driving = 1'b1;
    pair = 0;
    in_frame = 1'b0;
    pause = 1'b0;
    @(negedge clk);
    top_credits = in_credits - frames_sent;
    while (frames.size() != 0 || in_frame) begin
      if (rx_in_credit) credit_ready.push_back(cycle + CREDIT_LOOP);
      while (credit_ready.size() != 0 && credit_ready[0] <= cycle) begin
        void'(credit_ready.pop_front());
        top_credits++;
      end
      if (!in_frame && !pause && frames.size() != 0 && top_credits != 0) begin
        frame = frames.pop_front();
        top_credits--;
        frames_sent++;
        in_frame = 1'b1;
        pair = 0;
      end
      pause = 1'b0;
      if (in_frame) begin
        rx_in_valid <= 1'b1;
        rx_in_first <= pair == 0;
        rx_in_data <= frame.pair[pair];
        pair++;
        in_frame = pair != frame.pairs;
        pause = frame.pairs == 1;
      end else begin
        rx_in_valid <= 1'b0;
        rx_in_first <= 1'b0;
        rx_in_data <= 'x;
      end
      @(negedge clk);
    end
    rx_in_valid <= 1'b0;
    rx_in_first <= 1'b0;
    rx_in_data <= 'x;
    driving = 1'b0;
  endtask

  // OUTPUT CREDITS AND MONITOR
  int  out_credits;        // credit pulses given since reset
  int  out_started;        // lines started since reset
  int  out_returns [$];    // cycles at which a consumed line frees its slot
  int  stall_max = 0;
  int  lines_checked;
  int  latency_max;
  int  latency_min;
  int  collected;
  logic [511:0] out_line;
  logic [63:0]  out_header;

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_out_credit <= 1'b0;
      out_credits = 0;
      out_started = 0;
      collected = 0;
      out_returns.delete();
    end else begin
      if (rx_out_valid && rx_out_first) begin
        out_started++;
        if (out_started > out_credits) begin
          $error("line sent without a credit at cycle %0d", cycle);
          errors++;
        end
      end
      rx_out_credit <= 1'b0;
      if (out_credits < MERGE_LINE_CREDITS || (out_returns.size() != 0 && out_returns[0] <= cycle)) begin
        if (out_credits >= MERGE_LINE_CREDITS) void'(out_returns.pop_front());
        rx_out_credit <= 1'b1;
        out_credits++;
      end
      if (rx_out_valid) begin
        if (rx_out_first != (collected == 0)) begin
          $error("first flag out of step at cycle %0d", cycle);
          errors++;
        end
        out_line[CHUNK_BITS*collected +: CHUNK_BITS] = rx_out_data;
        out_header[CHUNK_HDR_BITS*collected +: CHUNK_HDR_BITS] = rx_out_header;
        collected++;
        if (collected == CHUNKS) begin
          line_t want;
          int    latency;
          collected = 0;
          out_returns.push_back(cycle + $urandom_range(stall_max));
          if (expected.size() == 0) begin
            $error("unexpected line at cycle %0d", cycle);
            errors++;
          end else begin
            want = expected.pop_front();
            latency = cycle - line_start_cycle.pop_front();
            if (latency > latency_max) latency_max = latency;
            if (latency < latency_min) latency_min = latency;
            if (want.line !== out_line || want.header !== out_header) begin
              $error("line %0d differs at cycle %0d\n  got  %h\n  want %h", lines_checked, cycle, out_line, want.line);
              errors++;
            end
            lines_checked++;
          end
        end
      end
    end
  end

  // COUNTERS
  int rx_hits;
  int rx_misses;

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_hits <= 0;
      rx_misses <= 0;
    end else begin
      rx_hits <= rx_hits + int'(hit_count);
      rx_misses <= rx_misses + int'(miss_count);
    end
  end

  // Cycles in which every frame slot is taken, the last frame waiting in the frame register.
  int slots_full;

  always @(posedge clk) begin
    if (rst_n && dut.frame_waiting) slots_full++;
  end

  // SEQUENCES
  task automatic wait_idle();
    while (driving || expected.size() != 0 || busy) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic check_counts(string step);
    if (rx_hits != far_hits || rx_misses != far_misses) begin
      $error("%s: counts %0d/%0d, far end %0d/%0d", step, rx_hits, rx_misses, far_hits, far_misses);
      errors++;
    end
  endtask

  task automatic start_after_reset();
    far_clear();
    far_hits = 0;
    far_misses = 0;
    frames_sent = 0;
    frames.delete();
    expected.delete();
    line_start_cycle.delete();
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (!clearing) begin
      $error("no clear walk after reset");
      errors++;
    end
    while (clearing) @(posedge clk);
    if (in_credits != 0) begin
      $error("credit returned during the clear walk");
      errors++;
    end
    repeat (RX_LINE_CREDITS + 2) @(posedge clk);
  endtask

  // Uncontended run of one line: checks the cycle count from the first input pair to the last
  // output chunk, which is the frame's pairs and CHUNKS + 3, and one more for a dictionary frame of
  // one pair.
  task automatic single(logic [511:0] line, int force_encoding);
    int expect_latency;
    latency_max = 0;
    latency_min = 1000;
    send_line(line, force_encoding);
    expect_latency = frames[$].pairs + CHUNKS + 3 + int'(frames[$].pairs == 1 && frames[$].encoding == ENC_DICT);
    drive_frames();
    wait_idle();
    if (latency_max != expect_latency) begin
      $error("encoding %0d: latency %0d, expected %0d", force_encoding, latency_max, expect_latency);
      errors++;
    end
  endtask

  // Lines a cycle at the output over a window that opens once the half is full.
  localparam int RATE_WARMUP = 60;
  localparam int RATE_WINDOW = 400;

  task automatic sustained_rate(string name, int pairs, real expect_rate);
    int  first;
    int  last;
    real rate;
    foreach (frames[f]) begin
      if (frames[f].pairs != pairs) begin
        $error("%s: frame %0d has %0d pairs", name, f, frames[f].pairs);
        errors++;
      end
    end
    fork
      drive_sustained();
      begin
        repeat (RATE_WARMUP) @(negedge clk);
        first = lines_checked;
        repeat (RATE_WINDOW) @(negedge clk);
        last = lines_checked;
        if (frames.size() == 0) begin
          $error("%s: the frames ran out inside the window", name);
          errors++;
        end
      end
    join
    wait_idle();
    rate = real'(last - first) / real'(RATE_WINDOW);
    $display("sustained rate, %s: %0.3f lines a cycle over %0d cycles", name, rate, RATE_WINDOW);
    if (rate < expect_rate) begin
      $error("%s: %0.3f lines a cycle, expected at least %0.3f", name, rate, expect_rate);
      errors++;
    end
  endtask

  initial begin
    logic [511:0] line;
    logic [511:0] other;
    logic [31:0]  w;
    logic [6:0]   set;
    int           walk_credits;

    start_after_reset();
    if (in_credits != RX_LINE_CREDITS) begin
      $error("%0d credits after the walk, expected %0d", in_credits, RX_LINE_CREDITS);
      errors++;
    end

    // frames of the reference model, from cleared banks. Its files are encoded for 4 lanes, and their
    // hits name sets of those lanes, so other lane counts skip them.
    if (LANES == 4) begin
      $readmemh("tests/cases/encodings.hex", cases);
      if ($isunknown(cases[0])) begin
        $error("tests/cases/encodings.hex not read");
        errors++;
      end
      for (int r = 0; r < $size(cases) && !(&cases[r]); r++) begin
        int words;
        words = int'(cases[r][599:592]);
        for (int i = 0; i < 16; i++) void'(far_lookup(i % LANES, cases[r][32*i +: 32]));
        frames.push_back(frame_of(cases[r][600 +: 608], words, cases[r][579:576]));
        expected.push_back('{cases[r][511:0], cases[r][575:512]});
        encoding_seen[cases[r][579:576]]++;
        model_lines++;
      end
      drive_frames();
      wait_idle();
      check_counts("reference frames");
    end else begin
      $display("reference model frames skipped: they are encoded for 4 lanes");
    end

    // one line of each encoding, uncontended
    single('0, ENC_ZERO);
    single({8{random_word(), random_word()}}, ENC_REPEAT);
    single(bdi_line(8, 1), ENC_B8D1);
    single(bdi_line(8, 2), ENC_B8D2);
    single(bdi_line(8, 4), ENC_B8D4);
    single(bdi_line(4, 1), ENC_B4D1);
    single(bdi_line(4, 2), ENC_B4D2);
    single(bdi_line(2, 1), ENC_B2D1);
    single(random_line(), ENC_RAW);
    line = random_line();
    single(line, ENC_RAW);
    single(line, ENC_DICT);
    other = random_line();
    line[511:96] = other[511:96];
    single(line, ENC_DICT);
    check_counts("single lines");

    // dictionary frames of a line just sent, whole and with one word changed, back to back
    line = random_line();
    send_line(line, ENC_RAW);
    send_line(line, ENC_DICT);
    for (int i = 0; i < 16; i += 3) begin
      other = line;
      other[32*i +: 32] = random_word();
      send_line(other, ENC_DICT);
    end
    drive_frames();
    wait_idle();
    check_counts("dictionary hits");

    // base-plus-delta line, then a dictionary hit in way 1 of a set that it wrote
    line = bdi_line(8, 1);
    w = line[32*12 +: 32];
    set = set_hash(w);
    other = random_line();
    other[31:0] = word_in_set(set);
    other[159:128] = word_in_set(set);
    send_line(other, ENC_RAW);
    send_line(line, ENC_B8D1);
    line[31:0] = other[159:128];
    send_line(line, ENC_DICT);
    drive_frames();
    wait_idle();

    // the same after a raw line, and short frames right behind long ones
    other = random_line();
    other[31:0] = word_in_set(7'd5);
    other[159:128] = word_in_set(7'd5);
    send_line(other, ENC_RAW);
    line = random_line();
    line[32*8 +: 32] = word_in_set(7'd5);
    send_line(line, ENC_RAW);
    line[31:0] = other[159:128];
    send_line(line, ENC_DICT);
    send_line(random_line(), ENC_RAW);
    send_line('0, ENC_ZERO);
    send_line({8{random_word(), random_word()}}, ENC_REPEAT);
    send_line(random_line(), ENC_RAW);
    send_line('0, ENC_ZERO);
    send_line('0, ENC_ZERO);
    drive_frames();
    wait_idle();
    check_counts("way-1 hits");

    // sustained rate with frames of up to 8 words, some of them dictionary hits on the line before
    for (int n = 0; n < 150; n++) begin
      case (n % 5)
        0: line = {8{random_word(), random_word()}};
        1: line = bdi_line(8, 1);
        2: line = bdi_line(8, 2);
        3: line = bdi_line(4, 1);
        default: line[31:0] = line[159:128];
      endcase
      send_line(line);
    end
    sustained_rate("frames of up to 8 words", (8 + PAIR_WORDS - 1) / PAIR_WORDS, 1.0 / CHUNKS);

    // and with raw frames, which take the line rate too
    for (int n = 0; n < 160; n++) send_line(random_line(), ENC_RAW);
    sustained_rate("raw frames", FRAME_PAIRS, 1.0 / CHUNKS);
    check_counts("sustained rate");

    // random traffic with output stalls
    gap_max = 2;
    stall_max = 12;
    for (int n = 0; n < 600; n++) begin
      if (n % 50 == 0) for (int i = 0; i < 16; i++) pool[i] = word_in_set(7'($urandom_range(3)));
      case ($urandom_range(9))
        0: send_line('0);
        1: send_line({8{random_word(), random_word()}});
        2: send_line(bdi_line(8, 1 << $urandom_range(2)));
        3: send_line(bdi_line(4, 1 << $urandom_range(1)));
        4: send_line(bdi_line(2, 1));
        5: send_line(random_line());
        default: send_line(pool_line($urandom_range(100)));
      endcase
      if (frames.size() > 20) drive_frames();
    end
    drive_frames();
    wait_idle();
    check_counts("random traffic");

    // clear walk, then traffic on the cleared banks
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    far_clear();
    repeat (3) @(posedge clk);
    if (!clearing) begin
      $error("clear did not start a walk");
      errors++;
    end

    // frames that arrive during the walk wait for its end, and their credits with them
    send_line(pool_line(50));
    send_line(random_line(), ENC_RAW);
    send_line('0, ENC_ZERO);
    send_line(pool_line(50));
    drive_frames();
    walk_credits = in_credits;
    while (clearing) @(posedge clk);
    if (in_credits != walk_credits) begin
      $error("credit returned during the clear walk");
      errors++;
    end
    for (int n = 0; n < 100; n++) send_line(pool_line(90));
    send_line('0, ENC_DICT);
    drive_frames();
    wait_idle();
    check_counts("after clear");

    // reset in mid-traffic
    for (int n = 0; n < 40; n++) send_line(pool_line(50));
    fork
      drive_frames();
      begin
        repeat (60) @(posedge clk);
      end
    join_any
    disable fork;
    rx_in_valid <= 1'b0;
    rx_in_first <= 1'b0;
    driving = 1'b0;
    start_after_reset();
    if (in_credits != RX_LINE_CREDITS) begin
      $error("%0d credits after the reset walk, expected %0d", in_credits, RX_LINE_CREDITS);
      errors++;
    end
    for (int n = 0; n < 100; n++) send_line(pool_line(80));
    drive_frames();
    wait_idle();
    check_counts("after reset");

    if (slots_full == 0) begin
      $error("the frame slots were never all taken");
      errors++;
    end

    $display("reference model frames %0d, cycles with every frame slot taken %0d", model_lines, slots_full);
    $display("lines %0d, mirror hits %0d, misses %0d, encodings zero %0d repeat %0d bdi %0d dict %0d raw %0d",
             lines_checked, rx_hits, rx_misses, encoding_seen[ENC_ZERO], encoding_seen[ENC_REPEAT],
             encoding_seen[ENC_B8D1] + encoding_seen[ENC_B8D2] + encoding_seen[ENC_B8D4]
             + encoding_seen[ENC_B4D1] + encoding_seen[ENC_B4D2] + encoding_seen[ENC_B2D1],
             encoding_seen[ENC_DICT], encoding_seen[ENC_RAW]);
    if (errors != 0) $fatal(1, "lce_slice_rx_tb FAIL: %0d errors", errors);
    $display("lce_slice_rx_tb PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "lce_slice_rx_tb FAIL: timeout");
  end

endmodule
