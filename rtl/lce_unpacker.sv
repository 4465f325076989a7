// Receive unpacker: parses each flit's frames, places them in per-slice frame buffers and drains those to the slices.
module lce_unpacker
  import lce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,     // reset of link_rx_ready, a cycle ahead of rst_n
  input  logic [SLICES-1:0]             slice_rst_n,    // copies of rst_n for the slice buffers

  // LINK RECEIVE
  input  logic                          link_rx_valid,
  output logic                          link_rx_ready,
  input  logic [FLIT_BITS-1:0]          link_rx_data,
  input  logic [4:0]                    link_rx_start,
  input  logic                          link_rx_flush,

  // SLICE RECEIVE INPUTS
  output logic [SLICES-1:0]             slice_valid,
  output logic [SLICES-1:0]             slice_first,
  output logic [SLICES*PAIR_BITS-1:0]   slice_data,
  input  logic [SLICES-1:0]             slice_credit,

  // CONTROL
  input  logic                          open,
  output logic                          flush_seen,
  output logic                          flush_seen_back,
  input  logic                          flush_release,
  output logic                          synced,
  output logic [31:0]                   discard_count,
  output logic                          empty
);

  localparam int ENTRIES = 2;                            // frames that a slice's buffer holds
  localparam int ENTRY_WORDS = 19;                       // longest (raw) frame
  localparam int SPILL_WORDS = ENTRY_WORDS - FLIT_WORDS;  // frame words 16 and up
  localparam int POSITIONS = FLIT_WORDS + 1;             // word offsets 0 to 15, and 16 for none
  localparam int VISITS = 6;                             // headers that can begin in one flit
  localparam int RANKS = VISITS - 1;                     // earlier frames of the same slice, at most
  localparam int CREDIT_BITS = $clog2(RX_LINE_CREDITS + 1);
  localparam int PAIR_WORDS = 2 * LANES;                 // frame words in a chunk pair

  // one step along a chain of header positions
  function automatic logic [POSITIONS-1:0] step(input logic [POSITIONS-1:0] from,
                                                input logic [FLIT_WORDS-1:0][POSITIONS-1:0] table_of);
    step = POSITIONS'(from[FLIT_WORDS]) << FLIT_WORDS;
    for (int p = 0; p < FLIT_WORDS; p++)
      step = step | ({POSITIONS{from[p]}} & table_of[p]);
  endfunction

  // a rank, as a thermometer, at or above a limit
  function automatic logic reaches(input logic [RANKS:1] rank, input logic [3:0] limit);
    reaches = limit == '0;
    for (int k = 1; k <= RANKS; k++)
      reaches = reaches | (limit == 4'(k) & rank[k]);
  endfunction

  // LINK INPUT SLOTS
  // The head slot is the one that the parse stage reads; the second slot takes a flit that arrives
  // while the head is held, and both load the link whenever they are free, so no enable waits for
  // link_rx_valid. The header tables and the one-hot start are built on the way in, to keep the walk short.
  logic [1:0]                                slot_valid;
  logic [1:0][FLIT_BITS-1:0]                 slot_data;
  logic [1:0][POSITIONS-1:0]                 slot_start;
  logic [1:0]                                slot_flush;
  logic [1:0][FLIT_WORDS-1:0][POSITIONS-1:0] slot_next;      // where the header after each word's header lies
  logic [1:0][FLIT_WORDS-1:0][POSITIONS-1:0] slot_skip;      // and the one after that
  logic [FLIT_WORDS-1:0][POSITIONS-1:0]      arrival_next;
  logic [FLIT_WORDS-1:0][POSITIONS-1:0]      arrival_skip;
  logic [POSITIONS-1:0]                      arrival_start;
  logic [1:0]                                slots_next;     // flits held after this cycle
  logic                                      accept;
  logic                                      take;
  logic                                      flush_hold;
  logic                                      flush_hold_next;

  // The control block's open and release reach the ready flop through registers of their
  // own beside it, because the control block stands at the other edge of the die.
  logic open_seen;
  logic release_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_seen <= 1'b0;
      release_seen <= 1'b0;
    end else begin
      open_seen <= open;
      release_seen <= flush_release;
    end
  end

  assign accept = link_rx_valid & link_rx_ready;
  assign flush_hold_next = (flush_hold | (accept & link_rx_flush)) & ~release_seen;
  assign slots_next = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(accept) - 2'(take);

  always_comb begin
    for (int p = 0; p < FLIT_WORDS; p++) begin
      logic [6:0]  length;
      logic [33:0] distance;   // one-hot frame length less three words

      // Frame words are 3 + length[6:2], plus one when length[1:0] is 3.
      length = link_rx_data[32*p+7 +: 7];
      distance = 34'(1) << length[6:2];
      if (&length[1:0])
        distance = distance << 1;
      arrival_next[p] = '0;
      for (int t = p + 3; t < FLIT_WORDS; t++)
        arrival_next[p][t] = distance[t-p-3];
      for (int k = 0; k < 34; k++)
        if (p + 3 + k >= FLIT_WORDS)
          arrival_next[p][FLIT_WORDS] = arrival_next[p][FLIT_WORDS] | distance[k];
      if (link_rx_data[32*p +: 4] == ENC_END)
        arrival_next[p] = POSITIONS'(1) << FLIT_WORDS;
    end
    for (int p = 0; p < FLIT_WORDS; p++)
      arrival_skip[p] = step(arrival_next[p], arrival_next);
    arrival_start = link_rx_start >= 5'(FLIT_WORDS) ? POSITIONS'(1) << FLIT_WORDS : POSITIONS'(1) << link_rx_start[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      flush_hold <= 1'b0;
    end else begin
      slot_valid <= {slots_next == 2'd2, slots_next != 2'd0};
      flush_hold <= flush_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      link_rx_ready <= 1'b0;
    else
      link_rx_ready <= open_seen & slots_next != 2'd2 & ~flush_hold_next;
  end

  always_ff @(posedge clk) begin
    if (!slot_valid[0] || take) begin
      slot_data[0] <= slot_valid[1] ? slot_data[1] : link_rx_data;
      slot_start[0] <= slot_valid[1] ? slot_start[1] : arrival_start;
      slot_flush[0] <= slot_valid[1] ? slot_flush[1] : link_rx_flush;
      slot_next[0] <= slot_valid[1] ? slot_next[1] : arrival_next;
      slot_skip[0] <= slot_valid[1] ? slot_skip[1] : arrival_skip;
    end
    if (!slot_valid[1] || take) begin
      slot_data[1] <= link_rx_data;
      slot_start[1] <= arrival_start;
      slot_flush[1] <= link_rx_flush;
      slot_next[1] <= arrival_next;
      slot_skip[1] <= arrival_skip;
    end
  end

  // PARSE STAGE
  // The walk follows the headers of the head slot's flit from the end of any frame that continues
  // into it, and ranks every header among the earlier headers of the same slice.
  logic                                  parse_valid;
  logic                                  parse_flush;
  logic [FLIT_BITS-1:0]                  parse_data;
  logic [FLIT_WORDS-1:0][POSITIONS-1:0]  parse_next;
  logic [FLIT_WORDS-1:0][POSITIONS-1:0]  parse_skip;          // the header after the next one
  logic [POSITIONS-1:0]                  walk_from;
  logic [VISITS-1:0][POSITIONS-1:0]      visit;
  logic [FLIT_WORDS-1:0]                 header_at;
  logic [FLIT_WORDS-1:0]                 headers;
  logic [FLIT_WORDS-1:0][2:0]            word_slice;
  logic [FLIT_WORDS-1:0][5:0]            word_end;            // first word after the frame that starts here
  logic [FLIT_WORDS-1:0][RANKS:1]        rank;                // rank[p][k]: k or more earlier frames of the slice
  logic [FLIT_WORDS-1:0]                 rank_odd;
  logic [FLIT_WORDS-1:0]                 leave;               // the header whose frame runs on
  logic [FLIT_WORDS-1:0][POSITIONS-1:0]  start_after;         // walk start in the next flit if the frame here runs on
  logic [FLIT_WORDS-1:0]                 cont_word;           // continued frame words below 16
  logic [SPILL_WORDS-1:0][FLIT_WORDS-1:0] spill_pick;         // where frame word 16 + t lies
  logic                                  cont_finish;
  logic                                  through;
  logic                                  parse_advance;
  logic                                  cont_valid;          // a frame continues into the head flit
  logic [4:0]                            cont_left;           // its words still to come
  logic [4:0]                            cont_done;           // its words already received
  logic [POSITIONS-1:0]                  cont_start;          // first header after it, one-hot

  assign parse_valid = slot_valid[0];
  assign parse_flush = slot_flush[0];
  assign parse_data = slot_data[0];
  assign parse_next = slot_next[0];
  assign parse_skip = slot_skip[0];
  assign through = cont_valid & cont_left > 5'(FLIT_WORDS);
  assign take = parse_advance & parse_valid;

  always_comb begin
    walk_from = cont_valid ? cont_start : slot_start[0];

    visit[0] = walk_from;
    visit[1] = step(visit[0], parse_next);
    visit[2] = step(visit[0], parse_skip);
    visit[3] = step(visit[2], parse_next);
    visit[4] = step(visit[2], parse_skip);
    visit[5] = step(visit[4], parse_next);
    header_at = '0;
    for (int i = 0; i < VISITS; i++)
      header_at = header_at | visit[i][FLIT_WORDS-1:0];

    for (int p = 0; p < FLIT_WORDS; p++) begin
      word_slice[p] = parse_data[32*p+4 +: 3];
      word_end[p] = 6'(p) + 6'(frame_words(parse_data[32*p+7 +: 7]));
      headers[p] = header_at[p] & parse_data[32*p +: 4] != ENC_END & ~parse_flush;
      leave[p] = headers[p] & word_end[p] > 6'(FLIT_WORDS);
      start_after[p] = word_end[p] >= 6'(2 * FLIT_WORDS) ? POSITIONS'(1) << FLIT_WORDS : POSITIONS'(1) << word_end[p][3:0];
    end

    // Headers lie at least three words apart, so each group of three offsets holds one at most. A
    // header's rank is the number of earlier groups with a header of its slice, kept as a thermometer.
    for (int p = 0; p < FLIT_WORDS; p++) begin
      logic [RANKS-1:0] hit;
      logic [2:0]       earlier;

      hit = '0;
      earlier = '0;
      for (int g = 0; g < p / 3; g++) begin
        for (int q = 3 * g; q < 3 * g + 3; q++)
          hit[g] = hit[g] | (headers[q] & word_slice[q] == word_slice[p]);
        earlier = earlier + 3'(hit[g]);
      end
      rank_odd[p] = ^hit;
      for (int k = 1; k <= RANKS; k++)
        rank[p][k] = earlier >= 3'(k);
    end

    for (int p = 0; p < FLIT_WORDS; p++) begin
      logic [5:0] index;   // frame word of the continued frame at this offset

      index = 6'(cont_done) + 6'(p);
      cont_word[p] = cont_valid & ~parse_flush & 5'(p) < cont_left & index < 6'(FLIT_WORDS);
      for (int t = 0; t < SPILL_WORDS; t++)
        spill_pick[t][p] = cont_valid & ~parse_flush & 5'(p) < cont_left & index == 6'(FLIT_WORDS + t);
    end
    cont_finish = cont_valid & ~parse_flush & cont_left <= 5'(FLIT_WORDS);
  end

  // CONTINUED FRAME
  logic [5:0]           leave_end;
  logic [4:0]           leave_offset;
  logic [POSITIONS-1:0] leave_start;

  always_comb begin
    leave_end = '0;
    leave_offset = '0;
    leave_start = '0;
    for (int p = 0; p < FLIT_WORDS; p++) begin
      leave_end = leave_end | ({6{leave[p]}} & word_end[p]);
      leave_offset = leave_offset | ({5{leave[p]}} & 5'(p));
      leave_start = leave_start | ({POSITIONS{leave[p]}} & start_after[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cont_valid <= 1'b0;
    else if (take)
      cont_valid <= ~parse_flush & (through | |leave);
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (through) begin
        cont_left <= cont_left - 5'(FLIT_WORDS);
        cont_done <= cont_done + 5'(FLIT_WORDS);
        cont_start <= POSITIONS'(1) << 4'(cont_left - 5'(FLIT_WORDS));
      end else begin
        cont_left <= 5'(leave_end - 6'(FLIT_WORDS));
        cont_done <= 5'(FLIT_WORDS) - leave_offset;
        cont_start <= leave_start;
      end
    end
  end

  // PARSED FLIT REGISTER
  logic                                  held_valid;
  logic                                  held_flush;
  logic [FLIT_BITS-1:0]                  held_data;
  logic [FLIT_WORDS-1:0]                 held_headers;
  logic [FLIT_WORDS-1:0][RANKS:1]        held_rank;
  logic [FLIT_WORDS-1:0]                 held_rank_odd;
  logic [FLIT_WORDS-1:0]                 held_leave;
  logic [FLIT_WORDS-1:0]                 held_cont_word;
  logic [SPILL_WORDS-1:0][FLIT_WORDS-1:0] held_spill_pick;
  logic                                  held_cont_finish;
  logic                                  place_done;

  assign parse_advance = ~held_valid | place_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (parse_advance)
      held_valid <= parse_valid;
  end

  always_ff @(posedge clk) begin
    if (parse_advance) begin
      held_flush <= parse_flush;
      held_data <= parse_data;
      held_headers <= headers;
      held_rank <= rank;
      held_rank_odd <= rank_odd;
      held_leave <= leave;
      held_cont_word <= cont_word;
      held_spill_pick <= spill_pick;
      held_cont_finish <= cont_finish;
    end
  end

  // PLACEMENT STAGE
  // A frame of rank r takes the slice's (r + 1)-th free entry. The limit of a slice counts its free
  // entries plus the frames of this flit already placed, so placing frames leaves it unchanged and
  // only frees raise it; a frame whose rank reaches the limit stops the walk there. Once the flit is
  // placed, its frames of the slice leave the limit, which then counts free entries alone.
  logic                                  data_walk;
  logic                                  flush_walk;
  logic                                  discard_walk;
  logic                                  fresh;               // first placement cycle of the held flit
  logic [FLIT_WORDS-1:0]                 active;              // offsets not placed in an earlier cycle
  logic [SLICES-1:0][3:0]                limit;
  logic [SLICES-1:0]                     base;                // entry of the held flit's first frame of the slice
  logic                                  walk_synced;         // a flush flit has been seen
  logic                                  cut_valid;           // a placed frame waits for its next flit
  logic [2:0]                            cut_slice;
  logic                                  cut_entry;
  logic [SLICES-1:0]                     frame_done;          // an entry of the slice frees

  assign data_walk = held_valid & ~held_flush & walk_synced;
  assign flush_walk = held_valid & held_flush;
  assign discard_walk = held_valid & ~held_flush & ~walk_synced;

  logic [FLIT_WORDS-1:0][2:0]  held_slice;
  logic [FLIT_WORDS-1:0][4:0]  held_words;
  logic [FLIT_WORDS-1:0]       fail;
  logic [FLIT_WORDS-1:0]       keep;
  logic [FLIT_WORDS-1:0]       resume_from;         // offsets at or after the first failed header
  logic [FLIT_WORDS-1:0]       placed;
  logic [FLIT_WORDS-1:0]       entry_of;
  logic [SLICES-1:0][2:0]      frames_of;           // frames of each slice in the held flit

  always_comb begin
    logic clear;

    // Headers lie at least three words apart, so each group of three offsets holds one at most.
    for (int s = 0; s < SLICES; s++) begin
      frames_of[s] = '0;
      for (int g = 0; g < (FLIT_WORDS + 2) / 3; g++) begin
        logic hit;

        hit = 1'b0;
        for (int q = 3 * g; q < 3 * g + 3 && q < FLIT_WORDS; q++)
          hit = hit | (held_headers[q] & held_data[32*q+4 +: 3] == 3'(s));
        frames_of[s] = frames_of[s] + 3'(hit);
      end
    end

    for (int p = 0; p < FLIT_WORDS; p++) begin
      held_slice[p] = held_data[32*p+4 +: 3];
      held_words[p] = frame_words(held_data[32*p+7 +: 7]);
      entry_of[p] = base[held_slice[p]] ^ held_rank_odd[p];
      fail[p] = data_walk & held_headers[p] & active[p] & reaches(held_rank[p], limit[held_slice[p]]);
    end

    clear = 1'b1;
    for (int p = 0; p < FLIT_WORDS; p++) begin
      clear = clear & ~fail[p];
      keep[p] = clear;
      placed[p] = data_walk & held_headers[p] & active[p] & clear;
      resume_from[p] = ~clear;
    end
  end

  assign place_done = ~|fail;

  // ENTRY COMMANDS
  // Every offset after a placed header belongs to its frame or lies past the flit's last frame, where
  // a write into the frame's own entry is harmless; continued words come only in the flit's first cycle.
  logic [SLICES-1:0][ENTRIES-1:0]                  claim;
  logic [SLICES-1:0][ENTRIES-1:0][FLIT_WORDS-1:0]  claim_offset;    // one-hot offset of the claiming header
  logic [SLICES-1:0][ENTRIES-1:0][4:0]             claim_words;
  logic [SLICES-1:0][ENTRIES-1:0]                  fill;
  logic [SLICES-1:0][ENTRIES-1:0][FLIT_WORDS-1:0]  word_write;
  logic [SLICES-1:0][ENTRIES-1:0][SPILL_WORDS-1:0] spill_write;
  logic [SPILL_WORDS-1:0][31:0]                    spill_word;
  logic [FLIT_WORDS-1:0]                           owned;
  logic [FLIT_WORDS-1:0][2:0]                      owner_slice;
  logic [FLIT_WORDS-1:0]                           owner_entry;
  logic                                            cut_words;

  always_comb begin
    logic seen;

    for (int p = 0; p < FLIT_WORDS; p++) begin
      seen = 1'b0;
      owner_slice[p] = '0;
      owner_entry[p] = 1'b0;
      for (int q = p; q >= 0; q--) begin
        if (!seen && held_headers[q]) begin
          owner_slice[p] = held_slice[q];
          owner_entry[p] = entry_of[q];
        end
        seen = seen | held_headers[q];
      end
      owned[p] = seen & data_walk & active[p] & keep[p];
    end

    cut_words = fresh & data_walk & cut_valid;
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic cut_here;

        cut_here = cut_words & cut_slice == 3'(s) & cut_entry == 1'(e);
        claim[s][e] = 1'b0;
        claim_words[s][e] = '0;
        fill[s][e] = cut_here & held_cont_finish;
        for (int p = 0; p < FLIT_WORDS; p++) begin
          logic here;

          here = placed[p] & held_slice[p] == 3'(s) & entry_of[p] == 1'(e);
          claim[s][e] = claim[s][e] | here;
          claim_offset[s][e][p] = here;
          claim_words[s][e] = claim_words[s][e] | ({5{here}} & held_words[p]);
          fill[s][e] = fill[s][e] | (here & ~held_leave[p]);
          word_write[s][e][p] = (owned[p] & owner_slice[p] == 3'(s) & owner_entry[p] == 1'(e))
                              | (cut_here & held_cont_word[p]);
        end
        for (int t = 0; t < SPILL_WORDS; t++)
          spill_write[s][e][t] = cut_here & |held_spill_pick[t];
      end
    end

    for (int t = 0; t < SPILL_WORDS; t++) begin
      spill_word[t] = '0;
      for (int p = 0; p < FLIT_WORDS; p++)
        spill_word[t] = spill_word[t] | ({32{held_spill_pick[t][p]}} & held_data[32*p +: 32]);
    end
  end

  // PLACEMENT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      active <= '1;
      limit <= {SLICES{4'(ENTRIES)}};
      base <= '0;
      cut_valid <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        logic       drop;
        logic [3:0] placed_count;

        drop = flush_walk & cut_valid & cut_slice == 3'(s);
        placed_count = parse_advance & data_walk ? 4'(frames_of[s]) : '0;
        limit[s] <= limit[s] + 4'(frame_done[s]) + 4'(drop) - placed_count;
        if (data_walk & place_done)
          base[s] <= base[s] ^ frames_of[s][0];
        if (drop)
          base[s] <= cut_entry;
      end
      fresh <= parse_advance;
      active <= {FLIT_WORDS{parse_advance}} | resume_from;
      if (flush_walk)
        cut_valid <= 1'b0;
      else if (|(placed & held_leave))
        cut_valid <= 1'b1;
      else if (cut_words & held_cont_finish)
        cut_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < FLIT_WORDS; p++)
      if (placed[p] & held_leave[p]) begin
        cut_slice <= held_slice[p];
        cut_entry <= entry_of[p];
      end
  end

  // SLICE FRAME BUFFERS
  // A frame's word i lies at flit offset (header offset + i) mod 16, words 16 and up in the spill words.
  logic [SLICES-1:0][ENTRIES-1:0][ENTRY_WORDS-1:0][31:0] entry_data;
  logic [SLICES-1:0][ENTRIES-1:0][FLIT_WORDS-1:0]        entry_offset;   // one-hot offset of the header
  logic [SLICES-1:0][ENTRIES-1:0][4:0]                   entry_words;
  logic [SLICES-1:0][ENTRIES-1:0]                        entry_whole;    // every word is in

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int p = 0; p < FLIT_WORDS; p++)
          if (word_write[s][e][p])
            entry_data[s][e][p] <= held_data[32*p +: 32];
        for (int t = 0; t < SPILL_WORDS; t++)
          if (spill_write[s][e][t])
            entry_data[s][e][FLIT_WORDS+t] <= spill_word[t];
        if (claim[s][e]) begin
          entry_offset[s][e] <= claim_offset[s][e];
          entry_words[s][e] <= claim_words[s][e];
        end
      end
    end
  end

  // DRAIN TO THE SLICES
  // Each chunk pair is selected from registered state and registered twice on its way to the slice,
  // because the buffers sit with the placement stage and the slices lie up to the die's height away.
  logic [SLICES-1:0]                     drain_busy;
  logic [SLICES-1:0]                     drain_idle;      // a frame may start
  logic [SLICES-1:0][FRAME_PAIRS-1:0]    drain_pair;      // one-hot pair after the first
  logic [SLICES-1:0][FLIT_WORDS-1:0]     drain_offset;    // one-hot offset of the next pair's lane 0
  logic [SLICES-1:0][CREDIT_BITS-1:0]    drain_credit;
  logic [SLICES-1:0]                     read_entry;
  logic [SLICES-1:0]                     drain_start;
  logic [SLICES-1:0]                     drain_active;
  logic [SLICES-1:0]                     drain_last;
  logic [SLICES-1:0]                     drain_free;      // announce the entry as free in the next cycle
  logic [SLICES-1:0][FRAME_PAIRS-1:0]    pair_now;
  logic [SLICES-1:0][FLIT_WORDS-1:0]     offset_now;
  logic [SLICES-1:0][PAIR_BITS-1:0]      drain_word;
  logic [SLICES-1:0][PAIR_WORDS-1:0]     drain_lanes;     // lanes that carry frame words
  logic [SLICES-1:0]                     stage_valid;
  logic [SLICES-1:0]                     stage_first;
  logic [SLICES-1:0][PAIR_WORDS-1:0]     stage_lanes;
  logic [SLICES-1:0][PAIR_BITS-1:0]      stage_data;
  logic [SLICES-1:0]                     out_valid;
  logic [SLICES-1:0]                     out_first;
  logic [SLICES-1:0][PAIR_BITS-1:0]      out_data;

  // An entry is announced free in the cycle before its last pair is read, or in the cycle after its
  // first when it has two pairs or less. A placement that sees the free writes the entry at the end
  // of the last read at the earliest, and its fill then wins over the clear.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [ENTRY_WORDS-1:0][31:0] words;
      logic [4:0]                   length;

      words = entry_data[s][read_entry[s]];
      length = entry_words[s][read_entry[s]];
      drain_start[s] = drain_idle[s] & entry_whole[s][read_entry[s]] & drain_credit[s] != '0;
      drain_active[s] = drain_start[s] | drain_busy[s];
      pair_now[s] = drain_busy[s] ? drain_pair[s] : FRAME_PAIRS'(1);
      offset_now[s] = drain_busy[s] ? drain_offset[s] : entry_offset[s][read_entry[s]];

      drain_last[s] = 1'b0;
      drain_free[s] = drain_start[s] & length <= 5'(2 * PAIR_WORDS);
      for (int k = 0; k < FRAME_PAIRS; k++) begin
        drain_last[s] = drain_last[s] | (drain_active[s] & pair_now[s][k] & length <= 5'(PAIR_WORDS * (k + 1)));
        if (PAIR_WORDS * (k + 2) < ENTRY_WORDS)
          drain_free[s] = drain_free[s] | (drain_active[s] & pair_now[s][k] & length > 5'(PAIR_WORDS * (k + 2))
                                           & length <= 5'(PAIR_WORDS * (k + 3)));
      end

      for (int i = 0; i < PAIR_WORDS; i++) begin
        logic [31:0] word;
        logic        lane_on;
        logic        in_flit;   // the lane's word lies below word 16

        word = '0;
        lane_on = 1'b0;
        in_flit = 1'b0;
        for (int k = 0; k < FRAME_PAIRS; k++) begin
          if (PAIR_WORDS * k + i < ENTRY_WORDS)
            lane_on = lane_on | (pair_now[s][k] & 5'(PAIR_WORDS * k + i) < length);
          if (PAIR_WORDS * k + i < FLIT_WORDS)
            in_flit = in_flit | pair_now[s][k];
          else if (PAIR_WORDS * k + i < ENTRY_WORDS)
            word = word | ({32{pair_now[s][k]}} & words[PAIR_WORDS*k+i]);
        end
        for (int p = 0; p < FLIT_WORDS; p++)
          word = word | ({32{in_flit & offset_now[s][(p - i) & (FLIT_WORDS - 1)]}} & words[p]);
        drain_word[s][32*i +: 32] = word;
        drain_lanes[s][i] = drain_active[s] & lane_on;
      end
    end
  end

  // Lanes past the frame's end are cleared in the second stage, to keep the first one short.
  always_ff @(posedge clk) begin
    stage_data <= drain_word;
    stage_lanes <= drain_lanes;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < PAIR_WORDS; i++)
        out_data[s][32*i +: 32] <= {32{stage_lanes[s][i]}} & stage_data[s][32*i +: 32];
    for (int s = 0; s < SLICES; s++)
      if (drain_active[s])
        drain_offset[s] <= {offset_now[s][FLIT_WORDS-PAIR_WORDS-1:0], offset_now[s][FLIT_WORDS-1 -: PAIR_WORDS]};
  end

  // A frame of one pair is followed by a cycle without a pair, because the slice takes the hit mask of
  // a dictionary frame of one pair in the next cycle, from the frame slot that a new frame would write.
  // The start waits on a register of its own, so that the pause adds no logic to it.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_rst_n[s]) begin
        drain_busy[s] <= 1'b0;
        drain_idle[s] <= 1'b1;
        drain_pair[s] <= '0;
        drain_credit[s] <= '0;
        read_entry[s] <= 1'b0;
        entry_whole[s] <= '0;
        frame_done[s] <= 1'b0;
        stage_valid[s] <= 1'b0;
        stage_first[s] <= 1'b0;
        out_valid[s] <= 1'b0;
        out_first[s] <= 1'b0;
      end else begin
        frame_done[s] <= drain_free[s];
        stage_valid[s] <= drain_active[s];
        stage_first[s] <= drain_start[s];
        out_valid[s] <= stage_valid[s];
        out_first[s] <= stage_first[s];
        drain_credit[s] <= drain_credit[s] + CREDIT_BITS'(slice_credit[s]) - CREDIT_BITS'(drain_start[s]);
        drain_idle[s] <= ~drain_active[s] | (drain_last[s] & ~drain_start[s]);
        if (drain_active[s]) begin
          drain_busy[s] <= ~drain_last[s];
          drain_pair[s] <= pair_now[s] << 1;
        end
        if (drain_last[s]) begin
          entry_whole[s][read_entry[s]] <= 1'b0;
          read_entry[s] <= ~read_entry[s];
        end
        for (int e = 0; e < ENTRIES; e++)
          if (fill[s][e])
            entry_whole[s][e] <= 1'b1;
      end
    end
  end

  assign slice_valid = out_valid;
  assign slice_first = out_first;
  assign slice_data = out_data;

  // FLUSH AND SYNCHRONIZATION
  // The status outputs are registered copies, so their wires to the control block start at a register.
  // The discard pulse passes two registers on its way to the counter, which feeds the register block
  // across the die.
  logic [1:0] discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_synced <= 1'b0;
      synced <= 1'b0;
      flush_seen <= 1'b0;
      discard_count <= '0;
    end else begin
      flush_seen <= flush_walk;
      if (flush_walk)
        walk_synced <= 1'b1;
      if (flush_seen)
        synced <= 1'b1;
      if (discard[1] & ~&discard_count)
        discard_count <= discard_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    discard <= {discard[0], discard_walk};
    if (flush_walk)
      flush_seen_back <= held_data[14];
  end

  // EMPTY
  // With no flit held, a limit below the entry count means frames in the slice's buffer. The result
  // is registered once more before it leaves for the control block.
  logic [SLICES-1:0] slice_idle;
  logic              empty_here;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_rst_n[s])
        slice_idle[s] <= 1'b1;
      else
        slice_idle[s] <= ~drain_busy[s] & ~stage_valid[s] & ~out_valid[s] & ~frame_done[s] & limit[s] == 4'(ENTRIES);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_here <= 1'b1;
      empty <= 1'b1;
    end else begin
      empty_here <= ~|slot_valid & ~held_valid & &slice_idle;
      empty <= empty_here;
    end
  end

endmodule
