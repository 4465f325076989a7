// Transmit packer: chunk queues, word offsets, assembly ring and the link output register.
module lce_packer
  import lce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          busy,           // a chunk is in a stage or a queue

  // SLICE OUTPUTS
  input  logic [SLICES-1:0]             slice_valid,
  input  logic [SLICES-1:0]             slice_first,
  input  logic [SLICES*5-1:0]           slice_words,
  input  logic [SLICES*CHUNK_BITS-1:0]  slice_data,
  output logic [SLICES-1:0]             slice_credit,

  // LINK
  output logic                          link_valid,
  input  logic                          link_ready,
  output logic [FLIT_BITS-1:0]          link_data,
  output logic [4:0]                    link_start,
  output logic                          link_flush,

  // FLUSH
  input  logic                          flush_request,
  input  logic                          flush_back,
  output logic                          flush_sent
);

  localparam int RING_FLITS = 5;        // a slot lives up to five cycles at one flit a cycle
  localparam int DEPTH = PACK_CHUNK_CREDITS;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int WORD_BITS = $clog2(FLIT_WORDS);
  localparam int LANE_BITS = $clog2(LANES);

  // Flit numbers wrap at 32. The queues hold at most 16 flits of words that are given out
  // but not yet in the ring, so a frame never runs more than 21 flits ahead of the oldest.
  localparam int SEQ_BITS = 5;

  typedef struct packed {
    logic                  first;
    logic [4:0]            words;       // frame length, with the first chunk
    logic [SEQ_BITS-1:0]   seq;         // flit of the frame's first word
    logic [WORD_BITS-1:0]  word;        // and its word in that flit
    logic [CHUNK_BITS-1:0] data;
  } chunk_t;

  // FIRST STAGE
  logic [SLICES-1:0]     a_valid;
  logic [SLICES-1:0]     a_first;
  logic [4:0]            a_words [SLICES];
  logic [CHUNK_BITS-1:0] a_data [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= '0;
    end else begin
      a_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_first <= slice_first;
    for (int slice = 0; slice < SLICES; slice++) begin
      a_words[slice] <= slice_words[5*slice +: 5];
      a_data[slice] <= slice_data[CHUNK_BITS*slice +: CHUNK_BITS];
    end
  end

  // WORD OFFSETS
  // Frames that arrive in one cycle take their offsets in increasing slice order. Each
  // position is written as its own sum, so that synthesis builds one adder tree for it
  // instead of a chain of shared partial sums.
  localparam int POSITION_BITS = SEQ_BITS + WORD_BITS;

  logic [SEQ_BITS-1:0]      alloc_seq;
  logic [WORD_BITS-1:0]     alloc_word;
  logic [SLICES-1:0]        arrival;
  logic                     any_arrival;
  logic [4:0]               length [SLICES];
  logic [POSITION_BITS-1:0] position [SLICES+1];   // flit and word of each arriving frame

  assign arrival = a_valid & a_first;
  assign any_arrival = |arrival;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      length[slice] = arrival[slice] ? a_words[slice] : 5'd0;
    end
    for (int slice = 0; slice <= SLICES; slice++) begin
      position[slice] = {alloc_seq, alloc_word};
      for (int earlier = 0; earlier < slice; earlier++) begin
        position[slice] = position[slice] + POSITION_BITS'(length[earlier]);
      end
    end
  end

  // QUEUES AND WRITERS
  // The head register of each queue is the second stage from the slice. A chunk is loaded
  // there with its flit position, lane masks and data already rotated to its lanes, so the
  // ring write starts from flops.
  logic [SEQ_BITS-1:0]   slot_seq [RING_FLITS];
  logic [SLICES-1:0]     take;
  logic [SLICES-1:0]     queue_used;
  logic [SLICES-1:0]     head_valid;
  logic [SLICES-1:0]     head_first;
  logic [SEQ_BITS-1:0]   head_seq [SLICES];
  logic [WORD_BITS-1:0]  head_word [SLICES];
  logic [SLICES-1:0]     head_spill;
  logic [FLIT_WORDS-1:0] head_lanes_first [SLICES];
  logic [LANES-2:0]      head_lanes_second [SLICES];   // a chunk spills at most LANES - 1 words
  logic [CHUNK_BITS-1:0] head_data [SLICES];
  logic [RING_FLITS-1:0] hit_first [SLICES];
  logic [RING_FLITS-1:0] hit_second [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    chunk_t                arriving;
    chunk_t                queue [DEPTH-1];
    logic [DEPTH-2:0]      read_select;      // one-hot
    logic [DEPTH-2:0]      write_select;     // one-hot
    logic [INDEX_BITS-1:0] count;
    chunk_t                queue_out;
    chunk_t                queued;
    logic                  queued_valid;
    logic                  head_load;
    logic [4:0]            head_left;        // words of the frame after this chunk
    logic [SEQ_BITS-1:0]   follow_seq;
    logic [WORD_BITS-1:0]  follow_word;
    logic [4:0]            follow_left;
    logic [SEQ_BITS-1:0]   load_seq;
    logic [WORD_BITS-1:0]  load_word;
    logic [4:0]            load_left;
    logic [LANE_BITS:0]    load_words;
    logic [WORD_BITS:0]    load_end;

    // first stage with its offset
    always_comb begin
      arriving.first = a_first[slice];
      arriving.words = a_words[slice];
      {arriving.seq, arriving.word} = position[slice];
      arriving.data = a_data[slice];
      if (a_first[slice]) begin
        arriving.data[6:4] = 3'(slice);
      end
    end

    always_comb begin
      queue_out = '0;
      for (int entry = 0; entry < DEPTH - 1; entry++) begin
        queue_out = queue_out | (queue[entry] & {$bits(chunk_t){read_select[entry]}});
      end
    end

    assign queued = count == '0 ? arriving : queue_out;
    assign queued_valid = count != '0 || a_valid[slice];
    assign head_load = !head_valid[slice] || take[slice];
    assign queue_used[slice] = count != '0;

    // The head keeps the last chunk that it loaded, so the next chunk of the same frame
    // follows it whether it comes at once or after the queue ran empty.
    assign {follow_seq, follow_word} = {head_seq[slice], head_word[slice]} + (SEQ_BITS+WORD_BITS)'(LANES);
    assign follow_left = head_left;

    assign load_seq = queued.first ? queued.seq : follow_seq;
    assign load_word = queued.first ? queued.word : follow_word;
    assign load_left = queued.first ? queued.words : follow_left;
    assign load_words = load_left >= 5'(LANES) ? (LANE_BITS+1)'(LANES) : load_left[LANE_BITS:0];
    assign load_end = (WORD_BITS+1)'(load_word) + (WORD_BITS+1)'(load_words);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[slice] <= 1'b0;
        head_first[slice] <= 1'b0;
        read_select <= (DEPTH-1)'(1);
        write_select <= (DEPTH-1)'(1);
        count <= '0;
      end else begin
        if (head_load) begin
          head_valid[slice] <= queued_valid;
          head_first[slice] <= queued.first;
        end
        if (head_load && count != '0) begin
          read_select <= {read_select[DEPTH-3:0], read_select[DEPTH-2]};
        end
        if (a_valid[slice] && !(head_load && count == '0)) begin
          write_select <= {write_select[DEPTH-3:0], write_select[DEPTH-2]};
        end
        count <= count + INDEX_BITS'(a_valid[slice]) - INDEX_BITS'(head_load && queued_valid);
      end
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < DEPTH - 1; entry++) begin
        if (a_valid[slice] && !(head_load && count == '0) && write_select[entry]) begin
          queue[entry] <= arriving;
        end
      end
      if (head_load && queued_valid) begin
        head_seq[slice] <= load_seq;
        head_word[slice] <= load_word;
        head_left <= load_left - 5'(load_words);
        head_spill[slice] <= load_end > (WORD_BITS+1)'(FLIT_WORDS);
        for (int lane = 0; lane < FLIT_WORDS; lane++) begin
          head_lanes_first[slice][lane] <= lane >= int'(load_word) && lane < int'(load_end);
        end
        for (int lane = 0; lane < LANES - 1; lane++) begin
          head_lanes_second[slice][lane] <= lane + FLIT_WORDS < int'(load_end);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          head_data[slice][32*lane +: 32] <= queued.data[32*LANE_BITS'(LANE_BITS'(lane) - load_word[LANE_BITS-1:0]) +: 32];
        end
      end
    end

    always_comb begin
      for (int slot = 0; slot < RING_FLITS; slot++) begin
        hit_first[slice][slot] = slot_seq[slot] == head_seq[slice];
        hit_second[slice][slot] = slot_seq[slot] == head_seq[slice] + 1'b1;
      end
    end

    // A chunk is written only when every flit that it touches is in the ring.
    assign take[slice] = head_valid[slice] && |hit_first[slice] && (!head_spill[slice] || |hit_second[slice]);

    // CHUNK CREDITS
    // A chunk taken now is credited in the next cycle. Credits still owed after reset wait
    // in the counter.
    logic [INDEX_BITS:0] credits_owed;
    logic                credit_pulse;

    assign credit_pulse = credits_owed != '0 || take[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_owed <= (INDEX_BITS+1)'(DEPTH);
        slice_credit[slice] <= 1'b0;
      end else begin
        credits_owed <= credits_owed + (INDEX_BITS+1)'(take[slice]) - (INDEX_BITS+1)'(credit_pulse);
        slice_credit[slice] <= credit_pulse;
      end
    end
  end

  assign busy = |a_valid || |head_valid || |queue_used;

  // RING WRITE
  logic [31:0]           ring [RING_FLITS][FLIT_WORDS];
  logic [FLIT_WORDS-1:0] slot_written [RING_FLITS];
  logic [FLIT_WORDS-1:0] slot_header [RING_FLITS];   // a frame begins at this word
  logic [4:0]            slot_end [RING_FLITS];      // words given out, once closed
  logic [RING_FLITS-1:0] oldest;
  logic [FLIT_WORDS-1:0] write_enable [RING_FLITS];
  logic [FLIT_WORDS-1:0] header_mark [RING_FLITS];
  logic [31:0]           write_word [RING_FLITS][FLIT_WORDS];

  always_comb begin
    for (int slot = 0; slot < RING_FLITS; slot++) begin
      for (int lane = 0; lane < FLIT_WORDS; lane++) begin
        logic source;
        write_enable[slot][lane] = 1'b0;
        header_mark[slot][lane] = 1'b0;
        write_word[slot][lane] = '0;
        for (int slice = 0; slice < SLICES; slice++) begin
          source = take[slice] && hit_first[slice][slot] && head_lanes_first[slice][lane];
          if (lane < LANES - 1) begin
            source = source || (take[slice] && hit_second[slice][slot] && head_lanes_second[slice][lane]);
          end
          write_enable[slot][lane] = write_enable[slot][lane] | source;
          write_word[slot][lane] = write_word[slot][lane]
                                   | (head_data[slice][32*(lane % LANES) +: 32] & {32{source}});
          header_mark[slot][lane] = header_mark[slot][lane]
                                    | (take[slice] && head_first[slice] && hit_first[slice][slot]
                                       && int'(head_word[slice]) == lane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RING_FLITS; slot++) begin
      for (int lane = 0; lane < FLIT_WORDS; lane++) begin
        if (write_enable[slot][lane]) begin
          ring[slot][lane] <= write_word[slot][lane];
        end
      end
    end
  end

  // FLIT STATUS
  // A flit is closed once the allocation has moved past it. The allocation flit itself
  // leaves as soon as its words are written and no frame arrives, so it never waits.
  logic [RING_FLITS-1:0] is_alloc;
  logic [RING_FLITS-1:0] closed;
  logic [RING_FLITS-1:0] filled;
  logic [RING_FLITS-1:0] ready;
  logic                  partial_close;
  logic                  ring_empty;
  logic                  link_free;
  logic                  leave;

  always_comb begin
    for (int slot = 0; slot < RING_FLITS; slot++) begin
      logic [SEQ_BITS-1:0] behind;
      logic [4:0]          given;
      logic [FLIT_WORDS-1:0] given_mask;
      behind = alloc_seq - slot_seq[slot];
      is_alloc[slot] = behind == '0;
      closed[slot] = behind != '0 && behind[SEQ_BITS-1:SEQ_BITS-3] != 3'b111;
      given = closed[slot] ? slot_end[slot] : is_alloc[slot] ? 5'(alloc_word) : 5'd0;
      for (int lane = 0; lane < FLIT_WORDS; lane++) begin
        given_mask[lane] = lane < int'(given);
      end
      filled[slot] = &(slot_written[slot] | ~given_mask);
      ready[slot] = filled[slot] && (closed[slot] || (is_alloc[slot] && alloc_word != '0 && !any_arrival));
    end
  end

  assign partial_close = |(is_alloc & ready);
  assign ring_empty = alloc_word == '0 && |(oldest & is_alloc);
  assign link_free = !link_valid || link_ready;
  assign leave = link_free && |(oldest & ready);

  // ALLOCATION POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_seq <= '0;
      alloc_word <= '0;
    end else if (any_arrival) begin
      {alloc_seq, alloc_word} <= position[SLICES];
    end else if (partial_close) begin
      alloc_seq <= alloc_seq + 1'b1;
      alloc_word <= '0;
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= RING_FLITS'(1);
      for (int slot = 0; slot < RING_FLITS; slot++) begin
        slot_seq[slot] <= SEQ_BITS'(slot);
        slot_written[slot] <= '0;
        slot_header[slot] <= '0;
        slot_end[slot] <= 5'(FLIT_WORDS);
      end
    end else begin
      for (int slot = 0; slot < RING_FLITS; slot++) begin
        if (leave && oldest[slot]) begin
          slot_seq[slot] <= slot_seq[slot] + SEQ_BITS'(RING_FLITS);
          slot_written[slot] <= '0;
          slot_header[slot] <= '0;
          slot_end[slot] <= 5'(FLIT_WORDS);
        end else begin
          slot_written[slot] <= slot_written[slot] | write_enable[slot];
          slot_header[slot] <= slot_header[slot] | header_mark[slot];
          if (is_alloc[slot] && partial_close) begin
            slot_end[slot] <= 5'(alloc_word);
          end
        end
      end
      if (leave) begin
        oldest <= {oldest[RING_FLITS-2:0], oldest[RING_FLITS-1]};
      end
    end
  end

  // OLDEST FLIT
  // Words that were never given out read as zero, so the receiver finds an end header there.
  logic [FLIT_BITS-1:0]  flit_data;
  logic [FLIT_WORDS-1:0] flit_headers;
  logic [4:0]            flit_start;

  always_comb begin
    flit_data = '0;
    flit_headers = '0;
    for (int slot = 0; slot < RING_FLITS; slot++) begin
      for (int lane = 0; lane < FLIT_WORDS; lane++) begin
        flit_data[32*lane +: 32] = flit_data[32*lane +: 32]
                                   | (ring[slot][lane] & {32{oldest[slot] && slot_written[slot][lane]}});
      end
      flit_headers = flit_headers | (slot_header[slot] & {FLIT_WORDS{oldest[slot]}});
    end
    flit_start = 5'(FLIT_WORDS);
    for (int lane = FLIT_WORDS - 1; lane >= 0; lane--) begin
      if (flit_headers[lane]) begin
        flit_start = 5'(lane);
      end
    end
  end

  // FLUSH
  logic flush_pending;
  logic flush_back_pending;
  logic send_flush;

  assign send_flush = flush_pending && ring_empty && link_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_back_pending <= 1'b0;
      flush_sent <= 1'b0;
    end else begin
      if (flush_request) begin
        flush_pending <= 1'b1;
        flush_back_pending <= flush_back_pending | flush_back;
      end else if (send_flush) begin
        flush_pending <= 1'b0;
        flush_back_pending <= 1'b0;
      end
      flush_sent <= link_valid && link_ready && link_flush;
    end
  end

  // LINK OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else if (leave || send_flush) begin
      link_valid <= 1'b1;
    end else if (link_ready) begin
      link_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_start <= 5'(FLIT_WORDS);
      link_flush <= 1'b0;
    end else if (leave) begin
      link_start <= flit_start;
      link_flush <= 1'b0;
    end else if (send_flush) begin
      link_start <= '0;
      link_flush <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      link_data <= flit_data;
    end else if (send_flush) begin
      link_data <= FLIT_BITS'({flush_back_pending, 7'd0, 3'd0, ENC_FLUSH});
    end
  end

endmodule
