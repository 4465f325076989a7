// Transmit packer: pair queues, word offsets, assembly ring and the link output register.
module lce_packer
  import lce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          busy,           // a pair is in a stage or a queue

  // SLICE OUTPUTS
  input  logic [SLICES-1:0]             slice_valid,
  input  logic [SLICES-1:0]             slice_first,
  input  logic [SLICES*5-1:0]           slice_words,
  input  logic [SLICES*PAIR_BITS-1:0]   slice_data,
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
  localparam int DEPTH = PACK_PAIR_CREDITS;
  localparam int COUNT_BITS = $clog2(DEPTH);
  localparam int WORD_BITS = $clog2(FLIT_WORDS);
  localparam int PAIR_WORDS = 2 * LANES;
  localparam int PAIR_LANE_BITS = $clog2(PAIR_WORDS);

  // A slice holds at most DEPTH + 2 pairs that are not yet in the ring (its queue and two
  // heads), so the queues hold at most AHEAD_FLITS flits of words that are given out, 32
  // at 4 lanes and 18 at 2. The allocation then runs at most AHEAD_FLITS + RING_FLITS
  // flits ahead of the oldest slot, and up to RING_FLITS - 1 slots stand ahead of the
  // allocation, so flit numbers wrap above both together: at 64 at 4 lanes, at 32 at 2.
  localparam int AHEAD_FLITS = SLICES * (DEPTH + 2) * PAIR_WORDS / FLIT_WORDS;
  localparam int SEQ_BITS = $clog2(AHEAD_FLITS + 2 * RING_FLITS);
  localparam int POSITION_BITS = SEQ_BITS + WORD_BITS;

  // Each slice's pairs wait in two queues that keep the same order. The data queue stands
  // beside the slice and takes the pair from the partition pins, together with a copy of
  // its valid, first and length bits, which reaches the offset logic a cycle later. The
  // position queue stands beside the ring. Only flop-to-flop wires run between the two
  // along the strip, in both directions.
  typedef struct packed {
    logic                  first;
    logic [SEQ_BITS-1:0]   seq;         // flit of the pair's first word
    logic [WORD_BITS-1:0]  word;        // and its word in that flit
    logic [WORD_BITS:0]    stop;        // word after the pair's last, up to 23
  } place_t;

  localparam int DATA_ENTRIES = DEPTH;       // plus two heads
  localparam int PLACE_ENTRIES = DEPTH + 1;  // plus the head

  logic [SLICES-1:0]     take;

  // DATA QUEUES
  // A pair is always written into its data queue and moves on to two head registers, the
  // oldest first. It is credited as it enters a head, so the queue holds as many pairs as
  // the credits. The ring's decision reaches the data queue a cycle late, as taken_last,
  // so the queue drops a taken pair one cycle after the ring wrote it, and the ring reads
  // the second head in that cycle. taken_last has a copy at each end, one for the drop and
  // one for the ring's choice of head, so that neither crosses the strip before it is used.
  // Each chunk of the pair has a queue of its own with its own copies of the selects and
  // flags, so that no select drives more than a chunk's bits.
  logic [SLICES-1:0]     side_valid;     // pair bits registered beside each slice
  logic [SLICES-1:0]     side_first;
  logic [4:0]            side_words [SLICES];
  logic [1:0]            taken_last_ring [SLICES];   // a copy for each chunk of the head
  logic [PAIR_BITS-1:0]  head_data [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_data
    logic                    side_rst_n;   // reset copy for the flops beside the slice
    logic [PAIR_BITS-1:0]    framed;
    logic [CHUNK_BITS-1:0]   head_chunk [2];
    logic [1:0]              fill;

    always_ff @(posedge clk) begin
      side_rst_n <= rst_n;
    end

    always_ff @(posedge clk) begin
      if (!side_rst_n) begin
        side_valid[slice] <= 1'b0;
      end else begin
        side_valid[slice] <= slice_valid[slice];
      end
    end

    always_ff @(posedge clk) begin
      side_first[slice] <= slice_first[slice];
      side_words[slice] <= slice_words[5*slice +: 5];
    end

    always_comb begin
      framed = slice_data[PAIR_BITS*slice +: PAIR_BITS];
      if (slice_first[slice]) begin
        framed[6:4] = 3'(slice);
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic                    taken_last;       // the ring took a pair of this slice in the last cycle
      logic [CHUNK_BITS-1:0]   queue [DATA_ENTRIES];
      logic [CHUNK_BITS-1:0]   queue_out;
      logic [DATA_ENTRIES-1:0] read_select;      // one-hot
      logic [DATA_ENTRIES-1:0] write_select;     // one-hot
      logic [DATA_ENTRIES-1:0] filled;           // entries 0 to n - 1 set for n pairs waiting
      logic [CHUNK_BITS-1:0]   first_head;
      logic [CHUNK_BITS-1:0]   second_head;
      logic                    first_valid;
      logic                    second_valid;
      logic                    kept_first;       // first head still held after this cycle's drop

      always_comb begin
        queue_out = '0;
        for (int entry = 0; entry < DATA_ENTRIES; entry++) begin
          queue_out = queue_out | (queue[entry] & {CHUNK_BITS{read_select[entry]}});
        end
      end

      // The queue's fill level is a thermometer code, so the valid bit from the pins only
      // shifts it.
      assign kept_first = taken_last ? second_valid : first_valid;
      assign fill[half] = filled[0] && !(kept_first && second_valid && !taken_last);

      always_ff @(posedge clk) begin
        if (!side_rst_n) begin
          taken_last <= 1'b0;
          first_valid <= 1'b0;
          second_valid <= 1'b0;
          read_select <= DATA_ENTRIES'(1);
          write_select <= DATA_ENTRIES'(1);
          filled <= '0;
        end else begin
          taken_last <= take[slice];
          first_valid <= kept_first || fill[half];
          second_valid <= (second_valid && !taken_last) || (fill[half] && kept_first);
          if (fill[half]) begin
            read_select <= {read_select[DATA_ENTRIES-2:0], read_select[DATA_ENTRIES-1]};
          end
          if (slice_valid[slice]) begin
            write_select <= {write_select[DATA_ENTRIES-2:0], write_select[DATA_ENTRIES-1]};
          end
          case ({slice_valid[slice], fill[half]})
            2'b10:   filled <= {filled[DATA_ENTRIES-2:0], 1'b1};
            2'b01:   filled <= {1'b0, filled[DATA_ENTRIES-1:1]};
            default: filled <= filled;
          endcase
        end
      end

      always_ff @(posedge clk) begin
        for (int entry = 0; entry < DATA_ENTRIES; entry++) begin
          if (slice_valid[slice] && write_select[entry]) begin
            queue[entry] <= framed[CHUNK_BITS*half +: CHUNK_BITS];
          end
        end
        if (taken_last) begin
          first_head <= second_valid ? second_head : queue_out;
        end else if (!first_valid) begin
          first_head <= queue_out;
        end
        if (fill[half] && kept_first) begin
          second_head <= queue_out;
        end
      end

      assign head_chunk[half] = taken_last_ring[slice][half] ? second_head : first_head;
    end

    assign head_data[slice] = {head_chunk[1], head_chunk[0]};

    // PAIR CREDITS
    // Credits still owed after reset wait in the counter.
    logic [COUNT_BITS:0] credits_owed;
    logic                credit_pulse;

    assign credit_pulse = credits_owed != '0 || fill[0];

    always_ff @(posedge clk) begin
      if (!side_rst_n) begin
        credits_owed <= (COUNT_BITS+1)'(DEPTH);
        slice_credit[slice] <= 1'b0;
      end else begin
        credits_owed <= credits_owed + (COUNT_BITS+1)'(fill[0]) - (COUNT_BITS+1)'(credit_pulse);
        slice_credit[slice] <= credit_pulse;
      end
    end
  end

  // RING SIDE RESET
  logic ring_rst_n;

  always_ff @(posedge clk) begin
    ring_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!ring_rst_n) begin
        taken_last_ring[slice] <= '0;
      end else begin
        taken_last_ring[slice] <= {2{take[slice]}};
      end
    end
  end

  // CONTROL INPUT REGISTERS
  logic [SLICES-1:0]     a_valid;
  logic [SLICES-1:0]     a_first;
  logic [4:0]            a_words [SLICES];

  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      a_valid <= '0;
    end else begin
      a_valid <= side_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_first <= side_first;
    a_words <= side_words;
  end

  // WORD OFFSETS
  // Frames that arrive in one cycle take their offsets in increasing slice order. Each
  // position is written as its own sum, so that synthesis builds one adder tree for it
  // instead of a chain of shared partial sums.
  logic [SEQ_BITS-1:0]      alloc_seq;
  logic [WORD_BITS-1:0]     alloc_word;
  logic [SLICES-1:0]        arrival;
  logic                     any_arrival;
  logic [4:0]               length [SLICES];
  logic [POSITION_BITS-1:0] position [SLICES+1];   // flit and word of each arriving frame
  logic [POSITION_BITS-1:0] second_position [SLICES]; // and of its second pair
  logic [WORD_BITS:0]       first_stop [SLICES];      // word after its first pair's last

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
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [PAIR_LANE_BITS:0] first_words;
      logic [WORD_BITS:0]      start_sum;
      logic [WORD_BITS:0]      stop_sum;
      first_words = a_words[slice] >= 5'(PAIR_WORDS) ? (PAIR_LANE_BITS+1)'(PAIR_WORDS)
                                                     : a_words[slice][PAIR_LANE_BITS:0];
      second_position[slice] = {alloc_seq, alloc_word} + POSITION_BITS'(PAIR_WORDS);
      start_sum = (WORD_BITS+1)'(alloc_word);
      stop_sum = (WORD_BITS+1)'(alloc_word) + (WORD_BITS+1)'(first_words);
      for (int earlier = 0; earlier < slice; earlier++) begin
        second_position[slice] = second_position[slice] + POSITION_BITS'(length[earlier]);
        start_sum = start_sum + (WORD_BITS+1)'(length[earlier]);
        stop_sum = stop_sum + (WORD_BITS+1)'(length[earlier]);
      end
      // The stop word counts from the start word within its flit, so the flit bit of the
      // start sum is taken back out.
      first_stop[slice] = {stop_sum[WORD_BITS] ^ start_sum[WORD_BITS], stop_sum[WORD_BITS-1:0]};
    end
  end

  // RING SLOTS
  // Slot k follows slot k - 1 in flit order except after the newest slot, so the slot of
  // a pair's spill is found from the slot of its first word without a second compare.
  logic [SEQ_BITS-1:0]   slot_seq [RING_FLITS];
  logic [RING_FLITS-1:0] oldest;
  logic [RING_FLITS-1:0] newest;

  assign newest = {oldest[0], oldest[RING_FLITS-1:1]};

  // POSITION QUEUES
  logic [SLICES-1:0]     queue_used;
  logic [SLICES-1:0]     head_valid;
  logic [SLICES-1:0]     head_first;
  logic [WORD_BITS-1:0]  head_word [SLICES];
  logic [PAIR_BITS-1:0]  head_lanes [SLICES];          // data head rotated to its lanes
  logic [FLIT_WORDS-1:0] head_lanes_first [SLICES];
  logic [PAIR_WORDS-2:0] head_lanes_second [SLICES];   // a pair spills at most PAIR_WORDS - 1 words
  logic [RING_FLITS-1:0] hit_first [SLICES];
  logic [RING_FLITS-1:0] hit_second [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic                     place_rst_n;      // reset copy for this queue
    place_t                   arriving;
    place_t                   queue [PLACE_ENTRIES];
    place_t                   queue_out;
    place_t                   queued;
    logic [SEQ_BITS-1:0]      head_seq;
    logic [WORD_BITS:0]       head_stop;
    logic [PLACE_ENTRIES-1:0] read_select;      // one-hot
    logic [PLACE_ENTRIES-1:0] write_select;     // one-hot
    logic [COUNT_BITS:0]      count;
    logic                     queued_valid;
    logic                     head_load;
    logic                     queue_write;
    logic [POSITION_BITS-1:0] next_position;    // of the frame's next pair
    logic [4:0]               next_left;
    logic [POSITION_BITS-1:0] pair_position;
    logic [4:0]               pair_left;
    logic [PAIR_LANE_BITS:0]  pair_words;
    logic                     spill;

    always_ff @(posedge clk) begin
      place_rst_n <= rst_n;
    end

    // arriving pair
    assign pair_position = a_first[slice] ? position[slice] : next_position;
    assign pair_left = a_first[slice] ? a_words[slice] : next_left;
    assign pair_words = pair_left >= 5'(PAIR_WORDS) ? (PAIR_LANE_BITS+1)'(PAIR_WORDS) : pair_left[PAIR_LANE_BITS:0];

    // The first pair's stop word and the second pair's position are sums of their own,
    // beside the position, so that none of them waits for another adder.
    always_comb begin
      arriving.first = a_first[slice];
      {arriving.seq, arriving.word} = pair_position;
      arriving.stop = a_first[slice] ? first_stop[slice]
                      : (WORD_BITS+1)'(next_position[WORD_BITS-1:0]) + (WORD_BITS+1)'(pair_words);
    end

    always_ff @(posedge clk) begin
      if (a_valid[slice]) begin
        next_position <= a_first[slice] ? second_position[slice] : next_position + POSITION_BITS'(PAIR_WORDS);
        next_left <= pair_left - 5'(pair_words);
      end
    end

    // queue
    always_comb begin
      queue_out = '0;
      for (int entry = 0; entry < PLACE_ENTRIES; entry++) begin
        queue_out = queue_out | (queue[entry] & {$bits(place_t){read_select[entry]}});
      end
    end

    assign queued = count == '0 ? arriving : queue_out;
    assign queued_valid = count != '0 || a_valid[slice];
    assign head_load = !head_valid[slice] || take[slice];
    assign queue_write = a_valid[slice] && !(head_load && count == '0);
    assign queue_used[slice] = count != '0;

    always_ff @(posedge clk) begin
      if (!place_rst_n) begin
        head_valid[slice] <= 1'b0;
        read_select <= PLACE_ENTRIES'(1);
        write_select <= PLACE_ENTRIES'(1);
        count <= '0;
      end else begin
        if (head_load) begin
          head_valid[slice] <= queued_valid;
        end
        if (head_load && count != '0) begin
          read_select <= {read_select[PLACE_ENTRIES-2:0], read_select[PLACE_ENTRIES-1]};
        end
        if (queue_write) begin
          write_select <= {write_select[PLACE_ENTRIES-2:0], write_select[PLACE_ENTRIES-1]};
        end
        count <= count + (COUNT_BITS+1)'(a_valid[slice]) - (COUNT_BITS+1)'(head_load && queued_valid);
      end
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < PLACE_ENTRIES; entry++) begin
        if (queue_write && write_select[entry]) begin
          queue[entry] <= arriving;
        end
      end
      if (head_load && queued_valid) begin
        head_first[slice] <= queued.first;
        head_seq <= queued.seq;
        head_word[slice] <= queued.word;
        head_stop <= queued.stop;
      end
    end

    // head
    // The data head holds the pair unrotated, and its first word goes to the lane of the
    // pair's word in the flit.
    assign spill = head_stop > (WORD_BITS+1)'(FLIT_WORDS);

    always_comb begin
      for (int lane = 0; lane < PAIR_WORDS; lane++) begin
        head_lanes[slice][32*lane +: 32] =
          head_data[slice][32*PAIR_LANE_BITS'(PAIR_LANE_BITS'(lane) - head_word[slice][PAIR_LANE_BITS-1:0]) +: 32];
      end
      for (int lane = 0; lane < FLIT_WORDS; lane++) begin
        head_lanes_first[slice][lane] = lane >= int'(head_word[slice]) && lane < int'(head_stop);
      end
      for (int lane = 0; lane < PAIR_WORDS - 1; lane++) begin
        head_lanes_second[slice][lane] = lane + FLIT_WORDS < int'(head_stop);
      end
      for (int slot = 0; slot < RING_FLITS; slot++) begin
        hit_first[slice][slot] = slot_seq[slot] == head_seq;
      end
      hit_second[slice] = {hit_first[slice][RING_FLITS-2:0], hit_first[slice][RING_FLITS-1]}
                          & ~{newest[RING_FLITS-2:0], newest[RING_FLITS-1]};
    end

    // A pair is written only when every flit that it touches is in the ring.
    assign take[slice] = head_valid[slice] && |hit_first[slice] && (!spill || |hit_second[slice]);
  end

  // BUSY
  // Registered twice, once beside the queues and once on the way, because the control
  // block sits at the other edge of the die. A pair in the registers beside its slice
  // shows two cycles later, which the control block's wait for eight quiet cycles covers.
  logic busy_here;

  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      busy_here <= 1'b0;
      busy <= 1'b0;
    end else begin
      busy_here <= |a_valid || |head_valid || |queue_used;
      busy <= busy_here;
    end
  end

  // RING WRITE
  logic [31:0]           ring [RING_FLITS][FLIT_WORDS];
  logic [FLIT_WORDS-1:0] slot_written [RING_FLITS];
  logic [FLIT_WORDS-1:0] slot_header [RING_FLITS];   // a frame begins at this word
  logic [4:0]            slot_end [RING_FLITS];      // words given out, once closed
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
          if (lane < PAIR_WORDS - 1) begin
            source = source || (take[slice] && hit_second[slice][slot] && head_lanes_second[slice][lane]);
          end
          write_enable[slot][lane] = write_enable[slot][lane] | source;
          write_word[slot][lane] = write_word[slot][lane]
                                   | (head_lanes[slice][32*(lane % PAIR_WORDS) +: 32] & {32{source}});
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
  // The allocation never falls behind the oldest slot, so a slot is closed when neither it
  // nor an older slot holds the allocation flit. Equal compares take the place of a flit
  // distance, whose subtraction grows with the flit numbers.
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
      is_alloc[slot] = slot_seq[slot] == alloc_seq;
    end
    for (int slot = 0; slot < RING_FLITS; slot++) begin
      logic                  older;
      logic [4:0]            given;
      logic [FLIT_WORDS-1:0] given_mask;
      closed[slot] = !is_alloc[slot];
      older = 1'b1;
      for (int back = 1; back < RING_FLITS; back++) begin
        older = older && !oldest[(slot - back + 1 + RING_FLITS) % RING_FLITS];
        if (older && is_alloc[(slot - back + RING_FLITS) % RING_FLITS]) begin
          closed[slot] = 1'b0;
        end
      end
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
    if (!ring_rst_n) begin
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
    if (!ring_rst_n) begin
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
  // The flush flit's handshake is registered beside the link pins and once more on its way
  // to the control block at the other edge of the die.
  logic flush_pending;
  logic flush_back_pending;
  logic flush_taken;
  logic send_flush;

  assign send_flush = flush_pending && ring_empty && link_free;

  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      flush_pending <= 1'b0;
      flush_back_pending <= 1'b0;
      flush_taken <= 1'b0;
      flush_sent <= 1'b0;
    end else begin
      if (flush_request) begin
        flush_pending <= 1'b1;
        flush_back_pending <= flush_back_pending | flush_back;
      end else if (send_flush) begin
        flush_pending <= 1'b0;
        flush_back_pending <= 1'b0;
      end
      flush_taken <= link_valid && link_ready && link_flush;
      flush_sent <= flush_taken;
    end
  end

  // LINK OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      link_valid <= 1'b0;
    end else if (leave || send_flush) begin
      link_valid <= 1'b1;
    end else if (link_ready) begin
      link_valid <= 1'b0;
    end
  end

  // The flit registers load whenever the link is free, not only when a flit leaves, so
  // their enable is the link's ready rather than the ring's decision. What they hold while
  // link_valid is low is never used.
  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      link_start <= 5'(FLIT_WORDS);
      link_flush <= 1'b0;
    end else if (link_free) begin
      link_start <= send_flush ? 5'd0 : flit_start;
      link_flush <= send_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (link_free) begin
      link_data <= send_flush ? FLIT_BITS'({flush_back_pending, 7'd0, 3'd0, ENC_FLUSH}) : flit_data;
    end
  end

endmodule
