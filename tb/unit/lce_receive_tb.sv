// Unit testbench of the receive path, with behavioural slices, far-end packer and mesh stops.
`timescale 1ns / 1ps
module lce_receive_tb;
  import lce_pkg::*;

  localparam int MAX_WORDS = 19;
  localparam int PAIR_WORDS = 2 * LANES;
  localparam int SLICE_DELAY = 5;      // last input pair to first output chunk of a slice stand-in
  localparam int TOP_LATENCY = 8;      // receive cycles spent in the top

  // CLOCK, RESET AND CYCLE COUNT
  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic                              link_rx_valid;
  logic                              link_rx_ready;
  logic [FLIT_BITS-1:0]              link_rx_data;
  logic [4:0]                        link_rx_start;
  logic                              link_rx_flush;
  logic [PORTS-1:0]                  mesh_rx_valid;
  logic [PORTS*BEAT_BITS-1:0]        mesh_rx_data;
  logic [PORTS*MSG_HDR_BITS-1:0]     mesh_rx_header;
  logic [PORTS-1:0]                  mesh_rx_credit;
  logic [SLICES-1:0]                 slice_rx_in_valid;
  logic [SLICES-1:0]                 slice_rx_in_first;
  logic [SLICES*PAIR_BITS-1:0]       slice_rx_in_data;
  logic [SLICES-1:0]                 slice_rx_in_credit;
  logic [SLICES-1:0]                 slice_rx_out_valid;
  logic [SLICES-1:0]                 slice_rx_out_first;
  logic [SLICES*CHUNK_BITS-1:0]      slice_rx_out_data;
  logic [SLICES*CHUNK_HDR_BITS-1:0]  slice_rx_out_header;
  logic [SLICES-1:0]                 slice_rx_out_credit;
  logic                              open;
  logic                              flush_seen;
  logic                              flush_seen_back;
  logic                              flush_release;
  logic                              synced;
  logic [31:0]                       discard_count;
  logic                              drained;

  lce_receive u_dut (.*);

  // FRAMES AND FLITS
  typedef struct {
    logic [MAX_WORDS*32-1:0] data;
    int                      words;
    int                      slice;
    int                      port;
    int                      flit;     // flit that holds the first word
  } frame_t;

  typedef struct {
    logic [LINE_BITS-1:0]    data;
    logic [MSG_HDR_BITS-1:0] header;
    int                      flit;
    int                      words;
    int                      slice;
  } line_t;

  typedef struct packed {
    logic [FLIT_BITS-1:0] data;
    logic [4:0]           start;
    logic                 flush;
  } flit_t;

  frame_t expect_frame [SLICES][$];
  line_t  expect_line [SLICES][$];
  flit_t  flit_queue [$];
  int     flit_ids [$];
  int     flit_present [int];
  int     flits_built = 0;
  int     frames_sent = 0;
  int     frames_taken = 0;
  int     lines_out = 0;

  logic [FLIT_BITS-1:0] pack_data;
  int                   pack_position = 0;
  int                   pack_start = 16;

  function automatic int words_of(int length);
    return (111 + 8 * length) / 32;
  endfunction

  function automatic void emit_flit(logic flush);
    flit_t f;
    f.data = pack_data;
    f.start = 5'(pack_start);
    f.flush = flush;
    flit_queue.push_back(f);
    flit_ids.push_back(flits_built);
    flits_built++;
    pack_data = '0;
    pack_position = 0;
    pack_start = 16;
  endfunction

  function automatic void put_word(logic [31:0] word, logic header);
    if (header && pack_start == 16)
      pack_start = pack_position;
    pack_data[32*pack_position +: 32] = word;
    pack_position++;
    if (pack_position == FLIT_WORDS)
      emit_flit(1'b0);
  endfunction

  // A partly filled flit leaves with zero words after its last frame, so the receiver reads an end marker.
  function automatic void close_flit();
    if (pack_position != 0)
      emit_flit(1'b0);
  endfunction

  function automatic void send_flush(logic back);
    close_flit();
    pack_data[3:0] = ENC_FLUSH;
    pack_data[14] = back;
    pack_start = 0;
    emit_flit(1'b1);
  endfunction

  function automatic frame_t make_frame(int slice, int length, int port);
    frame_t f;
    logic [MSG_HDR_BITS-1:0] header;
    logic [3:0] code;
    int bits;

    code = length == 0 ? ENC_ZERO : length == 64 ? ENC_RAW : 4'($urandom_range(2, 9));
    header = {$urandom, $urandom};
    header[47:46] = 2'(port);
    f.words = words_of(length);
    f.slice = slice;
    f.port = port;
    f.data = '0;
    for (int i = 0; i < MAX_WORDS; i++)
      f.data[32*i +: 32] = $urandom;
    f.data[15:0] = {1'b0, 1'b0, 7'(length), 3'(slice), code};
    f.data[79:16] = header;
    bits = 80 + 8 * length;
    for (int b = 0; b < MAX_WORDS * 32; b++)
      if (b >= bits)
        f.data[b] = 1'b0;
    return f;
  endfunction

  // Frames count as sent only once the receiver is synchronized; earlier ones are discarded.
  function automatic void send_frame(int slice, int length, int port, logic expected);
    frame_t f;
    f = make_frame(slice, length, port);
    f.flit = flits_built;
    for (int i = 0; i < f.words; i++) begin
      if (i == 0)
        f.flit = flits_built;
      put_word(f.data[32*i +: 32], i == 0);
    end
    if (expected) begin
      expect_frame[slice].push_back(f);
      frames_sent++;
    end
  endfunction

  // The far end resets inside a frame: the frame's first words end a full flit, and a flush flit follows.
  function automatic void send_cut_frame(int slice, int length);
    frame_t f;
    f = make_frame(slice, length, 0);
    for (int i = 0; i == 0 || pack_position != 0; i++)
      put_word(f.data[32*i +: 32], i == 0);
  endfunction

  // LINK DRIVER
  int link_gap = 0;   // percent of cycles without a flit

  always @(posedge clk) begin
    if (!rst_n) begin
      link_rx_valid <= 1'b0;
    end else if (!(link_rx_valid && !link_rx_ready)) begin
      if (flit_queue.size() != 0 && $urandom_range(99) >= link_gap) begin
        flit_t f;
        f = flit_queue.pop_front();
        link_rx_valid <= 1'b1;
        link_rx_data <= f.data;
        link_rx_start <= f.start;
        link_rx_flush <= f.flush;
        flit_present[flit_ids.pop_front()] = cycle + 1;
      end else begin
        link_rx_valid <= 1'b0;
      end
    end
  end

  // SLICE STAND-INS
  // A stand-in checks each frame against the one sent, and that a frame of one pair is followed by a
  // cycle without a pair. It returns its input credit once the frame is in, and sends a line made from
  // the frame SLICE_DELAY cycles after the frame's last pair.
  int credit_delay [SLICES];
  int input_credits_out [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [MAX_WORDS*32+PAIR_BITS-1:0] frame_words;
    int     pairs_in = 0;
    bit     pause = 1'b0;
    int     merge_credits = 0;
    int     send_chunk = -1;
    line_t  out_queue [$];
    int     out_ready [$];
    int     credit_due [$];
    line_t  sending;

    always @(posedge clk) begin
      if (!rst_n) begin
        slice_rx_in_credit[s] <= 1'b0;
        slice_rx_out_valid[s] <= 1'b0;
        pairs_in = 0;
        pause = 1'b0;
        merge_credits = 0;
        send_chunk = -1;
        out_queue.delete();
        out_ready.delete();
        credit_due.delete();
        for (int i = 0; i < RX_LINE_CREDITS; i++)
          credit_due.push_back(cycle + 3 + i);
      end else begin
        // input frames
        if (slice_rx_in_valid[s] && pause) begin
          $error("slice %0d: a pair in the cycle after a frame of one pair", s);
          errors++;
        end
        pause = 1'b0;
        if (slice_rx_in_valid[s]) begin
          if (slice_rx_in_first[s] != (pairs_in == 0)) begin
            $error("slice %0d: first flag wrong at pair %0d", s, pairs_in);
            errors++;
          end
          frame_words[PAIR_BITS*pairs_in +: PAIR_BITS] = slice_rx_in_data[s*PAIR_BITS +: PAIR_BITS];
          pairs_in++;
          if (expect_frame[s].size() == 0) begin
            $error("slice %0d: frame pair with no frame sent", s);
            errors++;
            pairs_in = 0;
          end else if (pairs_in * PAIR_WORDS >= expect_frame[s][0].words) begin
            frame_t f;
            line_t  l;
            f = expect_frame[s].pop_front();
            for (int i = 0; i < pairs_in * PAIR_WORDS; i++) begin
              logic [31:0] want;
              want = i < f.words ? f.data[32*i +: 32] : '0;
              if (frame_words[32*i +: 32] !== want) begin
                $error("slice %0d: frame word %0d is %h, sent %h", s, i, frame_words[32*i +: 32], want);
                errors++;
              end
            end
            l.data = f.data[LINE_BITS-1:0];
            for (int i = 0; i < MAX_WORDS - FLIT_WORDS; i++)
              l.data[32*i +: 32] = l.data[32*i +: 32] ^ f.data[32*(FLIT_WORDS+i) +: 32];
            l.header = f.data[79:16];
            l.flit = f.flit;
            l.words = f.words;
            l.slice = s;
            out_queue.push_back(l);
            out_ready.push_back(cycle + SLICE_DELAY);
            credit_due.push_back(cycle + 1 + credit_delay[s]);
            frames_taken++;
            pause = pairs_in == 1;
            pairs_in = 0;
          end
        end

        // input credits
        slice_rx_in_credit[s] <= 1'b0;
        if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
          void'(credit_due.pop_front());
          slice_rx_in_credit[s] <= 1'b1;
          input_credits_out[s]++;
        end

        // output lines
        if (slice_rx_out_credit[s])
          merge_credits++;
        if (send_chunk < 0 && out_queue.size() != 0 && out_ready[0] <= cycle + 1 && merge_credits > 0) begin
          sending = out_queue.pop_front();
          void'(out_ready.pop_front());
          expect_line[s].push_back(sending);
          merge_credits--;
          send_chunk = 0;
        end
        if (send_chunk >= 0) begin
          slice_rx_out_valid[s] <= 1'b1;
          slice_rx_out_first[s] <= send_chunk == 0;
          slice_rx_out_data[s*CHUNK_BITS +: CHUNK_BITS] <= sending.data[CHUNK_BITS*send_chunk +: CHUNK_BITS];
          slice_rx_out_header[s*CHUNK_HDR_BITS +: CHUNK_HDR_BITS] <= sending.header[CHUNK_HDR_BITS*send_chunk +: CHUNK_HDR_BITS];
          send_chunk = send_chunk == CHUNKS - 1 ? -1 : send_chunk + 1;
        end else begin
          slice_rx_out_valid[s] <= 1'b0;
        end
      end
    end
  end

  // MESH STOPS
  // Each stop holds mesh_depth lines and returns a credit mesh_delay cycles after a line arrives.
  int mesh_depth = 4;
  int mesh_delay = 2;
  int latency_max [SLICES];
  int latency_min [SLICES];
  int lines_at_port [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_mesh
    int credits_given = 0;
    int lines_taken = 0;
    int beat = 0;
    int due [$];
    logic [BEAT_BITS-1:0]    beat0_data;
    logic [MSG_HDR_BITS-1:0] beat0_header;

    always @(posedge clk) begin
      if (!rst_n) begin
        mesh_rx_credit[p] <= 1'b0;
        credits_given = 0;
        lines_taken = 0;
        beat = 0;
        due.delete();
        for (int i = 0; i < mesh_depth; i++)
          due.push_back(cycle + 4 + i);
      end else begin
        mesh_rx_credit[p] <= 1'b0;
        if (due.size() != 0 && due[0] <= cycle) begin
          void'(due.pop_front());
          mesh_rx_credit[p] <= 1'b1;
          credits_given++;
        end

        if (beat == 1 && !mesh_rx_valid[p]) begin
          $error("port %0d: second beat missing", p);
          errors++;
          beat = 0;
        end
        if (mesh_rx_valid[p]) begin
          if (beat == 0) begin
            if (lines_taken >= credits_given) begin
              $error("port %0d: line sent without a credit", p);
              errors++;
            end
            beat0_data = mesh_rx_data[p*BEAT_BITS +: BEAT_BITS];
            beat0_header = mesh_rx_header[p*MSG_HDR_BITS +: MSG_HDR_BITS];
            beat = 1;
          end else begin
            logic [LINE_BITS-1:0] data;
            int found;
            if (mesh_rx_header[p*MSG_HDR_BITS +: MSG_HDR_BITS] != '0) begin
              $error("port %0d: header beside the second beat", p);
              errors++;
            end
            data = {mesh_rx_data[p*BEAT_BITS +: BEAT_BITS], beat0_data};
            found = -1;
            for (int s = 0; s < SLICES; s++)
              if (found < 0 && expect_line[s].size() != 0 && expect_line[s][0].data == data
                  && expect_line[s][0].header == beat0_header)
                found = s;
            if (found < 0) begin
              $error("port %0d: line %h not at the head of any slice's lines", p, beat0_header);
              errors++;
            end else begin
              line_t l;
              int latency;
              l = expect_line[found].pop_front();
              if (int'(beat0_header[47:46]) != p) begin
                $error("port %0d: line for port %0d", p, beat0_header[47:46]);
                errors++;
              end
              latency = cycle - flit_present[l.flit];
              if (latency > latency_max[found])
                latency_max[found] = latency;
              if (latency < latency_min[found])
                latency_min[found] = latency;
            end
            lines_taken++;
            lines_at_port[p]++;
            lines_out++;
            due.push_back(cycle + mesh_delay);
            beat = 0;
          end
        end
      end
    end
  end

  // COVERAGE OF THE WALK
  int walks_stopped = 0;
  int flits_spanned = 0;
  int dense_walks = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.u_unpacker.data_walk && !u_dut.u_unpacker.place_done)
        walks_stopped++;
      if (u_dut.u_unpacker.take && u_dut.u_unpacker.through)
        flits_spanned++;
      if (u_dut.u_unpacker.data_walk && u_dut.u_unpacker.fresh && $countones(u_dut.u_unpacker.held_headers) >= 5)
        dense_walks++;
    end
  end

  // RECEIVE FLUSH CONTROL
  // Like the control block: after a flush flit, wait until the path has drained, then release.
  int flushes_seen = 0;
  logic last_back;

  always @(posedge clk) begin
    if (rst_n && flush_seen) begin
      flushes_seen++;
      last_back = flush_seen_back;
    end
  end

  task automatic release_flush();
    int waited;
    waited = 0;
    while (!drained) begin
      @(posedge clk);
      if (link_rx_ready) begin
        $error("ready rose before the flush was released");
        errors++;
      end
      waited++;
      if (waited > 2000) begin
        $error("path never drained after a flush");
        errors++;
        break;
      end
    end
    @(posedge clk);
    flush_release <= 1'b1;
    @(posedge clk);
    flush_release <= 1'b0;
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (flit_queue.size() != 0 || link_rx_valid || !drained || lines_pending() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        $error("traffic did not finish: %0d flits queued, %0d lines pending", flit_queue.size(), lines_pending());
        errors++;
        break;
      end
    end
  endtask

  function automatic int lines_pending();
    int n;
    n = 0;
    for (int s = 0; s < SLICES; s++)
      n += expect_frame[s].size() + expect_line[s].size() + g_slice_out(s);
    return n;
  endfunction

  function automatic int g_slice_out(int s);
    case (s)
      0: return g_slice[0].out_queue.size();
      1: return g_slice[1].out_queue.size();
      2: return g_slice[2].out_queue.size();
      3: return g_slice[3].out_queue.size();
      4: return g_slice[4].out_queue.size();
      5: return g_slice[5].out_queue.size();
      6: return g_slice[6].out_queue.size();
      default: return g_slice[7].out_queue.size();
    endcase
  endfunction

  task automatic check(logic condition, string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // LENGTHS: zero, repeated, B8D1, B4D1, B8D2, dictionary, B2D1, B4D2, B8D4, long dictionary, raw
  int lengths [11] = '{0, 8, 15, 19, 22, 29, 33, 34, 36, 60, 64};

  function automatic int any_length();
    return $urandom_range(64);
  endfunction

  // A reset of the path loses everything in flight, so the bench forgets it too.
  function automatic void forget_traffic();
    flit_queue.delete();
    flit_ids.delete();
    pack_data = '0;
    pack_position = 0;
    pack_start = 16;
    for (int s = 0; s < SLICES; s++) begin
      expect_frame[s].delete();
      expect_line[s].delete();
    end
    frames_sent = lines_out;
    frames_taken = lines_out;
  endfunction

  // SEQUENCE
  initial begin
    int discards;
    int window_start;
    int window_lines;
    real rate;

    for (int s = 0; s < SLICES; s++) begin
      credit_delay[s] = 0;
      latency_max[s] = 0;
      latency_min[s] = 1000;
      input_credits_out[s] = 0;
    end
    rst_n = 1'b0;
    open = 1'b0;
    flush_release = 1'b0;
    pack_data = '0;
    repeat (5) @(posedge clk);
    check(!link_rx_ready && mesh_rx_valid == '0, "ready or valid high during reset");
    rst_n <= 1'b1;

    // closed until open
    repeat (6) @(posedge clk);
    check(!link_rx_ready, "ready high before open");
    open <= 1'b1;
    repeat (3) @(posedge clk);
    check(link_rx_ready, "ready low after open");

    // discard before synchronization
    for (int i = 0; i < 5; i++)
      send_frame(i % SLICES, any_length(), 0, 1'b0);
    close_flit();
    discards = flits_built;
    wait (flit_queue.size() == 0 && !link_rx_valid);
    repeat (6) @(posedge clk);
    check(discard_count == 32'(discards), $sformatf("discard count %0d, sent %0d", discard_count, discards));
    check(!synced, "synchronized before a flush flit");

    // first flush flit, with the flush-back request
    send_flush(1'b1);
    wait (flushes_seen == 1);
    @(posedge clk);
    check(synced && last_back, "flush flit not seen with its flush-back bit");
    release_flush();
    check(discard_count == 32'(discards), "discard count moved after synchronization");

    // latency: one frame at a time over every slice, port and length, once the port takes flits
    while (!link_rx_ready)
      @(posedge clk);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 11; k++) begin
        send_frame(s, lengths[k], (s + k) % PORTS, 1'b1);
        close_flit();
        wait_idle(200);
      end
    end
    for (int s = 0; s < SLICES; s++)
      $display("latency slice %0d: %0d to %0d cycles (top share %0d)", s, latency_min[s], latency_max[s],
               latency_min[s] - SLICE_DELAY - (CHUNKS - 1));
    // Frames of 17 words and more span two flits and take FRAME_PAIRS pairs, so they wait a cycle for
    // the second flit and FRAME_PAIRS - 1 cycles for their later pairs.
    for (int s = 0; s < SLICES; s++) begin
      check(latency_min[s] == TOP_LATENCY + SLICE_DELAY + CHUNKS - 1,
            $sformatf("slice %0d: latency %0d", s, latency_min[s]));
      check(latency_max[s] == TOP_LATENCY + SLICE_DELAY + CHUNKS - 1 + 1 + FRAME_PAIRS - 1,
            $sformatf("slice %0d: raw latency %0d", s, latency_max[s]));
    end

    // random traffic with straddling frames, end markers and idle link cycles
    link_gap = 20;
    mesh_delay = 6;
    for (int i = 0; i < 600; i++) begin
      send_frame($urandom_range(SLICES - 1), any_length(), $urandom_range(PORTS - 1), 1'b1);
      if ($urandom_range(9) == 0)
        close_flit();
    end
    close_flit();
    wait_idle(20000);
    $display("random traffic: %0d frames, %0d lines out", frames_sent, lines_out);

    // a flush flit cuts a raw frame that straddles into it
    link_gap = 0;
    for (int i = 0; i < 6; i++)
      send_frame(i, any_length(), i % PORTS, 1'b1);
    send_cut_frame(2, 64);
    send_flush(1'b0);
    for (int i = 0; i < 6; i++)
      send_frame(i + 2, any_length(), i % PORTS, 1'b1);
    close_flit();
    wait (flushes_seen == 2);
    @(posedge clk);
    check(!last_back, "flush-back bit seen on a plain flush flit");
    check(!link_rx_ready, "ready high after a flush flit");
    release_flush();
    wait_idle(2000);

    // zero lines: up to six headers a flit, most walks stopped by full buffers
    for (int i = 0; i < 300; i++)
      send_frame($urandom_range(SLICES - 1), $urandom_range(2), $urandom_range(PORTS - 1), 1'b1);
    close_flit();
    wait_idle(5000);

    // a slow slice fills its buffer and stalls the walk, and a flush flit waits behind the stall
    credit_delay[3] = 40;
    for (int i = 0; i < 40; i++)
      send_frame(i % 3 == 0 ? 3 : $urandom_range(SLICES - 1), any_length(), $urandom_range(PORTS - 1), 1'b1);
    send_flush(1'b1);
    for (int i = 0; i < 20; i++)
      send_frame(3, any_length(), $urandom_range(PORTS - 1), 1'b1);
    close_flit();
    begin
      int low;
      low = 0;
      while (flushes_seen != 3) begin
        @(posedge clk);
        if (!link_rx_ready)
          low++;
      end
      check(low > 20, $sformatf("ready low for only %0d cycles behind a full buffer", low));
      check(last_back, "flush-back bit lost behind a stalled walk");
    end
    release_flush();
    wait_idle(5000);
    credit_delay[3] = 0;

    // reset in mid-traffic, with a flit waiting in the first cycle after it
    for (int i = 0; i < 200; i++)
      send_frame($urandom_range(SLICES - 1), any_length(), $urandom_range(PORTS - 1), 1'b1);
    close_flit();
    repeat (60) @(posedge clk);
    rst_n <= 1'b0;
    open <= 1'b0;
    @(posedge clk);
    #0.1;
    check(!link_rx_ready && mesh_rx_valid == '0, "ready or valid high after the first reset edge");
    forget_traffic();
    repeat (3) @(posedge clk);
    check(mesh_rx_valid == '0 && slice_rx_in_valid == '0, "valid high during reset");
    rst_n <= 1'b1;
    send_frame(1, 15, 1, 1'b0);
    close_flit();
    repeat (8) @(posedge clk);
    check(!link_rx_ready && slice_rx_in_valid == '0, "flit taken before open");
    open <= 1'b1;
    wait (flit_queue.size() == 0 && !link_rx_valid);
    repeat (6) @(posedge clk);
    check(discard_count == 32'd1 && !synced, "data flit after reset not discarded");
    send_flush(1'b1);
    wait (flushes_seen == 4);
    release_flush();
    for (int i = 0; i < 200; i++)
      send_frame($urandom_range(SLICES - 1), any_length(), $urandom_range(PORTS - 1), 1'b1);
    close_flit();
    wait_idle(20000);

    // mesh stops with one credit each
    mesh_depth = 1;
    mesh_delay = 9;
    rst_n <= 1'b0;
    open <= 1'b0;
    @(posedge clk);
    #0.1;
    check(!link_rx_ready && mesh_rx_valid == '0, "ready or valid high after the first reset edge");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    open <= 1'b1;
    send_flush(1'b0);
    wait (flushes_seen == 5);
    release_flush();
    for (int i = 0; i < 100; i++)
      send_frame($urandom_range(SLICES - 1), any_length(), $urandom_range(PORTS - 1), 1'b1);
    close_flit();
    wait_idle(20000);

    // throughput with every slice busy: B8D1 and repeated-value frames, two slices for each port
    mesh_depth = 8;
    mesh_delay = 2;
    rst_n <= 1'b0;
    open <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    open <= 1'b1;
    send_flush(1'b0);
    wait (flushes_seen == 6);
    release_flush();
    for (int k = 0; k < 2; k++) begin
      int length;
      length = k == 0 ? 15 : 8;
      for (int i = 0; i < 2400; i++)
        send_frame(i % SLICES, length, i % PORTS, 1'b1);
      close_flit();
      repeat (200) @(posedge clk);
      window_start = lines_out;
      repeat (400) @(posedge clk);
      window_lines = lines_out - window_start;
      rate = real'(window_lines) / 400.0;
      $display("throughput, %0d-word frames: %0.3f lines a cycle", words_of(length), rate);
      check(rate >= real'(LANES) / 2.0 - 0.01, $sformatf("throughput %0.3f under %0d lanes' rate", rate, LANES));
      wait_idle(20000);
    end

    // random ports, for the record only: ports see uneven loads, so this falls short of 2
    for (int i = 0; i < 2400; i++)
      send_frame(i % SLICES, 15, $urandom_range(PORTS - 1), 1'b1);
    close_flit();
    repeat (200) @(posedge clk);
    window_start = lines_out;
    repeat (400) @(posedge clk);
    $display("throughput, 7-word frames, random ports: %0.3f lines a cycle", real'(lines_out - window_start) / 400.0);
    wait_idle(20000);

    // back-to-back lines for one slice
    for (int i = 0; i < 200; i++)
      send_frame(5, 15, i % PORTS, 1'b1);
    close_flit();
    repeat (100) @(posedge clk);
    window_start = lines_out;
    repeat (400) @(posedge clk);
    rate = real'(lines_out - window_start) / 400.0;
    $display("throughput, one slice: %0.3f lines a cycle", rate);
    check(rate >= real'(LANES) / 16.0 - 0.001, $sformatf("one slice gives %0.3f lines a cycle", rate));
    wait_idle(5000);

    // back-to-back raw frames for one slice, which must reach it at its line rate
    for (int i = 0; i < 200; i++)
      send_frame(6, 64, i % PORTS, 1'b1);
    close_flit();
    repeat (100) @(posedge clk);
    window_start = lines_out;
    repeat (400) @(posedge clk);
    rate = real'(lines_out - window_start) / 400.0;
    $display("throughput, raw frames for one slice: %0.3f lines a cycle", rate);
    check(rate >= real'(LANES) / 16.0 - 0.001, $sformatf("one slice gives %0.3f lines a cycle of raw frames", rate));
    wait_idle(5000);

    $display("walks stopped by a full buffer %0d, flits inside one frame %0d, walks of five frames or more %0d",
             walks_stopped, flits_spanned, dense_walks);
    check(walks_stopped > 0 && flits_spanned > 0 && dense_walks > 0, "a walk case was never reached");
    check(frames_taken == frames_sent, $sformatf("%0d frames sent, %0d taken", frames_sent, frames_taken));
    check(lines_out == frames_sent, $sformatf("%0d frames sent, %0d lines out", frames_sent, lines_out));
    if (errors == 0)
      $display("PASS lce_receive_tb: %0d frames, %0d flits", frames_sent, flits_built);
    else
      $fatal(1, "FAIL lce_receive_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "FAIL lce_receive_tb: timeout");
  end

endmodule
