// Unit testbench of the transmit half against a behavioural model of both encoders and the frame.
module lce_slice_tx_tb;
  import lce_pkg::*;

  localparam int STREAM_LINES = 3000;
  localparam int CASES = 1000;                 // room for the records of the case file
  localparam int FIRST_LATENCY = CHUNKS + 5;  // first chunk in to first chunk out, without contention

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      clear = 1'b0;
  logic                      clearing;
  logic                      busy;
  logic                      tx_in_valid = 1'b0;
  logic                      tx_in_first = 1'b0;
  logic [CHUNK_BITS-1:0]     tx_in_data = '0;
  logic [CHUNK_HDR_BITS-1:0] tx_in_header = '0;
  logic                      tx_in_credit;
  logic                      tx_out_valid;
  logic                      tx_out_first;
  logic [4:0]                tx_out_words;
  logic [PAIR_BITS-1:0]      tx_out_data;
  logic                      tx_out_credit = 1'b0;
  logic [2:0]                hit_count;
  logic [2:0]                miss_count;

  lce_slice_tx dut (.*);

  always #1 clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // DICTIONARY MODEL
  logic [31:0] bank_way0 [LANES][SETS];
  logic [31:0] bank_way1 [LANES][SETS];
  longint      model_hits = 0;
  longint      model_misses = 0;

  task automatic clear_banks();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < SETS; s++) begin
        bank_way0[lane][s] = '0;
        bank_way1[lane][s] = '0;
      end
    end
  endtask

  // FRAME MODEL
  class frame_t;
    int          encoding;
    int          length;
    int          words;
    logic [31:0] data [FRAME_PAIRS*2*LANES];
    int          sent_cycle;
    int          pairs;
  endclass

  int encoding_seen [16];
  int ties_seen = 0;

  function automatic logic [7:0] line_byte(input logic [LINE_BITS-1:0] line, input int b);
    return line[8*b +: 8];
  endfunction

  // element j of k bytes, as an unsigned value
  function automatic logic [63:0] element(input logic [LINE_BITS-1:0] line, input int k, input int j);
    logic [63:0] value;
    value = '0;
    for (int b = 0; b < k; b++) begin
      value[8*b +: 8] = line_byte(line, k*j + b);
    end
    return value;
  endfunction

  function automatic bit form_fits(input logic [LINE_BITS-1:0] line, input int k, input int d);
    logic [63:0] mask;
    logic [63:0] delta;
    longint      signed_delta;
    mask = k == 8 ? '1 : (64'd1 << (8*k)) - 1;
    for (int j = 0; j < 64 / k; j++) begin
      delta = (element(line, k, j) - element(line, k, 0)) & mask;
      // sign-extend from k bytes
      signed_delta = k == 8 ? longint'(delta) : longint'(delta << (64 - 8*k)) >>> (64 - 8*k);
      if (signed_delta < -(longint'(1) << (8*d - 1)) || signed_delta >= (longint'(1) << (8*d - 1))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic frame_t encode(input logic [LINE_BITS-1:0] line, input logic [63:0] header);
    frame_t      frame;
    logic [7:0]  payload [$];
    logic [7:0]  codes [$];
    logic [15:0] mask;
    int          dict_length;
    int          best_code;
    int          best_length;
    int          k_of [9];
    int          d_of [9];
    int          length_of [9];
    logic [7:0]  bytes [80];

    frame = new();

    // dictionary, every word in lane order
    mask = '0;
    for (int i = 0; i < 16; i++) begin
      int          lane;
      logic [31:0] word;
      logic [6:0]  set;
      lane = i % LANES;
      word = line[32*i +: 32];
      set = set_hash(word);
      if (word == bank_way0[lane][set]) begin
        mask[i] = 1'b1;
        codes.push_back({1'b0, set});
        model_hits++;
      end else if (word == bank_way1[lane][set]) begin
        mask[i] = 1'b1;
        codes.push_back({1'b1, set});
        bank_way1[lane][set] = bank_way0[lane][set];
        bank_way0[lane][set] = word;
        model_hits++;
      end else begin
        for (int b = 0; b < 4; b++) codes.push_back(word[8*b +: 8]);
        bank_way1[lane][set] = bank_way0[lane][set];
        bank_way0[lane][set] = word;
        model_misses++;
      end
    end
    dict_length = 2 + codes.size();

    // base-plus-delta, shortest applicable form
    k_of = '{0, 0, 0, 8, 8, 8, 4, 4, 2};
    d_of = '{0, 0, 0, 1, 2, 4, 1, 2, 1};
    length_of = '{0, 0, 8, 15, 22, 36, 19, 34, 33};
    best_code = 0;
    best_length = 64;
    if (line == '0) begin
      best_code = 1;
      best_length = 0;
    end else begin
      bit repeated;
      repeated = 1'b1;
      for (int j = 1; j < 8; j++) begin
        if (element(line, 8, j) != element(line, 8, 0)) repeated = 1'b0;
      end
      if (repeated) begin
        best_code = 2;
        best_length = 8;
      end
      for (int code = 3; code <= 8; code++) begin
        if (length_of[code] < best_length && form_fits(line, k_of[code], d_of[code])) begin
          best_code = code;
          best_length = length_of[code];
        end
      end
    end

    // selection
    if (best_code != 0 && best_length == dict_length) begin
      ties_seen++;
    end
    if (best_code != 0 && best_length <= dict_length) begin
      frame.encoding = best_code;
      frame.length = best_length;
    end else if (dict_length >= 64) begin
      frame.encoding = 10;
      frame.length = 64;
    end else begin
      frame.encoding = 9;
      frame.length = dict_length;
    end
    encoding_seen[frame.encoding]++;

    // payload
    case (frame.encoding)
      1: ;
      2: for (int b = 0; b < 8; b++) payload.push_back(line_byte(line, b));
      3, 4, 5, 6, 7, 8: begin
        int k;
        int d;
        k = k_of[frame.encoding];
        d = d_of[frame.encoding];
        for (int b = 0; b < k; b++) payload.push_back(line_byte(line, b));
        for (int j = 1; j < 64 / k; j++) begin
          logic [63:0] delta;
          delta = element(line, k, j) - element(line, k, 0);
          for (int b = 0; b < d; b++) payload.push_back(delta[8*b +: 8]);
        end
      end
      9: begin
        payload.push_back(mask[7:0]);
        payload.push_back(mask[15:8]);
        foreach (codes[c]) payload.push_back(codes[c]);
      end
      default: for (int b = 0; b < 64; b++) payload.push_back(line_byte(line, b));
    endcase
    if (payload.size() != frame.length) begin
      $error("model: payload of %0d bytes for length %0d", payload.size(), frame.length);
    end

    // frame bytes
    foreach (bytes[b]) bytes[b] = '0;
    {bytes[1], bytes[0]} = {2'b00, 7'(frame.length), 3'b000, 4'(frame.encoding)};
    for (int b = 0; b < 8; b++) bytes[2 + b] = header[8*b +: 8];
    foreach (payload[b]) bytes[10 + b] = payload[b];
    frame.words = (111 + 8 * frame.length) / 32;
    frame.pairs = (frame.words + 2 * LANES - 1) / (2 * LANES);
    foreach (frame.data[w]) begin
      frame.data[w] = w < frame.words ? {bytes[4*w+3], bytes[4*w+2], bytes[4*w+1], bytes[4*w]} : '0;
    end
    return frame;
  endfunction

  // LINE GENERATORS
  typedef enum int {GEN_ZERO, GEN_REPEAT, GEN_BDI, GEN_DICT, GEN_SAME_SET, GEN_RANDOM, GEN_KINDS} kind_t;

  logic [31:0] dict_pool [8];
  logic [31:0] same_set_pool [3];

  function automatic logic [31:0] word_in_set(input logic [6:0] set);
    logic [31:0] word;
    word = $urandom;
    word[6:0] = set ^ word[13:7] ^ word[20:14] ^ word[27:21] ^ {3'b000, word[31:28]};
    return word;
  endfunction

  task automatic refresh_pools();
    logic [6:0] set;
    foreach (dict_pool[i]) dict_pool[i] = $urandom;
    set = 7'($urandom);
    foreach (same_set_pool[i]) same_set_pool[i] = word_in_set(set);
  endtask

  function automatic logic [LINE_BITS-1:0] make_bdi(input int k, input int d, input logic [63:0] base);
    logic [LINE_BITS-1:0] line;
    for (int j = 0; j < 64 / k; j++) begin
      logic [63:0] delta;
      logic [63:0] value;
      int          pick;
      pick = $urandom_range(0, 5);
      delta = {$urandom, $urandom};
      delta = longint'(delta << (64 - 8*d)) >>> (64 - 8*d);
      if (pick == 0) delta = -(64'd1 << (8*d - 1));
      if (pick == 1) delta = (64'd1 << (8*d - 1)) - 1;
      if (j == 0) delta = '0;
      value = base + delta;
      for (int b = 0; b < k; b++) line[8*(k*j + b) +: 8] = value[8*b +: 8];
    end
    return line;
  endfunction

  function automatic logic [LINE_BITS-1:0] make_line(input kind_t kind);
    logic [LINE_BITS-1:0] line;
    int                   form;
    for (int i = 0; i < 16; i++) line[32*i +: 32] = $urandom;
    case (kind)
      GEN_ZERO: line = '0;
      GEN_REPEAT: begin
        logic [63:0] value;
        value = {$urandom, $urandom};
        for (int j = 0; j < 8; j++) line[64*j +: 64] = value;
      end
      GEN_BDI: begin
        form = $urandom_range(0, 5);
        case (form)
          0: line = make_bdi(8, 1, {$urandom, $urandom});
          1: line = make_bdi(8, 2, {$urandom, $urandom});
          2: line = make_bdi(8, 4, {$urandom, $urandom});
          3: line = make_bdi(4, 1, {$urandom, $urandom});
          4: line = make_bdi(4, 2, {$urandom, $urandom});
          default: line = make_bdi(2, 1, {$urandom, $urandom});
        endcase
      end
      GEN_DICT: begin
        for (int i = 0; i < 16; i++) begin
          if ($urandom_range(0, 5) != 0) line[32*i +: 32] = dict_pool[$urandom_range(0, 7)];
        end
      end
      GEN_SAME_SET: begin
        for (int i = 0; i < 16; i++) begin
          if ($urandom_range(0, 3) != 0) line[32*i +: 32] = same_set_pool[$urandom_range(0, 2)];
          else line[32*i +: 32] = word_in_set(set_hash(same_set_pool[0]));
        end
      end
      default: ;
    endcase
    return line;
  endfunction

  // SENDER
  int     credits_received = 0;
  int     credits_used = 0;
  int     lines_sent = 0;
  frame_t expected [$];

  always @(posedge clk) begin
    if (rst_n && tx_in_credit) begin
      credits_received <= credits_received + 1;
      if (credits_received + 1 - credits_used > TX_LINE_CREDITS) fail("more line credits than the slice holds");
      if (clearing) fail("line credit during a clear walk");
    end
  end

  task automatic send_line(input logic [LINE_BITS-1:0] line, input logic [63:0] header);
    frame_t frame;
    int     waited;
    waited = 0;
    while (credits_received == credits_used) begin
      @(negedge clk);
      waited++;
      if (waited == 2000) $fatal(1, "lce_slice_tx_tb FAIL: cycle %0d: no line credit for %0d cycles", cycle, waited);
    end
    credits_used++;
    frame = encode(line, header);
    frame.sent_cycle = cycle;
    expected.push_back(frame);
    for (int k = 0; k < CHUNKS; k++) begin
      tx_in_valid = 1'b1;
      tx_in_first = k == 0;
      tx_in_data = line[CHUNK_BITS*k +: CHUNK_BITS];
      tx_in_header = header[CHUNK_HDR_BITS*k +: CHUNK_HDR_BITS];
      @(negedge clk);
    end
    tx_in_valid = 1'b0;
    tx_in_data = {CHUNK_BITS/32{$urandom}};
    lines_sent++;
  endtask

  task automatic send_random(input int gap);
    kind_t kind;
    kind = kind_t'($urandom_range(0, GEN_KINDS - 1));
    send_line(make_line(kind), {$urandom, $urandom});
    repeat ($urandom_range(0, gap)) @(negedge clk);
  endtask

  // PACKER MODEL
  // Pair credits are returned after a random delay, or held back while the packer stalls.
  // At full rate they are returned as the packer's queue returns them with the link ready: a
  // pair enters a queue head in the cycle after it arrives, but no earlier than the cycle in
  // which the pair two before it leaves the heads, three cycles after that one arrived, and
  // the packer's credit register adds a cycle.
  int  pair_credits_given = 0;
  int  pairs_received = 0;
  int  credit_delay = 0;
  bit  packer_stalled = 1'b0;
  int  return_delay_max = 3;
  bit  packer_full_rate = 1'b0;
  int  head_fill_last = -100;
  int  arrival_last = -100;
  int  arrival_before = -100;
  int  credit_due [$];

  always @(posedge clk) begin
    if (rst_n && tx_out_valid && packer_full_rate) begin
      int fill;
      fill = cycle + 1;
      if (fill < head_fill_last + 1) fill = head_fill_last + 1;
      if (fill < arrival_before + 4) fill = arrival_before + 4;
      head_fill_last = fill;
      arrival_before = arrival_last;
      arrival_last = cycle;
      credit_due.push_back(fill + 1);
    end
  end

  always @(negedge clk) begin
    tx_out_credit = 1'b0;
    if (packer_full_rate) begin
      if (credit_due.size() > 0 && credit_due[0] == cycle) begin
        void'(credit_due.pop_front());
        tx_out_credit = 1'b1;
        pair_credits_given++;
      end
    end else if (rst_n && !packer_stalled && PACK_PAIR_CREDITS + pairs_received > pair_credits_given) begin
      if (credit_delay > 0) begin
        credit_delay--;
      end else begin
        tx_out_credit = 1'b1;
        pair_credits_given++;
        credit_delay = $urandom_range(0, return_delay_max);
      end
    end
  end

  // MONITOR
  frame_t current;
  int     pair_index = 0;
  bit     in_frame = 1'b0;
  int     frames_checked = 0;
  int     latency_first_min = 1000;
  int     latency_first_max = 0;
  int     latency_last_max = 0;
  longint counted_hits = 0;
  longint counted_misses = 0;
  int     frame_starts [$];
  int     rate_words [$];

  always @(posedge clk) begin
    if (rst_n) begin
      counted_hits <= counted_hits + hit_count;
      counted_misses <= counted_misses + miss_count;
    end
    if (rst_n && ((expected.size() > 0 && cycle >= expected[0].sent_cycle + 2) || in_frame) && !busy) begin
      fail("busy low while a line is inside");
    end
    if (rst_n && tx_out_valid) begin
      pairs_received++;
      if (pairs_received > pair_credits_given) fail("pair sent without a packer credit");
      if (tx_out_first) begin
        frame_starts.push_back(cycle);
        if (in_frame) fail("frame started inside another frame");
        if (expected.size() == 0) begin
          fail("frame without a line");
        end else begin
          current = expected.pop_front();
          in_frame = 1'b1;
          pair_index = 0;
          rate_words.push_back(current.words);
          if (tx_out_words != 5'(current.words)) begin
            fail($sformatf("frame %0d: %0d words, expected %0d (encoding %0d)",
                           frames_checked, tx_out_words, current.words, current.encoding));
          end
          if (cycle - current.sent_cycle < latency_first_min) latency_first_min = cycle - current.sent_cycle;
          if (cycle - current.sent_cycle > latency_first_max) latency_first_max = cycle - current.sent_cycle;
        end
      end else if (!in_frame) begin
        fail("pair outside a frame");
      end
      if (in_frame) begin
        for (int lane = 0; lane < 2 * LANES; lane++) begin
          logic [31:0] want;
          want = current.data[2*LANES*pair_index + lane];
          if (tx_out_data[32*lane +: 32] !== want) begin
            fail($sformatf("frame %0d (encoding %0d, %0d words) word %0d: %h, expected %h",
                           frames_checked, current.encoding, current.words, 2*LANES*pair_index + lane,
                           tx_out_data[32*lane +: 32], want));
          end
        end
        pair_index++;
        if (pair_index == current.pairs) begin
          in_frame = 1'b0;
          frames_checked++;
          if (cycle - current.sent_cycle > latency_last_max) latency_last_max = cycle - current.sent_cycle;
        end
      end
    end else if (rst_n && in_frame) begin
      fail("gap inside a frame");
    end
  end

  // FULL RATE
  // Fresh random words miss, and a word repeated eight words later hits in its own lane, so
  // a line of m misses and 16 - m hits gives a dictionary frame of 2 + 4m + (16 - m) bytes.
  function automatic logic [LINE_BITS-1:0] make_misses(input int misses);
    logic [LINE_BITS-1:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = i < misses ? $urandom : line[32*(i-8) +: 32];
    end
    return line;
  endfunction

  // The slice gets a line every CHUNKS cycles and must send a frame as often. The frames
  // after the first twenty are timed, so that the buffer has settled.
  task automatic rate_check(input string name, input int misses_low, input int misses_high);
    int lines;
    int first;
    int last;
    int words_low;
    int words_high;
    real interval;
    wait_idle();
    repeat (20) @(negedge clk);
    if (pair_credits_given - pairs_received != PACK_PAIR_CREDITS) fail("packer credits not all back before the rate run");
    packer_full_rate = 1'b1;
    frame_starts.delete();
    rate_words.delete();
    lines = 100;
    for (int n = 0; n < lines; n++) begin
      send_line(make_misses(misses_low + n % (misses_high - misses_low + 1)), {$urandom, $urandom});
    end
    wait_idle();
    first = frame_starts[20];
    last = frame_starts[lines - 1];
    interval = real'(last - first) / real'(lines - 1 - 20);
    words_low = 19;
    words_high = 0;
    foreach (rate_words[n]) begin
      if (rate_words[n] < words_low) words_low = rate_words[n];
      if (rate_words[n] > words_high) words_high = rate_words[n];
    end
    $display("full rate, %s frames (%0d to %0d words): a line every %0.2f cycles, %0d expected",
             name, words_low, words_high, interval, CHUNKS);
    if (last - first > (lines - 1 - 20) * CHUNKS) begin
      fail($sformatf("%s frames at a line every %0.2f cycles, slower than one every %0d", name, interval, CHUNKS));
    end
    repeat (20) @(negedge clk);
    packer_full_rate = 1'b0;
  endtask

  // SEQUENCE
  task automatic wait_idle();
    int limit;
    limit = 0;
    while ((expected.size() != 0 || in_frame || busy) && limit < 5000) begin
      @(negedge clk);
      limit++;
    end
    if (limit == 5000) fail("transmit half did not drain");
  endtask

  task automatic clear_walk();
    int walk;
    wait_idle();
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    clear_banks();
    walk = 0;
    repeat (2) @(negedge clk);
    while (clearing) begin
      @(negedge clk);
      walk++;
    end
    if (walk < SETS - 2 || walk > SETS + 2) fail($sformatf("clear walk of %0d cycles", walk));
  endtask

  initial begin
    int walk;
    clear_banks();
    repeat (4) @(negedge clk);
    if ($isunknown({clearing, busy, tx_in_credit, tx_out_valid, tx_out_first, tx_out_words, hit_count, miss_count})) begin
      fail("control output unknown in reset");
    end
    rst_n = 1'b1;

    // walk after reset, then the line credits
    walk = 0;
    @(negedge clk);
    while (clearing) begin
      if (credits_received != 0) fail("line credit before the walk ended");
      @(negedge clk);
      walk++;
    end
    repeat (TX_LINE_CREDITS + 2) @(negedge clk);
    if (credits_received != TX_LINE_CREDITS) fail($sformatf("%0d line credits after reset", credits_received));

    // the reference model's cases, from a cleared dictionary; the case file holds the frames
    // of a 4-lane dictionary, so at 2 lanes only its lines are used
    begin
      logic [1279:0] cases [CASES];
      int            count;
      $readmemh("tests/cases/encodings.hex", cases);
      count = 0;
      while (count < CASES && cases[count] !== '1) begin
        frame_t frame;
        frame = encode(cases[count][511:0], cases[count][575:512]);
        encoding_seen[frame.encoding]--;
        if (LANES != 4) begin
          count++;
          continue;
        end
        if (frame.encoding != int'(cases[count][583:576]) || frame.words != int'(cases[count][599:592])) begin
          fail($sformatf("case %0d: model gives encoding %0d in %0d words, the case file %0d in %0d",
                         count, frame.encoding, frame.words, cases[count][583:576], cases[count][599:592]));
        end
        for (int w = 0; w < FRAME_CHUNKS * LANES; w++) begin
          if (frame.data[w] !== cases[count][600 + 32*w +: 32]) begin
            fail($sformatf("case %0d word %0d: model %h, case file %h", count, w, frame.data[w],
                           cases[count][600 + 32*w +: 32]));
          end
        end
        count++;
      end
      clear_banks();
      model_hits = 0;
      model_misses = 0;
      for (int n = 0; n < count; n++) begin
        send_line(cases[n][511:0], cases[n][575:512]);
      end
      wait_idle();
      if (count == 0) fail("no cases read");
      $display("cases: %0d lines of the case file", count);
    end

    // a raw frame first in every slot, whose padding must not come from reset
    for (int n = 0; n < TX_LINE_CREDITS; n++) begin
      send_line(make_line(GEN_RANDOM), {$urandom, $urandom});
    end
    wait_idle();

    // one line at a time, every kind, for the latency
    refresh_pools();
    return_delay_max = 0;
    latency_first_min = 1000;
    latency_first_max = 0;
    latency_last_max = 0;
    for (int n = 0; n < 60; n++) begin
      send_random(0);
      wait_idle();
    end
    if (latency_first_max != FIRST_LATENCY || latency_first_min != FIRST_LATENCY) begin
      fail($sformatf("uncontended first-chunk latency %0d to %0d, expected %0d",
                     latency_first_min, latency_first_max, FIRST_LATENCY));
    end
    $display("latency: first chunk %0d cycles, last pair at most %0d cycles", latency_first_max, latency_last_max);

    // a line sent again with some words changed, so that the dictionary ties with
    // B2D1 (11 hits, 33 bytes) or with B8D4 (10 hits, 36 bytes)
    for (int n = 0; n < 40; n++) begin
      logic [LINE_BITS-1:0] line;
      logic [LINE_BITS-1:0] changed;
      logic [63:0]          base;
      bit                   wide;
      wide = n % 2 == 1;
      base = {$urandom, $urandom};
      line = wide ? make_bdi(8, 4, base) : make_bdi(2, 1, base);
      changed = wide ? make_bdi(8, 4, base) : make_bdi(2, 1, base);
      for (int i = 0; i < 16; i++) begin
        if (i == 0 || i > (wide ? 7 : 5)) changed[32*i +: 32] = line[32*i +: 32];
      end
      send_line(line, {$urandom, $urandom});
      send_line(changed, {$urandom, $urandom});
    end

    // back-to-back lines with same-set words
    for (int n = 0; n < 200; n++) begin
      send_line(make_line($urandom_range(0, 1) ? GEN_SAME_SET : GEN_DICT), {$urandom, $urandom});
    end

    // a mixed stream with random credit returns
    return_delay_max = 3;
    for (int n = 0; n < STREAM_LINES; n++) begin
      if (n % 500 == 0) refresh_pools();
      send_random(n % 3 == 0 ? 4 : 0);
    end

    // one line every CHUNKS cycles with 13-word frames, and with 17- to 19-word frames
    rate_check("13-word", 8, 8);
    rate_check("17- to 19-word", 13, 16);

    // the packer stalls with a full set of pair credits in the slice, so as many raw frames
    // leave as the credits cover, and the buffer then holds a raw frame per line credit
    wait_idle();
    repeat (50) @(negedge clk);
    packer_stalled = 1'b1;
    begin
      int pairs_before;
      pairs_before = pairs_received;
      for (int n = 0; n < TX_LINE_CREDITS + PACK_PAIR_CREDITS / FRAME_PAIRS; n++) begin
        send_line(make_line(GEN_RANDOM), {$urandom, $urandom});
      end
      repeat (100) @(negedge clk);
      if (credits_received != credits_used) fail("line credit returned while the buffer was full");
      if (pairs_received - pairs_before != PACK_PAIR_CREDITS / FRAME_PAIRS * FRAME_PAIRS) fail("pairs sent beyond the packer credits");
      if (expected.size() != TX_LINE_CREDITS) fail("buffer does not hold a raw frame per line credit");
    end
    packer_stalled = 1'b0;
    wait_idle();

    // clear, then lines that would have hit the old contents
    clear_walk();
    for (int n = 0; n < 300; n++) begin
      send_random(2);
    end
    wait_idle();
    repeat (20) @(negedge clk);

    // FINAL CHECKS
    if (busy) fail("busy after draining");
    if (credits_received - credits_used != TX_LINE_CREDITS) fail("line credits lost or gained");
    if (counted_hits != model_hits || counted_misses != model_misses) begin
      fail($sformatf("counted %0d hits and %0d misses, expected %0d and %0d",
                     counted_hits, counted_misses, model_hits, model_misses));
    end
    for (int code = 1; code <= 10; code++) begin
      if (encoding_seen[code] == 0) fail($sformatf("encoding %0d never chosen", code));
    end
    if (ties_seen == 0) fail("no tie between the encoders");
    if (errors != 0) begin
      $fatal(1, "lce_slice_tx_tb FAIL: %0d errors, %0d frames checked", errors, frames_checked);
    end
    $display("lce_slice_tx_tb PASS: %0d lines, %0d frames, %0d hits, %0d misses, %0d ties",
             lines_sent, frames_checked, model_hits, model_misses, ties_seen);
    for (int code = 1; code <= 10; code++) begin
      $display("  encoding %0d: %0d frames", code, encoding_seen[code]);
    end
    $finish;
  end

endmodule
