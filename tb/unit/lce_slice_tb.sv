// Unit testbench of the slice: its transmit frames are looped back into its own receive input.
module lce_slice_tb;
  import lce_pkg::*;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      tx_enable = 1'b1;
  logic                      tx_clear = 1'b0;
  logic                      rx_clear = 1'b0;
  logic                      tx_busy;
  logic                      rx_busy;
  logic                      tx_clearing;
  logic                      rx_clearing;
  logic [1:0]                counter_select = '0;
  logic [31:0]               counter_value;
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
  logic                      rx_in_valid = 1'b0;
  logic                      rx_in_first = 1'b0;
  logic [PAIR_BITS-1:0]      rx_in_data = '0;
  logic                      rx_in_credit;
  logic                      rx_out_valid;
  logic                      rx_out_first;
  logic [CHUNK_BITS-1:0]     rx_out_data;
  logic [CHUNK_HDR_BITS-1:0] rx_out_header;
  logic                      rx_out_credit = 1'b0;
  logic                      scan_en = 1'b0;
  logic [3:0]                scan_in = '0;
  logic [3:0]                scan_out;

  always #5 clk = ~clk;

  lce_slice dut (.*);

  int cycle;
  int errors;

  always @(posedge clk) cycle <= cycle + 1;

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

  function automatic logic [31:0] word_in_set(logic [6:0] set);
    logic [31:0] word;
    word = random_word();
    word[6:0] = word[6:0] ^ set_hash(word) ^ set;
    return word;
  endfunction

  logic [31:0] pool [16];

  // reference model records: line 511:0, header 575:512, frame words 599:592, frame from 600
  logic [1279:0] cases [128];

  function automatic logic [511:0] pool_line(int reuse);
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = ($urandom_range(99) < reuse) ? pool[$urandom_range(15)] : random_word();
    end
    return line;
  endfunction

  // TRANSMIT DRIVER
  typedef struct {
    logic [511:0] line;
    logic [63:0]  header;
  } line_t;

  line_t lines [$];
  line_t expected [$];
  int    tx_credits;
  int    tx_sent;
  int    gap_max;
  bit    driving;
  int    tx_start_cycle [$];

  always @(posedge clk) begin
    if (!rst_n) tx_credits <= 0;
    else tx_credits <= tx_credits + int'(tx_in_credit);
    if (rst_n && tx_in_valid && tx_in_first) tx_start_cycle.push_back(cycle);
  end

  task automatic send(logic [511:0] line);
    lines.push_back('{line, {random_word(), random_word()}});
  endtask

  task automatic drive_lines();
    line_t item;
    driving = 1'b1;
    while (lines.size() != 0) begin
      item = lines.pop_front();
      while (tx_credits == tx_sent) @(posedge clk);
      tx_sent++;
      expected.push_back(item);
      for (int c = 0; c < CHUNKS; c++) begin
        tx_in_valid <= 1'b1;
        tx_in_first <= c == 0;
        tx_in_data <= item.line[CHUNK_BITS*c +: CHUNK_BITS];
        tx_in_header <= item.header[CHUNK_HDR_BITS*c +: CHUNK_HDR_BITS];
        @(posedge clk);
      end
      tx_in_valid <= 1'b0;
      tx_in_first <= 1'b0;
      repeat ($urandom_range(gap_max)) @(posedge clk);
    end
    driving = 1'b0;
  endtask

  // PACKER AND RECEIVE BUFFER MODEL
  // Frames are taken from the transmit output as pairs under pair credits, kept as chunks,
  // and handed back to the receive input under line credits, with the slice number written
  // into the header.
  typedef struct {
    logic [CHUNK_BITS-1:0] chunk [FRAME_CHUNKS];
    int                    chunks;
  } frame_t;

  typedef struct {
    int           words;
    logic [CHUNK_BITS*FRAME_CHUNKS-1:0] frame;
  } model_frame_t;

  frame_t       frames [$];
  model_frame_t model_frames [$];
  int           model_checked;
  frame_t       building;
  int           building_words;
  int     frame_pair;
  int     pack_credits_given;
  int     pack_pairs_taken;
  int     pack_returns [$];
  int     tx_latency [$];
  int     encodings [$];
  int     stall_max;

  always @(posedge clk) begin
    if (!rst_n) begin
      tx_out_credit <= 1'b0;
      pack_credits_given = 0;
      pack_pairs_taken = 0;
      frame_pair = 0;
      pack_returns.delete();
    end else begin
      tx_out_credit <= 1'b0;
      if (pack_credits_given < PACK_PAIR_CREDITS
          || (pack_returns.size() != 0 && pack_returns[0] <= cycle)) begin
        if (pack_credits_given >= PACK_PAIR_CREDITS) void'(pack_returns.pop_front());
        tx_out_credit <= 1'b1;
        pack_credits_given++;
      end
      if (tx_out_valid) begin
        pack_pairs_taken++;
        if (pack_pairs_taken > pack_credits_given) begin
          $error("transmit pair without a credit at cycle %0d", cycle);
          errors++;
        end
        pack_returns.push_back(cycle + $urandom_range(stall_max));
        if (tx_out_first != (frame_pair == 0)) begin
          $error("transmit first flag out of step at cycle %0d", cycle);
          errors++;
        end
        if (tx_out_first) begin
          building.chunks = (int'(tx_out_words) + LANES - 1) / LANES;
          building_words = int'(tx_out_words);
          tx_latency.push_back(cycle - tx_start_cycle.pop_front());
          encodings.push_back(int'(tx_out_data[3:0]));
        end
        building.chunk[2*frame_pair] = tx_out_data[CHUNK_BITS-1:0];
        if (2 * frame_pair + 1 < building.chunks) begin
          building.chunk[2*frame_pair+1] = tx_out_data[PAIR_BITS-1:CHUNK_BITS];
        end
        frame_pair++;
        if (2 * frame_pair >= building.chunks && model_frames.size() != 0) begin
          model_frame_t want;
          want = model_frames.pop_front();
          model_checked++;
          for (int c = 0; c < building.chunks; c++) begin
            if (building.chunk[c] !== want.frame[CHUNK_BITS*c +: CHUNK_BITS] || building_words != want.words) begin
              $error("frame %0d differs from the reference model in chunk %0d", model_checked - 1, c);
              errors++;
              break;
            end
          end
        end
        if (2 * frame_pair >= building.chunks) begin
          building.chunk[0][6:4] = 3'd5;
          frames.push_back(building);
          frame_pair = 0;
        end
      end
    end
  end

  int  rx_credits;
  int  rx_sent;
  int  rx_start_cycle [$];

  always @(posedge clk) begin
    if (!rst_n) rx_credits <= 0;
    else rx_credits <= rx_credits + int'(rx_in_credit);
    if (rst_n && rx_in_valid && rx_in_first) rx_start_cycle.push_back(cycle);
  end

  initial begin
    frame_t frame;
    forever begin
      @(posedge clk);
      if (rst_n && frames.size() != 0 && rx_credits > rx_sent) begin
        frame = frames.pop_front();
        rx_sent++;
        for (int c = 0; c < frame.chunks; c += 2) begin
          rx_in_valid <= 1'b1;
          rx_in_first <= c == 0;
          rx_in_data[CHUNK_BITS-1:0] <= frame.chunk[c];
          rx_in_data[PAIR_BITS-1:CHUNK_BITS] <= c + 1 < frame.chunks ? frame.chunk[c + 1] : 'x;
          @(posedge clk);
        end
        rx_in_valid <= 1'b0;
        rx_in_first <= 1'b0;
      end
    end
  end

  // RECEIVE OUTPUT
  int  out_credits;
  int  out_started;
  int  out_returns [$];
  int  collected;
  int  lines_checked;
  int  rx_latency [$];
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
          $error("receive line without a credit at cycle %0d", cycle);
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
          $error("receive first flag out of step at cycle %0d", cycle);
          errors++;
        end
        out_line[CHUNK_BITS*collected +: CHUNK_BITS] = rx_out_data;
        out_header[CHUNK_HDR_BITS*collected +: CHUNK_HDR_BITS] = rx_out_header;
        collected++;
        if (collected == CHUNKS) begin
          line_t want;
          collected = 0;
          out_returns.push_back(cycle + $urandom_range(stall_max));
          rx_latency.push_back(cycle - rx_start_cycle.pop_front());
          if (expected.size() == 0) begin
            $error("unexpected line at cycle %0d", cycle);
            errors++;
          end else begin
            want = expected.pop_front();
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

  // SEQUENCES
  int lines_since_reset;

  task automatic run_lines();
    lines_since_reset += lines.size();
    drive_lines();
    while (expected.size() != 0 || tx_busy || rx_busy) @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  task automatic read_counter(logic [1:0] select, output logic [31:0] value);
    counter_select <= select;
    repeat (3) @(posedge clk);
    value = counter_value;
  endtask

  task automatic check_counters(string step);
    logic [31:0] tx_hits;
    logic [31:0] tx_misses;
    logic [31:0] rx_hits;
    logic [31:0] rx_misses;
    read_counter(2'd0, tx_hits);
    read_counter(2'd1, tx_misses);
    read_counter(2'd2, rx_hits);
    read_counter(2'd3, rx_misses);
    if (tx_hits != rx_hits || tx_misses != rx_misses || tx_hits + tx_misses != 32'(16 * lines_since_reset)) begin
      $error("%s: counters tx %0d/%0d rx %0d/%0d for %0d lines", step, tx_hits, tx_misses, rx_hits, rx_misses, lines_since_reset);
      errors++;
    end
  endtask

  task automatic wait_clear_walks();
    repeat (2) @(posedge clk);
    if (!tx_clearing || !rx_clearing) begin
      $error("clearing not reported: tx %0b rx %0b", tx_clearing, rx_clearing);
      errors++;
    end
    while (tx_clearing || rx_clearing) @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  task automatic expect_encodings(string step, int first, int second, int third);
    int got [3];
    for (int i = 0; i < 3; i++) got[i] = encodings[encodings.size() - 3 + i];
    if (got[0] != first || got[1] != second || got[2] != third) begin
      $error("%s: encodings %0d %0d %0d, expected %0d %0d %0d", step, got[0], got[1], got[2], first, second, third);
      errors++;
    end
  endtask

  int tx_edges;

  always @(posedge dut.tx_clock) tx_edges++;

  initial begin
    logic [511:0] line;
    logic [511:0] other;
    logic [511:0] before_flush [4];
    int           edges;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait_clear_walks();
    if (tx_credits != TX_LINE_CREDITS || rx_credits != RX_LINE_CREDITS) begin
      $error("credits after reset: tx %0d rx %0d", tx_credits, rx_credits);
      errors++;
    end

    // lines of the reference model, from cleared banks
    $readmemh("tests/cases/encodings.hex", cases);
    if ($isunknown(cases[0])) begin
      $error("tests/cases/encodings.hex not read");
      errors++;
    end
    // The case file's frames come from a 4-lane dictionary, so at 2 lanes only its lines are used.
    for (int r = 0; r < $size(cases) && !(&cases[r]); r++) begin
      lines.push_back('{cases[r][511:0], cases[r][575:512]});
      if (LANES == 4) model_frames.push_back('{int'(cases[r][599:592]), (CHUNK_BITS*FRAME_CHUNKS)'(cases[r][1207:600])});
    end
    run_lines();
    if ((LANES == 4 && model_checked == 0) || model_frames.size() != 0) begin
      $error("%0d reference frames checked, %0d left", model_checked, model_frames.size());
      errors++;
    end

    // one line of each kind, uncontended
    tx_latency.delete();
    rx_latency.delete();
    send('0);
    send({8{random_word(), random_word()}});
    send(bdi_line(8, 1));
    send(bdi_line(4, 2));
    send(bdi_line(2, 1));
    send(random_line());
    line = random_line();
    send(line);
    send(line);
    gap_max = 30;
    run_lines();
    $display("latency, first input chunk to first frame chunk (transmit): %p", tx_latency);
    $display("latency, first frame chunk to last line chunk (receive): %p", rx_latency);

    // base-plus-delta line, then a dictionary hit in way 1 of a set that it wrote
    gap_max = 0;
    line = bdi_line(8, 1);
    other = random_line();
    other[31:0] = word_in_set(set_hash(line[32*12 +: 32]));
    other[159:128] = word_in_set(set_hash(line[32*12 +: 32]));
    send(other);
    send(line);
    line[31:0] = other[159:128];
    send(line);
    run_lines();
    expect_encodings("after base-plus-delta", ENC_RAW, ENC_B8D1, ENC_DICT);

    // the same after a raw line
    other = random_line();
    other[31:0] = word_in_set(7'd9);
    other[159:128] = word_in_set(7'd9);
    send(other);
    line = random_line();
    line[32*8 +: 32] = word_in_set(7'd9);
    send(line);
    line[31:0] = other[159:128];
    send(line);
    run_lines();
    expect_encodings("after raw", ENC_RAW, ENC_RAW, ENC_DICT);
    check_counters("directed lines");

    // random traffic with stalls on both outputs
    gap_max = 2;
    stall_max = 10;
    for (int n = 0; n < 400; n++) begin
      if (n % 40 == 0) for (int i = 0; i < 16; i++) pool[i] = word_in_set(7'($urandom_range(3)));
      case ($urandom_range(7))
        0: send('0);
        1: send({8{random_word(), random_word()}});
        2: send(bdi_line(8, 1 << $urandom_range(2)));
        3: send(bdi_line(4, 1 << $urandom_range(1)));
        4: send(random_line());
        default: send(pool_line($urandom_range(100)));
      endcase
    end
    run_lines();
    check_counters("random traffic");

    // clear walks of both halves
    stall_max = 0;
    for (int i = 0; i < 4; i++) begin
      before_flush[i] = pool_line(100);
      send(before_flush[i]);
    end
    run_lines();
    tx_clear <= 1'b1;
    rx_clear <= 1'b1;
    @(posedge clk);
    tx_clear <= 1'b0;
    rx_clear <= 1'b0;
    wait_clear_walks();
    for (int i = 0; i < 4; i++) send(before_flush[i]);
    run_lines();
    check_counters("after clear walks");

    // disabled slice: flushed while gated, then enabled again
    for (int i = 0; i < 4; i++) begin
      before_flush[i] = pool_line(100);
      send(before_flush[i]);
    end
    run_lines();
    tx_enable <= 1'b0;
    repeat (10) @(posedge clk);
    edges = tx_edges;
    repeat (50) @(posedge clk);
    if (tx_edges != edges) begin
      $error("transmit clock runs while disabled");
      errors++;
    end
    tx_clear <= 1'b1;
    rx_clear <= 1'b1;
    @(posedge clk);
    tx_clear <= 1'b0;
    rx_clear <= 1'b0;
    wait_clear_walks();
    if (tx_edges - edges < SETS) begin
      $error("transmit walk got %0d edges", tx_edges - edges);
      errors++;
    end
    edges = tx_edges;
    repeat (50) @(posedge clk);
    if (tx_edges != edges) begin
      $error("transmit clock runs after the walk");
      errors++;
    end
    tx_enable <= 1'b1;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 4; i++) send(before_flush[i]);
    run_lines();
    check_counters("after the disabled flush");

    // reset while disabled: the walk and every initial credit still complete
    tx_enable <= 1'b0;
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait_clear_walks();
    repeat (20) @(posedge clk);
    if (tx_credits != TX_LINE_CREDITS || rx_credits != RX_LINE_CREDITS || tx_in_credit) begin
      $error("credits after a reset while disabled: tx %0d rx %0d", tx_credits, rx_credits);
      errors++;
    end
    tx_sent = 0;
    rx_sent = 0;
    lines_since_reset = 0;
    tx_enable <= 1'b1;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 20; i++) send(pool_line(80));
    run_lines();
    check_counters("after a reset while disabled");

    $display("lines %0d, of them %0d checked against the reference frames", lines_checked, model_checked);
    if (errors != 0) $fatal(1, "lce_slice_tb FAIL: %0d errors", errors);
    $display("lce_slice_tb PASS");
    $finish;
  end

  initial begin
    #3000000;
    $fatal(1, "lce_slice_tb FAIL: timeout");
  end

endmodule
