// Unit testbench of the transmit path with behavioural mesh stops, slices and link.
`timescale 1ns / 1ps
module lce_transmit_tb;
  import lce_pkg::*;

  localparam int MAX_LINES = 65536;
  localparam int SLICE_DELAY = 6;       // last input chunk to first output pair
  localparam int INPUT_CYCLES = 4;      // first beat at a mesh port to first chunk at the slice
  localparam int OUTPUT_CYCLES = 5;     // last frame pair at the packer to its flit at the link
  localparam int CREDIT_CYCLES = 2;     // a pair credit at the slice to the count that starts a frame
  localparam int PAIR_WORDS = 2 * LANES;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 60000) begin
      $fatal(1, "lce_transmit_tb: FAIL, still running after %0d cycles", cycle);
    end
  end

  // DEVICE UNDER TEST
  logic [PORTS-1:0]                 mesh_tx_valid = '0;
  logic [PORTS*BEAT_BITS-1:0]       mesh_tx_data = '0;
  logic [PORTS*MSG_HDR_BITS-1:0]    mesh_tx_header = '0;
  logic [PORTS-1:0]                 mesh_tx_credit;
  logic                             link_tx_valid;
  logic                             link_tx_ready = 1'b1;
  logic [FLIT_BITS-1:0]             link_tx_data;
  logic [4:0]                       link_tx_start;
  logic                             link_tx_flush;
  logic [SLICES-1:0]                slice_tx_in_valid;
  logic [SLICES-1:0]                slice_tx_in_first;
  logic [SLICES*CHUNK_BITS-1:0]     slice_tx_in_data;
  logic [SLICES*CHUNK_HDR_BITS-1:0] slice_tx_in_header;
  logic [SLICES-1:0]                slice_tx_in_credit = '0;
  logic [SLICES-1:0]                slice_tx_out_valid = '0;
  logic [SLICES-1:0]                slice_tx_out_first = '0;
  logic [SLICES*5-1:0]              slice_tx_out_words = '0;
  logic [SLICES*PAIR_BITS-1:0]      slice_tx_out_data = '0;
  logic [SLICES-1:0]                slice_tx_out_credit;
  logic [SLICES-1:0]                slice_enable = '1;
  logic                             open = 1'b0;
  logic                             hold = 1'b0;
  logic                             flush_request = 1'b0;
  logic                             flush_back = 1'b0;
  logic                             flush_sent;
  logic                             drained;
  logic [PORTS-1:0]                 mesh_gate_rst_n;
  logic                             link_gate_rst_n;

  assign mesh_gate_rst_n = {PORTS{rst_n}};
  assign link_gate_rst_n = rst_n;

  lce_transmit dut (.*);

  // SCOREBOARD
  int                      mesh_queue [PORTS][$];
  int                      mesh_credits [PORTS];
  int                      mesh_credits_returned [PORTS];
  bit                      mesh_second [PORTS];
  int                      mesh_wait [PORTS];
  int                      mesh_tag [PORTS];
  logic [LINE_BITS-1:0]    line_data [MAX_LINES];
  logic [MSG_HDR_BITS-1:0] line_header [MAX_LINES];
  int                      line_gap [MAX_LINES];
  int                      line_target [MAX_LINES];
  int                      line_slice [MAX_LINES];
  int                      line_mesh_cycle [MAX_LINES];
  int                      line_slice_cycle [MAX_LINES];
  int                      line_out_cycle [MAX_LINES];
  int                      line_link_cycle [MAX_LINES];
  bit                      line_done [MAX_LINES];
  bit                      line_taken [MAX_LINES];   // its first beat has been sent
  int                      next_seq [PORTS];
  int                      last_seq [PORTS][SLICES];
  int                      lines_sent = 0;
  int                      lines_done = 0;
  int                      lines_lost = 0;
  int                      errors = 0;

  function automatic int frame_words_of(int length);
    return (111 + 8 * length) / 32;
  endfunction

  function automatic int first_enabled(int target, logic [SLICES-1:0] enable);
    for (int step = 0; step < SLICES; step++) begin
      if (enable[(target + step) % SLICES]) begin
        return (target + step) % SLICES;
      end
    end
    return target;
  endfunction

  function automatic logic [19*32-1:0] expected_frame(int tag, int slice);
    logic [19*32-1:0] frame;
    int               length;
    logic [3:0]       code;
    length = int'(line_data[tag][LINE_BITS-1 -: 7]);
    code = length == 64 ? ENC_RAW : length == 0 ? ENC_ZERO : ENC_B8D1;
    frame = (19*32)'({line_data[tag], line_header[tag], 2'b00, 7'(length), 3'(slice), code});
    for (int bit_index = 0; bit_index < 19 * 32; bit_index++) begin
      if (bit_index >= 80 + 8 * length || bit_index >= 32 * frame_words_of(length)) begin
        frame[bit_index] = 1'b0;
      end
    end
    return frame;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $fatal(1, "lce_transmit_tb: too many errors");
    end
  endtask

  // A line of port p for a slice: the tag sits in header bits 63:48, the payload length in bytes
  // in the top seven bits of word 15, and the low address bits are set so that the hash gives target.
  task automatic send_line(int port, int target, int length, int gap);
    int                      tag;
    logic [45:0]             address;
    logic [47:0]             groups;
    logic [2:0]              hash;
    tag = port * 16384 + next_seq[port];
    next_seq[port]++;
    for (int word = 0; word < 16; word++) begin
      line_data[tag][32*word +: 32] = $urandom;
    end
    line_data[tag][LINE_BITS-1 -: 7] = 7'(length);
    address = 46'({$urandom, $urandom});
    groups = {2'b00, address};
    hash = 3'b000;
    for (int group = 0; group < 16; group++) begin
      hash = hash ^ groups[3*group +: 3];
    end
    address[2:0] = address[2:0] ^ hash ^ 3'(target);
    line_header[tag] = {16'(tag), 2'b00, address};
    line_gap[tag] = gap;
    line_target[tag] = target;
    line_done[tag] = 1'b0;
    line_taken[tag] = 1'b0;
    line_slice[tag] = -1;
    mesh_queue[port].push_back(tag);
    lines_sent++;
  endtask

  // MESH STOPS
  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      mesh_tx_valid[port] <= 1'b0;
      if (!rst_n) begin
        mesh_credits[port] = 0;
        mesh_second[port] = 1'b0;
        if (mesh_tx_credit[port]) begin
          fail("mesh credit during reset");
        end
      end else begin
        if (mesh_tx_credit[port]) begin
          if (!open) begin
            fail($sformatf("mesh credit on port %0d before open", port));
          end
          mesh_credits[port]++;
          mesh_credits_returned[port]++;
          if (mesh_credits[port] > MESH_CREDITS) begin
            fail($sformatf("port %0d holds %0d credits", port, mesh_credits[port]));
          end
        end
        if (mesh_second[port]) begin
          if (mesh_wait[port] > 0) begin
            mesh_wait[port]--;
          end else begin
            mesh_tx_valid[port] <= 1'b1;
            mesh_tx_data[BEAT_BITS*port +: BEAT_BITS] <= line_data[mesh_tag[port]][LINE_BITS-1:BEAT_BITS];
            mesh_tx_header[MSG_HDR_BITS*port +: MSG_HDR_BITS] <= 'x;
            mesh_second[port] = 1'b0;
          end
        end else if (mesh_queue[port].size() > 0 && mesh_credits[port] > 0) begin
          mesh_tag[port] = mesh_queue[port].pop_front();
          mesh_credits[port]--;
          mesh_tx_valid[port] <= 1'b1;
          mesh_tx_data[BEAT_BITS*port +: BEAT_BITS] <= line_data[mesh_tag[port]][BEAT_BITS-1:0];
          mesh_tx_header[MSG_HDR_BITS*port +: MSG_HDR_BITS] <= line_header[mesh_tag[port]];
          line_mesh_cycle[mesh_tag[port]] = cycle + 1;
          line_taken[mesh_tag[port]] = 1'b1;
          mesh_second[port] = 1'b1;
          mesh_wait[port] = line_gap[mesh_tag[port]];
        end
      end
    end
  end

  // SLICES
  // Each slice takes a line as chunks, frames it after SLICE_DELAY cycles (or longer for
  // slice_extra_delay), and sends the frame as pairs once it holds the pair credits for all
  // of it. A pair credit counts CREDIT_CYCLES after it arrives, as in the slice, and the words
  // past the frame's end in its last pair are random.
  int                      slice_extra_delay [SLICES];
  bit                      slice_stop_credits [SLICES];
  int                      slice_chunk [SLICES];
  logic [LINE_BITS-1:0]    slice_line [SLICES];
  logic [MSG_HDR_BITS-1:0] slice_header_bits [SLICES];
  int                      slice_queue [SLICES][$];
  int                      slice_ready [SLICES][$];
  int                      slice_line_credits_owed [SLICES];
  int                      slice_pair_credits [SLICES];
  int                      slice_credit_arrivals [SLICES][$];
  bit                      slice_sending [SLICES];
  int                      slice_send_pair [SLICES];
  int                      slice_send_pairs [SLICES];
  int                      slice_send_tag [SLICES];
  logic [FRAME_PAIRS*PAIR_BITS-1:0] slice_frame [SLICES];
  int                      slice_first_grants [SLICES];
  int                      slice_in_cycle [SLICES];
  bit                      hold_random = 1'b0;

  // The grants are watched inside the crossbar, because a line granted before hold rose may
  // wait beside its slice and reach it while hold is high.
  always @(posedge clk) begin
    if (rst_n && dut.stream_grant != '0 && hold) begin
      fail("grant while hold was high");
    end
    if (hold_random) begin
      hold <= $urandom_range(0, 7) == 0 ? !hold : hold;
    end
  end

  always @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_tx_in_credit[slice] <= 1'b0;
      slice_tx_out_valid[slice] <= 1'b0;
      slice_tx_out_first[slice] <= 1'b0;
      if (!rst_n) begin
        slice_chunk[slice] = 0;
        slice_queue[slice].delete();
        slice_ready[slice].delete();
        slice_line_credits_owed[slice] = TX_LINE_CREDITS;
        slice_pair_credits[slice] = 0;
        slice_credit_arrivals[slice].delete();
        slice_sending[slice] = 1'b0;
      end else begin

        // input chunks
        if (slice_tx_in_valid[slice]) begin
          if (slice_tx_in_first[slice] != (slice_chunk[slice] == 0)) begin
            fail($sformatf("slice %0d: first flag wrong at chunk %0d", slice, slice_chunk[slice]));
          end
          if (slice_tx_in_first[slice]) begin
            slice_first_grants[slice]++;
            slice_in_cycle[slice] = cycle;
          end
          slice_line[slice][CHUNK_BITS*slice_chunk[slice] +: CHUNK_BITS] = slice_tx_in_data[CHUNK_BITS*slice +: CHUNK_BITS];
          slice_header_bits[slice][CHUNK_HDR_BITS*slice_chunk[slice] +: CHUNK_HDR_BITS] =
            slice_tx_in_header[CHUNK_HDR_BITS*slice +: CHUNK_HDR_BITS];
          slice_chunk[slice]++;
          if (slice_chunk[slice] == CHUNKS) begin
            int tag;
            slice_chunk[slice] = 0;
            tag = int'(slice_header_bits[slice][63:48]);
            if (slice_header_bits[slice] != line_header[tag] || slice_line[slice] != line_data[tag]) begin
              fail($sformatf("slice %0d: line %0h arrived damaged", slice, tag));
            end
            if (slice != first_enabled(line_target[tag], slice_enable)) begin
              fail($sformatf("line %0h for slice %0d went to slice %0d", tag, line_target[tag], slice));
            end
            if (slice_queue[slice].size() >= TX_LINE_CREDITS) begin
              fail($sformatf("slice %0d: line beyond its credits", slice));
            end
            line_slice[tag] = slice;
            line_slice_cycle[tag] = slice_in_cycle[slice];
            slice_queue[slice].push_back(tag);
            slice_ready[slice].push_back(cycle + SLICE_DELAY + slice_extra_delay[slice]);
          end
        end else if (slice_chunk[slice] != 0) begin
          fail($sformatf("slice %0d: gap inside a line", slice));
        end

        // line credits
        if (slice_line_credits_owed[slice] > 0 && !slice_stop_credits[slice] && cycle > 12) begin
          slice_tx_in_credit[slice] <= 1'b1;
          slice_line_credits_owed[slice]--;
        end

        // pair credits
        if (slice_tx_out_credit[slice]) begin
          slice_credit_arrivals[slice].push_back(cycle);
        end
        while (slice_credit_arrivals[slice].size() > 0 && slice_credit_arrivals[slice][0] + CREDIT_CYCLES <= cycle) begin
          void'(slice_credit_arrivals[slice].pop_front());
          slice_pair_credits[slice]++;
          if (slice_pair_credits[slice] > PACK_PAIR_CREDITS) begin
            fail($sformatf("slice %0d holds %0d pair credits", slice, slice_pair_credits[slice]));
          end
        end

        // output frames
        if (!slice_sending[slice] && slice_queue[slice].size() > 0 && slice_ready[slice][0] <= cycle) begin
          int tag;
          int length;
          tag = slice_queue[slice][0];
          length = int'(line_data[tag][LINE_BITS-1 -: 7]);
          if (slice_pair_credits[slice] >= (frame_words_of(length) + PAIR_WORDS - 1) / PAIR_WORDS) begin
            void'(slice_queue[slice].pop_front());
            void'(slice_ready[slice].pop_front());
            slice_sending[slice] = 1'b1;
            slice_send_pair[slice] = 0;
            slice_send_pairs[slice] = (frame_words_of(length) + PAIR_WORDS - 1) / PAIR_WORDS;
            slice_send_tag[slice] = tag;
            slice_frame[slice] = (FRAME_PAIRS*PAIR_BITS)'(expected_frame(tag, 0));
            for (int word = frame_words_of(length); word < FRAME_PAIRS * PAIR_WORDS; word++) begin
              slice_frame[slice][32*word +: 32] = $urandom;
            end
            slice_line_credits_owed[slice]++;
          end
        end
        if (slice_sending[slice]) begin
          slice_tx_out_valid[slice] <= 1'b1;
          slice_tx_out_first[slice] <= slice_send_pair[slice] == 0;
          slice_tx_out_words[5*slice +: 5] <= 5'(frame_words_of(int'(line_data[slice_send_tag[slice]][LINE_BITS-1 -: 7])));
          slice_tx_out_data[PAIR_BITS*slice +: PAIR_BITS] <= slice_frame[slice][PAIR_BITS*slice_send_pair[slice] +: PAIR_BITS];
          slice_pair_credits[slice]--;
          slice_send_pair[slice]++;
          if (slice_send_pair[slice] == slice_send_pairs[slice]) begin
            slice_sending[slice] = 1'b0;
            line_out_cycle[slice_send_tag[slice]] = cycle + 1;
          end
        end
      end
    end
  end

  function automatic bit slices_idle();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice_queue[slice].size() != 0 || slice_sending[slice] || slice_chunk[slice] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // LINK
  // Frames are rebuilt from the flits alone, using the start field, and checked against the
  // lines that were sent.
  bit                   link_random = 1'b0;
  logic [19*32-1:0]     frame_bits;
  int                   frame_have = 0;
  int                   frame_need = 0;
  int                   frame_flits = 0;
  int                   spans [4] = '{0, 0, 0, 0};
  int                   flush_flits = 0;
  int                   flush_sent_pulses = 0;
  int                   data_flits = 0;
  int                   partial_flits = 0;
  logic                 last_flush_back;
  logic                 held_valid = 1'b0;
  logic [FLIT_BITS-1:0] held_data;
  logic [4:0]           held_start;
  logic                 held_flush;

  task automatic finish_frame();
    int               tag;
    int               port;
    int               seq;
    int               slice;
    tag = int'(frame_bits[79:64]);
    slice = int'(frame_bits[6:4]);
    port = tag / 16384;
    seq = tag % 16384;
    if (tag >= port * 16384 + next_seq[port] || line_done[tag]) begin
      fail($sformatf("unknown or repeated line %0h", tag));
      return;
    end
    if (slice != line_slice[tag]) begin
      fail($sformatf("line %0h: slice field %0d, sent by slice %0d", tag, slice, line_slice[tag]));
    end
    if (frame_bits != expected_frame(tag, line_slice[tag])) begin
      fail($sformatf("line %0h: frame damaged", tag));
    end
    if (seq <= last_seq[port][slice]) begin
      fail($sformatf("line %0h of port %0d passed an older line of slice %0d", tag, port, slice));
    end
    last_seq[port][slice] = seq;
    spans[frame_flits]++;
    line_done[tag] = 1'b1;
    line_link_cycle[tag] = cycle;
    lines_done++;
  endtask

  task automatic check_flit(logic [FLIT_BITS-1:0] data, logic [4:0] start, logic flush);
    int word;
    int first_header;
    word = 0;
    if (flush) begin
      flush_flits++;
      last_flush_back = data[14];
      if (frame_need != 0) begin
        fail("flush flit inside a frame");
      end
      if (start != 5'd0 || data[31:0] != {16'b0, 1'b0, data[14], 7'd0, 3'd0, ENC_FLUSH} || data[FLIT_BITS-1:32] != '0) begin
        fail("flush flit malformed");
      end
      return;
    end
    data_flits++;
    if (frame_need != 0) begin
      frame_flits++;
    end
    while (frame_need != 0 && word < FLIT_WORDS) begin
      frame_bits[32*frame_have +: 32] = data[32*word +: 32];
      frame_have++;
      word++;
      if (frame_have == frame_need) begin
        frame_need = 0;
        finish_frame();
      end
    end
    first_header = FLIT_WORDS;
    while (word < FLIT_WORDS) begin
      logic [15:0] header;
      header = data[32*word +: 16];
      if (header[3:0] == ENC_END) begin
        partial_flits++;
        if ((data >> (32 * word)) != '0) begin
          fail($sformatf("flit not zero after its end header at word %0d", word));
        end
        break;
      end
      if (first_header == FLIT_WORDS) begin
        first_header = word;
      end
      frame_need = frame_words_of(int'(header[13:7]));
      frame_have = 0;
      frame_flits = 1;
      frame_bits = '0;
      while (frame_need != 0 && word < FLIT_WORDS) begin
        frame_bits[32*frame_have +: 32] = data[32*word +: 32];
        frame_have++;
        word++;
        if (frame_have == frame_need) begin
          frame_need = 0;
          finish_frame();
        end
      end
    end
    if (int'(start) != first_header) begin
      fail($sformatf("start field %0d, first header at %0d", start, first_header));
    end
  endtask

  // Control outputs are known from the second clock edge in reset, because each unit takes
  // the reset through a flop of its own, and data is known where valid.
  always @(posedge clk) begin
    if (cycle > 1 && $isunknown({mesh_tx_credit, link_tx_valid, link_tx_start, link_tx_flush, slice_tx_in_valid,
                                 slice_tx_in_first, slice_tx_out_credit, flush_sent, drained})) begin
      fail("control output unknown");
    end
    if (link_tx_valid === 1'b1 && $isunknown(link_tx_data)) begin
      fail("link data unknown in a valid flit");
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice_tx_in_valid[slice] === 1'b1 && $isunknown({slice_tx_in_data[CHUNK_BITS*slice +: CHUNK_BITS],
                                                           slice_tx_in_header[CHUNK_HDR_BITS*slice +: CHUNK_HDR_BITS]})) begin
        fail("slice input unknown in a valid chunk");
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (link_tx_valid) begin
        fail("link valid during reset");
      end
      held_valid <= 1'b0;
      frame_need = 0;
    end else begin
      if (held_valid && (!link_tx_valid || link_tx_data != held_data || link_tx_start != held_start
                         || link_tx_flush != held_flush)) begin
        fail("link flit changed before it moved");
      end
      held_valid <= link_tx_valid && !link_tx_ready;
      held_data <= link_tx_data;
      held_start <= link_tx_start;
      held_flush <= link_tx_flush;
      if (link_tx_valid && link_tx_ready) begin
        check_flit(link_tx_data, link_tx_start, link_tx_flush);
      end
      if (flush_sent) begin
        flush_sent_pulses++;
      end
    end
    if (link_random) begin
      link_tx_ready <= $urandom_range(0, 3) != 0;
    end
  end

  // SEQUENCES
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_all_done(int limit);
    int start;
    start = cycle;
    while (lines_done != lines_sent || !drained || !slices_idle() || frame_need != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $fatal(1, "lce_transmit_tb: %0d of %0d lines after %0d cycles", lines_done, lines_sent, limit);
      end
    end
    wait_cycles(8);
  endtask

  task automatic raise_hold();
    @(posedge clk);
    hold <= 1'b1;
    @(posedge clk);
    while (!drained) begin
      @(posedge clk);
    end
  endtask

  task automatic lower_hold();
    @(posedge clk);
    hold <= 1'b0;
  endtask

  int    lengths [10] = '{0, 8, 15, 19, 22, 33, 34, 36, 64, 3};
  int    frame_lengths [3] = '{15, 20, -1};
  string frame_names [5] = '{"7-word", "8-word", "3- and 13-word", "alternating short and long",
                             "zero and, for slice 4, raw"};
  int    long_lengths [4] = '{57, 61, 63, 64};   // 17, 18, 19 and 19 (raw) words
  string single_names [2] = '{"13-word", "17- to 19-word"};
  int    latency_in [SLICES];
  int latency_out [SLICES];
  int latency_total [SLICES];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      next_seq[port] = 0;
      mesh_credits_returned[port] = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        last_seq[port][slice] = -1;
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_extra_delay[slice] = 0;
      slice_stop_credits[slice] = 1'b0;
      slice_first_grants[slice] = 0;
      latency_in[slice] = -1;
      latency_out[slice] = -1;
      latency_total[slice] = -1;
    end

    // RESET AND OPEN
    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(30);
    for (int port = 0; port < PORTS; port++) begin
      if (mesh_credits_returned[port] != 0) begin
        fail("credits returned before open");
      end
    end
    open <= 1'b1;
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++) begin
      if (mesh_credits[port] != MESH_CREDITS) begin
        fail($sformatf("port %0d got %0d credits after open", port, mesh_credits[port]));
      end
    end

    // LATENCY OF EVERY PORT AND SLICE, ONE LINE AT A TIME
    for (int port = 0; port < PORTS; port++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int raw = 0; raw < 2; raw++) begin
          int tag;
          tag = port * 16384 + next_seq[port];
          send_line(port, slice, raw == 1 ? 64 : 15, 0);
          wait_all_done(200);
          if (latency_in[slice] < 0) begin
            latency_in[slice] = line_slice_cycle[tag] - line_mesh_cycle[tag];
            latency_out[slice] = line_link_cycle[tag] - line_out_cycle[tag];
          end
          if (line_slice_cycle[tag] - line_mesh_cycle[tag] != latency_in[slice]
              || line_link_cycle[tag] - line_out_cycle[tag] != latency_out[slice]) begin
            fail($sformatf("latency of line %0h differs", tag));
          end
          latency_total[slice] = line_link_cycle[tag] - line_mesh_cycle[tag] > latency_total[slice]
                                 ? line_link_cycle[tag] - line_mesh_cycle[tag] : latency_total[slice];
        end
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (latency_in[slice] != latency_in[0] || latency_out[slice] != latency_out[0]) begin
        fail("latency differs between slices");
      end
    end
    $display("lce_transmit_tb: mesh to slice input %0d cycles, slice output to link %0d cycles",
             latency_in[0], latency_out[0]);
    if (latency_in[0] > INPUT_CYCLES || latency_out[0] > OUTPUT_CYCLES) begin
      fail("stage counts above the budget");
    end

    // RANDOM TRAFFIC WITH LINK BACKPRESSURE AND HOLD
    link_random = 1'b1;
    hold_random = 1'b1;
    slice_extra_delay[3] = 9;
    slice_extra_delay[6] = 3;
    for (int line = 0; line < 1600; line++) begin
      send_line($urandom_range(0, PORTS - 1), $urandom_range(0, SLICES - 1),
                $urandom_range(0, 3) == 0 ? $urandom_range(0, 64) : lengths[$urandom_range(0, 9)],
                $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0);
    end
    while (lines_done != lines_sent) begin
      @(posedge clk);
    end
    hold_random = 1'b0;
    hold <= 1'b0;
    wait_all_done(20000);
    link_random = 1'b0;
    link_tx_ready <= 1'b1;
    slice_extra_delay[3] = 0;
    slice_extra_delay[6] = 0;
    $display("lce_transmit_tb: random traffic, %0d lines in %0d data flits, %0d partly filled, %0d frames over two flits and %0d over three",
             lines_done, data_flits, partial_flits, spans[2], spans[3]);
    if (spans[2] == 0 || spans[3] == 0 || partial_flits == 0) begin
      fail("random traffic left straddling frames or partial flits untested");
    end

    // LONG LINK STALL
    // With the link stopped under full load every packer queue fills, and the packer gives
    // out offsets for many flits beyond its ring.
    link_tx_ready <= 1'b0;
    for (int line = 0; line < 240; line++) begin
      send_line(line % PORTS, $urandom_range(0, SLICES - 1), lengths[$urandom_range(0, 9)], 0);
    end
    wait_cycles(400);
    link_tx_ready <= 1'b1;
    wait_all_done(4000);

    // The same with 16-word frames, which fill every pair, so that the offsets given out
    // reach the bound of the flit numbering.
    link_tx_ready <= 1'b0;
    for (int line = 0; line < 160; line++) begin
      send_line(line % PORTS, (line / PORTS + line % PORTS) % SLICES, 52, 0);
    end
    wait_cycles(400);
    link_tx_ready <= 1'b1;
    wait_all_done(4000);

    // RESET IN MID-TRAFFIC
    // Lines whose first beat has left the mesh stop are lost. The mesh stops, slices and link
    // are reset with the path, and the lines still queued at the mesh stops go afterwards.
    link_random = 1'b1;
    for (int line = 0; line < 200; line++) begin
      send_line(line % PORTS, $urandom_range(0, SLICES - 1), lengths[$urandom_range(0, 9)], $urandom_range(0, 1));
    end
    wait_cycles(60);
    rst_n <= 1'b0;
    open <= 1'b0;
    wait_cycles(1);
    for (int port = 0; port < PORTS; port++) begin
      for (int seq = 0; seq < next_seq[port]; seq++) begin
        if (line_taken[port * 16384 + seq] && !line_done[port * 16384 + seq]) begin
          line_done[port * 16384 + seq] = 1'b1;
          lines_sent--;
          lines_lost++;
        end
      end
    end
    $display("lce_transmit_tb: reset in mid-traffic, %0d lines lost, %0d still queued at the mesh stops",
             lines_lost, mesh_queue[0].size() + mesh_queue[1].size() + mesh_queue[2].size()
                                      + mesh_queue[3].size());
    wait_cycles(4);
    rst_n <= 1'b1;
    wait_cycles(1);
    if (mesh_tx_credit != '0 || link_tx_valid || !drained) begin
      fail("outputs active in the first cycle after reset");
    end
    wait_cycles(20);
    open <= 1'b1;
    wait_all_done(4000);
    link_random = 1'b0;
    link_tx_ready <= 1'b1;

    // ORDERING RULE
    // Slice 3 is out of credits while port 0 offers it two lines, so both wait. A line for
    // slice 5 behind them passes, and the two lines for slice 3 keep their order.
    begin
      int first_tag;
      int second_tag;
      int passing_tag;
      slice_stop_credits[3] = 1'b1;
      slice_extra_delay[3] = 60;
      for (int count = 0; count < TX_LINE_CREDITS; count++) begin
        send_line(1, 3, 15, 0);
      end
      wait_cycles(30);
      first_tag = 0 * 16384 + next_seq[0];
      send_line(0, 3, 15, 0);
      second_tag = first_tag + 1;
      send_line(0, 3, 22, 0);
      passing_tag = second_tag + 1;
      send_line(0, 5, 15, 0);
      wait_cycles(40);
      if (!line_done[passing_tag] || line_slice[first_tag] >= 0 || line_slice[second_tag] >= 0) begin
        fail("line for slice 5 did not pass the waiting lines for slice 3");
      end
      slice_stop_credits[3] = 1'b0;
      slice_extra_delay[3] = 0;
      wait_all_done(2000);
      if (line_slice_cycle[second_tag] < line_slice_cycle[first_tag]
          || line_link_cycle[second_tag] < line_link_cycle[first_tag]) begin
        fail("ordering rule broken");
      end
    end

    // A LINE WAITING BESIDE ITS SLICE KEEPS THE PATH FROM DRAINED
    begin
      int drained_cycles;
      slice_stop_credits[3] = 1'b1;
      slice_extra_delay[3] = 80;
      for (int count = 0; count < TX_LINE_CREDITS + 1; count++) begin
        send_line(count % PORTS, 3, 15, 0);
      end
      wait_cycles(40);
      hold <= 1'b1;
      drained_cycles = 0;
      repeat (30) begin
        @(posedge clk);
        if (drained) begin
          drained_cycles++;
        end
      end
      if (drained_cycles != 0) begin
        fail($sformatf("drained for %0d of 30 cycles while a line waits beside slice 3", drained_cycles));
      end
      slice_stop_credits[3] = 1'b0;
      slice_extra_delay[3] = 0;
      wait_cycles(200);
      hold <= 1'b0;
      wait_all_done(2000);
    end

    // HOLD AND SLICE ENABLES
    raise_hold();
    slice_enable <= 8'b0101_1010;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_first_grants[slice] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int line = 0; line < MESH_CREDITS; line++) begin
        send_line(port, (2 * port + line) % SLICES, 22, 0);
      end
    end
    wait_cycles(40);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice_first_grants[slice] != 0) begin
        fail("grant while held");
      end
    end
    lower_hold();
    wait_all_done(2000);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!slice_enable[slice] && slice_first_grants[slice] != 0) begin
        fail($sformatf("disabled slice %0d got a line", slice));
      end
    end
    raise_hold();
    slice_enable <= '1;
    lower_hold();

    // FLUSH BEHIND WAITING FLITS
    // With the link stopped, three 7-word frames leave one full and one partial flit in the
    // packer. The flush flit must follow both.
    link_tx_ready <= 1'b0;
    send_line(0, 1, 15, 0);
    send_line(1, 2, 15, 0);
    send_line(2, 4, 15, 0);
    while (!drained || !slices_idle()) begin
      @(posedge clk);
    end
    wait_cycles(20);
    raise_hold();
    flush_back <= 1'b1;
    flush_request <= 1'b1;
    @(posedge clk);
    flush_request <= 1'b0;
    flush_back <= 1'b0;
    wait_cycles(10);
    if (flush_flits != 0 || flush_sent_pulses != 0) begin
      fail("flush flit left while the link was stopped");
    end
    begin
      int flits_before;
      flits_before = data_flits;
      link_tx_ready <= 1'b1;
      wait_cycles(10);
      if (data_flits - flits_before != 2 || flush_flits != 1 || !last_flush_back || lines_done != lines_sent) begin
        fail($sformatf("flush: %0d data flits and %0d flush flits", data_flits - flits_before, flush_flits));
      end
      if (flush_sent_pulses != 1) begin
        fail($sformatf("%0d flush_sent pulses", flush_sent_pulses));
      end
    end

    // FLUSH FROM IDLE
    flush_request <= 1'b1;
    @(posedge clk);
    flush_request <= 1'b0;
    wait_cycles(10);
    if (flush_flits != 2 || last_flush_back || flush_sent_pulses != 2) begin
      fail("flush from idle");
    end
    lower_hold();

    // ONE SLICE AT FULL RATE
    // Every port sends to slice 5, which gets a line every CHUNKS cycles and must send a
    // frame as often, with 13-word frames and with 17- to 19-word frames.
    foreach (single_names[index]) begin
      int window_start;
      int window_lines;
      int window_cycles;
      for (int line = 0; line < 120; line++) begin
        for (int port = 0; port < PORTS; port++) begin
          send_line(port, 5, index == 0 ? 40 : long_lengths[(line + port) % 4], 0);
        end
      end
      wait_cycles(200);
      window_start = lines_done;
      window_cycles = 100 * CHUNKS;
      wait_cycles(window_cycles);
      window_lines = lines_done - window_start;
      $display("lce_transmit_tb: one slice, %s frames, a line every %0.2f cycles", single_names[index],
               real'(window_cycles) / real'(window_lines));
      if (window_lines < window_cycles / CHUNKS - 1) begin
        fail($sformatf("one slice with %s frames took %0d lines in %0d cycles, under one every %0d",
                       single_names[index], window_lines, window_cycles, CHUNKS));
      end
      wait_all_done(20000);
    end

    // THROUGHPUT
    // In the first three runs port p sends its n-th line to slice (n + 2p) mod 8, so every
    // slice is fed in turn. In the last two it sends it to slice p + 4 (n mod 2), so that
    // every slice gets a line every four cycles: zero lines to slices 0 to 3 and 13-word
    // frames to slices 4 to 7 (5- and 11-word frames at 2 lanes), then raw lines to slice 4
    // and zero lines to every other slice.
    foreach (frame_names[index]) begin
      int window_start;
      int window_lines;
      int window_cycles;
      real rate;
      for (int line = 0; line < 1200; line++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (index < 3) begin
            send_line(port, (line + 2 * port) % SLICES, frame_lengths[index] < 0 ? (line % 2 == 0 ? 0 : 40)
                                                                                : frame_lengths[index], 0);
          end else if (index == 3) begin
            send_line(port, port + 4 * (line % 2), line % 2 == 0 ? (LANES == 4 ? 0 : 8) : (LANES == 4 ? 40 : 33), 0);
          end else begin
            send_line(port, port + 4 * (line % 2), port + 4 * (line % 2) == 4 ? 64 : 0, 0);
          end
        end
      end
      wait_cycles(400);
      window_start = lines_done;
      window_cycles = 1600;
      wait_cycles(window_cycles);
      window_lines = lines_done - window_start;
      rate = real'(window_lines) / real'(window_cycles);
      $display("lce_transmit_tb: %s frames, %0.3f lines per cycle", frame_names[index], rate);
      if (rate < real'(LANES) / 2.0 - 0.005) begin
        fail($sformatf("throughput below %0d / 2 lines per cycle", LANES));
      end
      wait_all_done(20000);
    end

    if (errors != 0) begin
      $fatal(1, "lce_transmit_tb: FAIL, %0d errors", errors);
    end
    $display("lce_transmit_tb: PASS, %0d lines", lines_done);
    $finish;
  end

endmodule
