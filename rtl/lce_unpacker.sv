// Receive unpacker: walks the frames of each flit into per-slice frame buffers and drains them to the slices.
module lce_unpacker
  import lce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // LINK RECEIVE
  input  logic                          link_rx_valid,
  output logic                          link_rx_ready,
  input  logic [FLIT_BITS-1:0]          link_rx_data,
  input  logic [4:0]                    link_rx_start,
  input  logic                          link_rx_flush,

  // SLICE RECEIVE INPUTS
  output logic [SLICES-1:0]             slice_valid,
  output logic [SLICES-1:0]             slice_first,
  output logic [SLICES*CHUNK_BITS-1:0]  slice_data,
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

  localparam int ENTRY_WORDS = 19;                       // longest (raw) frame
  localparam int SPILL_WORDS = ENTRY_WORDS - FLIT_WORDS;  // frame words 16 and up
  localparam int POSITIONS = FLIT_WORDS + 1;             // word offsets 0 to 15, and 16 for none
  localparam int VISITS = 6;                             // headers that can begin in one flit
  localparam int CHUNK_INDEX_BITS = $clog2(FRAME_CHUNKS);
  localparam int CREDIT_BITS = $clog2(RX_LINE_CREDITS + 1);

  // one step along a chain of header positions
  function automatic logic [POSITIONS-1:0] step(input logic [POSITIONS-1:0] from,
                                                input logic [FLIT_WORDS-1:0][POSITIONS-1:0] table_of);
    step = POSITIONS'(from[FLIT_WORDS]) << FLIT_WORDS;
    for (int p = 0; p < FLIT_WORDS; p++)
      step = step | ({POSITIONS{from[p]}} & table_of[p]);
  endfunction

  // LINK INPUT REGISTER AND SKID
  logic                  head_valid;
  logic                  head_flush;
  logic [FLIT_BITS-1:0]  head_data;
  logic [FLIT_WORDS-1:0][POSITIONS-1:0] head_next;     // where the header after each word's header lies
  logic [FLIT_WORDS-1:0][POSITIONS-1:0] head_skip;     // and the one after that
  logic [FLIT_BITS-1:0]  arrival;
  logic [FLIT_WORDS-1:0][POSITIONS-1:0] arrival_next;
  logic [FLIT_WORDS-1:0][POSITIONS-1:0] arrival_skip;
  logic                  skid_valid;
  logic                  skid_flush;
  logic [4:0]            skid_start;
  logic [FLIT_BITS-1:0]  skid_data;
  logic                  flush_hold;
  logic                  accept;
  logic                  head_done;
  logic                  head_free;
  logic                  skid_next;
  logic                  flush_hold_next;
  logic [4:0]            start_in;

  assign accept = link_rx_valid & link_rx_ready;
  assign head_free = ~head_valid | head_done;
  assign skid_next = ~head_free & (skid_valid | accept);
  assign flush_hold_next = (flush_hold | (accept & link_rx_flush)) & ~flush_release;
  assign start_in = skid_valid ? skid_start : link_rx_start;
  assign arrival = skid_valid ? skid_data : link_rx_data;

  // The chain tables are built on the way into the input register, to keep them out of the walk.
  always_comb begin
    for (int p = 0; p < FLIT_WORDS; p++) begin
      logic [6:0]  length;
      logic [33:0] distance;   // one-hot frame length less three words

      // Frame words are 3 + length[6:2], plus one when length[1:0] is 3; the sum is kept one-hot.
      length = arrival[32*p+7 +: 7];
      distance = 34'(1) << length[6:2];
      if (&length[1:0])
        distance = distance << 1;
      arrival_next[p] = '0;
      for (int t = p + 3; t < FLIT_WORDS; t++)
        arrival_next[p][t] = distance[t-p-3];
      for (int k = 0; k < 34; k++)
        if (p + 3 + k >= FLIT_WORDS)
          arrival_next[p][FLIT_WORDS] = arrival_next[p][FLIT_WORDS] | distance[k];
      if (arrival[32*p +: 4] == ENC_END)
        arrival_next[p] = POSITIONS'(1) << FLIT_WORDS;
    end
    for (int p = 0; p < FLIT_WORDS; p++)
      arrival_skip[p] = step(arrival_next[p], arrival_next);
  end

  // Ready is registered, so a flit can arrive in the cycle in which the walk stalls; the skid takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      flush_hold <= 1'b0;
      link_rx_ready <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= skid_valid | accept;
      skid_valid <= skid_next;
      flush_hold <= flush_hold_next;
      link_rx_ready <= open & ~skid_next & ~flush_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data <= link_rx_data;
      skid_start <= link_rx_start;
      skid_flush <= link_rx_flush;
    end
    if (head_free) begin
      head_data <= arrival;
      head_next <= arrival_next;
      head_skip <= arrival_skip;
      head_flush <= skid_valid ? skid_flush : link_rx_flush;
    end
  end

  // WALK KINDS
  logic data_walk;
  logic flush_walk;
  logic discard_walk;

  assign data_walk = head_valid & ~head_flush & synced;
  assign flush_walk = head_valid & head_flush;
  assign discard_walk = head_valid & ~head_flush & ~synced;

  // HEADER FIELDS AT EVERY WORD
  logic [FLIT_WORDS-1:0]                 end_code;
  logic [FLIT_WORDS-1:0]                 straddle;
  logic [FLIT_WORDS-1:0][2:0]            frame_slice;
  logic [FLIT_WORDS-1:0][4:0]            frame_length;
  logic [FLIT_WORDS-1:0][5:0]            frame_end;
  logic [FLIT_WORDS-1:0][POSITIONS-1:0]  start_after;    // walk start in the next flit when a frame here runs on
  logic [FLIT_WORDS-1:0][FLIT_WORDS-1:0] covers;         // covers[p][q]: word p lies in a frame at q

  always_comb begin
    for (int p = 0; p < FLIT_WORDS; p++) begin
      end_code[p] = head_data[32*p +: 4] == ENC_END;
      frame_slice[p] = head_data[32*p+4 +: 3];
      frame_length[p] = frame_words(head_data[32*p+7 +: 7]);
      frame_end[p] = 6'(p) + 6'(frame_length[p]);
      straddle[p] = frame_end[p] > 6'(FLIT_WORDS);

      if (frame_end[p] >= 6'(2 * FLIT_WORDS))
        start_after[p] = POSITIONS'(1) << FLIT_WORDS;
      else
        start_after[p] = POSITIONS'(1) << frame_end[p][3:0];

      for (int q = 0; q < FLIT_WORDS; q++)
        covers[p][q] = q <= p && 6'(p) < frame_end[q];
    end
  end

  // HEADER CHAIN
  logic [POSITIONS-1:0]             walk_from;
  logic [VISITS-1:0][POSITIONS-1:0] visit;
  logic [FLIT_WORDS-1:0]            header_at;
  logic [FLIT_WORDS-1:0]            frame_at;

  always_comb begin
    visit[0] = walk_from;
    visit[1] = step(visit[0], head_next);
    visit[2] = step(visit[0], head_skip);
    visit[3] = step(visit[2], head_next);
    visit[4] = step(visit[2], head_skip);
    visit[5] = step(visit[4], head_next);
    header_at = '0;
    for (int i = 0; i < VISITS; i++)
      header_at = header_at | visit[i][FLIT_WORDS-1:0];
  end

  assign frame_at = header_at & ~end_code & {FLIT_WORDS{data_walk}};

  // FRAME BUFFER STATE
  logic [SLICES-1:0][1:0][ENTRY_WORDS-1:0][31:0] entry_data;
  logic [SLICES-1:0][1:0][3:0]                   entry_offset;   // word of the header in its flit
  logic [SLICES-1:0][1:0][4:0]                   entry_length;   // frame words
  logic [SLICES-1:0][1:0]                        entry_used;
  logic [SLICES-1:0][1:0]                        entry_whole;    // every word is in
  logic [SLICES-1:0]                             write_entry;
  logic [SLICES-1:0]                             read_entry;
  logic [SLICES-1:0]                             free_one;
  logic [SLICES-1:0]                             free_two;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      free_one[s] = ~entry_used[s][write_entry[s]];
      free_two[s] = ~entry_used[s][0] & ~entry_used[s][1];
    end
  end

  // ROOM CHECK
  // A frame needs an entry of its own slice; the walk stops at the first frame that finds none.
  logic [SLICES-1:0][FLIT_WORDS-1:0] of_slice;
  logic [SLICES-1:0][FLIT_WORDS-1:0] seen_one;
  logic [SLICES-1:0][FLIT_WORDS-1:0] seen_two;
  logic [SLICES-1:0][FLIT_WORDS-1:0] first_of;
  logic [SLICES-1:0][FLIT_WORDS-1:0] second_of;
  logic [FLIT_WORDS-1:0]             fail;
  logic [FLIT_WORDS-1:0]             entry_bit;
  logic [FLIT_WORDS-1:0]             keep;
  logic [FLIT_WORDS-1:0]             resume_at;

  always_comb begin
    logic clear;

    fail = '0;
    entry_bit = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < FLIT_WORDS; p++)
        of_slice[s][p] = frame_at[p] & (frame_slice[p] == 3'(s));
      seen_one[s][0] = 1'b0;
      seen_two[s][0] = 1'b0;
      for (int p = 1; p < FLIT_WORDS; p++) begin
        seen_one[s][p] = seen_one[s][p-1] | of_slice[s][p-1];
        seen_two[s][p] = seen_two[s][p-1] | (of_slice[s][p-1] & seen_one[s][p-1]);
      end
      first_of[s] = of_slice[s] & ~seen_one[s];
      second_of[s] = of_slice[s] & seen_one[s] & ~seen_two[s];
      fail = fail | (first_of[s] & {FLIT_WORDS{~free_one[s]}})
                  | (second_of[s] & {FLIT_WORDS{~free_two[s]}})
                  | (of_slice[s] & seen_two[s]);
      entry_bit = entry_bit | (of_slice[s] & ({FLIT_WORDS{write_entry[s]}} ^ seen_one[s]));
    end

    clear = 1'b1;
    for (int p = 0; p < FLIT_WORDS; p++) begin
      resume_at[p] = clear & fail[p];
      clear = clear & ~fail[p];
      keep[p] = clear;
    end
  end

  assign head_done = ~data_walk | ~|fail;

  // CONTINUED FRAME
  // A frame that runs past its flit keeps its entry; its later words land at their own flit
  // offsets, and words 16 and up in the spill words of the entry.
  logic                   cont_valid;
  logic [2:0]             cont_slice;
  logic                   cont_entry;
  logic [4:0]             cont_done;     // words already received
  logic [4:0]             cont_length;
  logic [4:0]             cont_left;
  logic                   cont_finish;
  logic                   cont_through;
  logic [FLIT_WORDS-1:0]  cont_words;
  logic [SPILL_WORDS-1:0] cont_spill;
  logic [SPILL_WORDS-1:0][31:0] spill_source;

  assign cont_left = cont_length - cont_done;
  assign cont_finish = data_walk & cont_valid & cont_left <= 5'(FLIT_WORDS);
  assign cont_through = data_walk & cont_valid & cont_left > 5'(FLIT_WORDS);

  always_comb begin
    for (int p = 0; p < FLIT_WORDS; p++)
      cont_words[p] = data_walk & cont_valid & 5'(p) < cont_left & 6'(p) + 6'(cont_done) < 6'(FLIT_WORDS);
    for (int t = 0; t < SPILL_WORDS; t++) begin
      cont_spill[t] = data_walk & cont_valid & 5'(FLIT_WORDS + t) >= cont_done
                    & 5'(FLIT_WORDS + t) < cont_length & 5'(t) < cont_done;
      spill_source[t] = head_data[32 * 4'(4'(t) - cont_done[3:0]) +: 32];
    end
  end

  // LEAVING FRAME
  logic [FLIT_WORDS-1:0] leave;
  logic                  leave_any;
  logic [2:0]            leave_slice;
  logic                  leave_entry;
  logic [4:0]            leave_length;
  logic [4:0]            leave_done;
  logic [POSITIONS-1:0]  leave_start;

  assign leave = frame_at & straddle & keep;
  assign leave_any = |leave;

  always_comb begin
    leave_slice = '0;
    leave_entry = 1'b0;
    leave_length = '0;
    leave_done = '0;
    leave_start = '0;
    for (int p = 0; p < FLIT_WORDS; p++) begin
      leave_slice = leave_slice | ({3{leave[p]}} & frame_slice[p]);
      leave_entry = leave_entry | (leave[p] & entry_bit[p]);
      leave_length = leave_length | ({5{leave[p]}} & frame_length[p]);
      leave_done = leave_done | ({5{leave[p]}} & 5'(FLIT_WORDS - p));
      leave_start = leave_start | ({POSITIONS{leave[p]}} & start_after[p]);
    end
  end

  // NEXT WALK START
  logic                 cont_valid_next;
  logic [POSITIONS-1:0] cont_start;
  logic [POSITIONS-1:0] flit_start;
  logic [4:0]           through_left;

  assign through_left = cont_left - 5'(FLIT_WORDS);
  assign cont_valid_next = data_walk ? (cont_through | leave_any) : cont_valid & ~flush_walk;

  always_comb begin
    if (data_walk & leave_any)
      cont_start = leave_start;
    else if (cont_through)
      cont_start = through_left >= 5'(FLIT_WORDS) ? POSITIONS'(1) << FLIT_WORDS : POSITIONS'(1) << through_left[3:0];
    else
      cont_start = cont_left >= 5'(FLIT_WORDS) ? POSITIONS'(1) << FLIT_WORDS : POSITIONS'(1) << cont_left[3:0];
    flit_start = start_in >= 5'(FLIT_WORDS) ? POSITIONS'(1) << FLIT_WORDS : POSITIONS'(1) << start_in[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      walk_from <= '0;
    else if (!head_done)
      walk_from <= {1'b0, resume_at};
    else
      walk_from <= cont_valid_next ? cont_start : flit_start;
  end

  // ENTRY TARGETS
  logic [SLICES-1:0][1:0][FLIT_WORDS-1:0] target;
  logic [SLICES-1:0][1:0][FLIT_WORDS-1:0] word_write;
  logic [SLICES-1:0][1:0][SPILL_WORDS-1:0] spill_write;
  logic [SLICES-1:0][1:0]                 entry_claim;
  logic [SLICES-1:0][1:0]                 entry_fill;
  logic [SLICES-1:0][1:0]                 cont_here;
  logic [SLICES-1:0][1:0][3:0]            target_offset;
  logic [SLICES-1:0][1:0][4:0]            target_length;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < 2; e++) begin
        target[s][e] = (write_entry[s] == 1'(e)) ? first_of[s] : second_of[s];
        cont_here[s][e] = cont_valid & cont_slice == 3'(s) & cont_entry == 1'(e);

        // Words are written into any free target entry, even past a stall; only a kept frame claims it.
        for (int p = 0; p < FLIT_WORDS; p++)
          word_write[s][e][p] = (~entry_used[s][e] & |(target[s][e] & covers[p]))
                              | (cont_here[s][e] & cont_words[p]);
        for (int t = 0; t < SPILL_WORDS; t++)
          spill_write[s][e][t] = cont_here[s][e] & cont_spill[t];

        entry_claim[s][e] = |(target[s][e] & keep);
        entry_fill[s][e] = |(target[s][e] & keep & ~straddle) | (cont_here[s][e] & cont_finish);

        target_offset[s][e] = '0;
        target_length[s][e] = '0;
        for (int q = 0; q < FLIT_WORDS; q++) begin
          target_offset[s][e] = target_offset[s][e] | ({4{target[s][e][q]}} & 4'(q));
          target_length[s][e] = target_length[s][e] | ({5{target[s][e][q]}} & frame_length[q]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < 2; e++) begin
        for (int p = 0; p < FLIT_WORDS; p++)
          if (word_write[s][e][p])
            entry_data[s][e][p] <= head_data[32*p +: 32];
        for (int t = 0; t < SPILL_WORDS; t++)
          if (spill_write[s][e][t])
            entry_data[s][e][FLIT_WORDS+t] <= spill_source[t];
        if (~entry_used[s][e] & |target[s][e]) begin
          entry_offset[s][e] <= target_offset[s][e];
          entry_length[s][e] <= target_length[s][e];
        end
      end
    end
  end

  // DRAIN TO THE SLICES
  logic [SLICES-1:0]                        drain_busy;
  logic [SLICES-1:0][CHUNK_INDEX_BITS-1:0]  drain_chunk;
  logic [SLICES-1:0][CREDIT_BITS-1:0]       drain_credit;
  logic [SLICES-1:0]                        drain_start;
  logic [SLICES-1:0]                        drain_read;
  logic [SLICES-1:0]                        drain_last;
  logic [SLICES-1:0][CHUNK_BITS-1:0]        drain_word;
  logic [SLICES-1:0]                        stage1_valid;
  logic [SLICES-1:0]                        stage1_first;
  logic [SLICES-1:0][CHUNK_BITS-1:0]        stage1_data;
  logic [SLICES-1:0]                        stage2_valid;
  logic [SLICES-1:0]                        stage2_first;
  logic [SLICES-1:0][CHUNK_BITS-1:0]        stage2_data;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [CHUNK_INDEX_BITS-1:0] chunk;
      logic [4:0]                  length;
      logic [3:0]                  rotate;
      logic [4:0]                  index;

      length = entry_length[s][read_entry[s]];
      chunk = drain_busy[s] ? drain_chunk[s] : '0;
      drain_start[s] = ~drain_busy[s] & entry_whole[s][read_entry[s]] & drain_credit[s] != '0;
      drain_read[s] = drain_start[s] | drain_busy[s];
      drain_last[s] = drain_read[s] & 5'(LANES) * 5'(chunk) + 5'(LANES) >= length;
      rotate = entry_offset[s][read_entry[s]] + 4'(LANES * chunk);

      for (int i = 0; i < LANES; i++) begin
        index = 5'(LANES) * 5'(chunk) + 5'(i);
        if (index >= length || index >= 5'(ENTRY_WORDS))
          drain_word[s][32*i +: 32] = '0;
        else if (index >= 5'(FLIT_WORDS))
          drain_word[s][32*i +: 32] = entry_data[s][read_entry[s]][index];
        else
          drain_word[s][32*i +: 32] = entry_data[s][read_entry[s]][4'(rotate + 4'(i))];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (drain_read[s]) begin
        stage1_first[s] <= drain_start[s];
        stage1_data[s] <= drain_word[s];
      end
      if (stage1_valid[s]) begin
        stage2_first[s] <= stage1_first[s];
        stage2_data[s] <= stage1_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy <= '0;
      drain_chunk <= '0;
      drain_credit <= '0;
      stage1_valid <= '0;
      stage2_valid <= '0;
    end else begin
      stage1_valid <= drain_read;
      stage2_valid <= stage1_valid;
      for (int s = 0; s < SLICES; s++) begin
        drain_credit[s] <= drain_credit[s] + CREDIT_BITS'(slice_credit[s]) - CREDIT_BITS'(drain_start[s]);
        if (drain_read[s]) begin
          drain_busy[s] <= ~drain_last[s];
          drain_chunk[s] <= drain_last[s] ? '0 : (drain_busy[s] ? drain_chunk[s] : '0) + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      slice_data[s*CHUNK_BITS +: CHUNK_BITS] = stage2_data[s];
  end

  assign slice_valid = stage2_valid;
  assign slice_first = stage2_first;

  // ENTRY FLAGS AND POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_used <= '0;
      entry_whole <= '0;
      write_entry <= '0;
      read_entry <= '0;
      cont_valid <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int e = 0; e < 2; e++) begin
          if (entry_claim[s][e])
            entry_used[s][e] <= 1'b1;
          if (entry_fill[s][e])
            entry_whole[s][e] <= 1'b1;
          if ((drain_last[s] & read_entry[s] == 1'(e)) | (flush_walk & cont_here[s][e])) begin
            entry_used[s][e] <= 1'b0;
            entry_whole[s][e] <= 1'b0;
          end
        end
        if (entry_claim[s][write_entry[s]] & ~entry_claim[s][~write_entry[s]])
          write_entry[s] <= ~write_entry[s];
        if (flush_walk & cont_valid & cont_slice == 3'(s))
          write_entry[s] <= cont_entry;
        if (drain_last[s])
          read_entry[s] <= ~read_entry[s];
      end
      cont_valid <= cont_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cont_through)
      cont_done <= cont_done + 5'(FLIT_WORDS);
    else if (data_walk) begin
      cont_slice <= leave_slice;
      cont_entry <= leave_entry;
      cont_done <= leave_done;
      cont_length <= leave_length;
    end
  end

  // FLUSH AND SYNCHRONIZATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      flush_seen <= 1'b0;
      discard_count <= '0;
    end else begin
      flush_seen <= flush_walk;
      if (flush_walk)
        synced <= 1'b1;
      if (discard_walk & ~&discard_count)
        discard_count <= discard_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_walk)
      flush_seen_back <= head_data[14];
  end

  assign empty = ~head_valid & ~skid_valid & ~cont_valid & ~|entry_used & ~|stage1_valid & ~|stage2_valid;

endmodule
