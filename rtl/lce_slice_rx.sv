// Receive half of a slice: decodes frames and replays every word through the mirror banks.
module lce_slice_rx
  import lce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  output logic                        clearing,
  output logic                        busy,

  input  logic                        rx_in_valid,
  input  logic                        rx_in_first,
  input  logic [PAIR_BITS-1:0]        rx_in_data,
  output logic                        rx_in_credit,

  output logic                        rx_out_valid,
  output logic                        rx_out_first,
  output logic [CHUNK_BITS-1:0]       rx_out_data,
  output logic [CHUNK_HDR_BITS-1:0]   rx_out_header,
  input  logic                        rx_out_credit,

  output logic [2:0]                  hit_count,
  output logic [2:0]                  miss_count
);

  localparam int PAIR_WORDS = 2 * LANES;
  localparam int FRAME_WORDS = 19;               // longest (raw) frame
  localparam int SLOT_BITS = $clog2(FRAME_PAIRS);
  localparam int MASK_PAIR = 2 / PAIR_WORDS;     // the pair that carries frame word 2, the hit mask
  localparam int CHUNK_INDEX_BITS = $clog2(CHUNKS);
  localparam int OUT_LINES = 2;                  // lines between the feed and the output
  localparam int BUFFER_CHUNKS = OUT_LINES * CHUNKS;
  localparam int BUFFER_BITS = $clog2(BUFFER_CHUNKS);

  // PORT REGISTERS
  logic clear_q;
  logic out_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      clear_q <= clear;
      out_credit_q <= rx_out_credit;
    end
  end

  // FRAME ASSEMBLY
  // The input pair goes straight into its frame slot, which is the port register. Only the
  // words that a frame can have are kept.
  logic [31:0]               frame_word [FRAME_WORDS];
  logic [32*FRAME_WORDS-1:0] frame;
  logic [SLOT_BITS-1:0]      next_slot;
  logic [SLOT_BITS-1:0]      in_slot;
  logic                      pair_valid;   // a pair was written at the last edge
  logic [SLOT_BITS-1:0]      pair_slot;
  logic                      frame_dict;   // the frame in the slots is a dictionary frame

  assign in_slot = rx_in_first ? '0 : next_slot;

  for (genvar w = 0; w < FRAME_WORDS; w++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (rx_in_valid && in_slot == SLOT_BITS'(w / PAIR_WORDS)) begin
        frame_word[w] <= rx_in_data[32*(w % PAIR_WORDS) +: 32];
      end
    end

    assign frame[32*w +: 32] = frame_word[w];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= '0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= rx_in_valid;
      if (rx_in_valid) begin
        next_slot <= in_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_slot <= in_slot;
  end

  // The encoding is decoded once more at the port, so that the frame's completion does not wait
  // for the wide decode that steers the rebuilt line.
  always_ff @(posedge clk) begin
    if (rx_in_valid && rx_in_first) begin
      frame_dict <= rx_in_data[3:0] == ENC_DICT;
    end
  end

  // FRAME FIELDS
  logic [3:0]              encoding;
  logic [6:0]              length;
  logic [MSG_HDR_BITS-1:0] message_header;
  logic [527:0]            payload;
  logic [4:0]              words_minus_one;
  logic [SLOT_BITS-1:0]    last_slot;
  logic                    last_pair;
  logic                    walk_first;    // the frame ends with the pair of its hit mask
  logic                    frame_done;
  logic                    walk_wait;

  assign encoding = frame[3:0];
  assign length = frame[13:7];
  assign message_header = frame[79:16];
  assign payload = frame[80 +: 528];
  assign words_minus_one = frame_words(length) - 1'b1;
  assign last_slot = SLOT_BITS'(words_minus_one >> $clog2(PAIR_WORDS));
  assign last_pair = pair_valid && pair_slot == last_slot;
  assign walk_first = pair_slot == SLOT_BITS'(MASK_PAIR) && frame_dict;
  assign frame_done = last_pair && !walk_first;

  // A dictionary frame that ends with the pair of its hit mask is done a cycle later, once the
  // walk has taken the mask. The sender leaves that cycle free of pairs, so the frame slots hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_wait <= 1'b0;
    end else begin
      walk_wait <= last_pair && walk_first;
    end
  end

  // DECODERS
  logic [LINE_BITS-1:0] bdi_line;
  logic [LINE_BITS-1:0] dict_words;
  logic [15:0]          dict_hit;

  lce_bdi_dec u_bdi_dec (
    .encoding (encoding),
    .payload  (payload[287:0]),
    .line     (bdi_line)
  );

  // The hit mask is frame word 2, so the walk takes it in the cycle after its pair arrives and runs
  // while the later pairs arrive.
  lce_dict_dec u_dict_dec (
    .clk         (clk),
    .walk_enable (pair_valid && pair_slot == SLOT_BITS'(MASK_PAIR)),
    .walk_mask   (payload[15:0]),
    .payload     (payload),
    .hit         (dict_hit),
    .words       (dict_words)
  );

  logic [LINE_BITS-1:0] line_words;
  logic [15:0]          line_by_code;

  always_comb begin
    case (encoding)
      ENC_DICT: begin
        line_words = dict_words;
        line_by_code = dict_hit;
      end
      ENC_RAW: begin
        line_words = payload[LINE_BITS-1:0];
        line_by_code = '0;
      end
      default: begin
        line_words = bdi_line;
        line_by_code = '0;
      end
    endcase
  end

  // CLEAR WALK
  logic                walk_active;
  logic [SET_BITS-1:0] walk_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b1;
      walk_set <= '0;
    end else if (clear_q) begin
      walk_active <= 1'b1;
      walk_set <= '0;
    end else if (walk_active) begin
      walk_active <= walk_set != SET_BITS'(SETS - 1);
      walk_set <= walk_set + 1'b1;
    end
  end

  assign clearing = walk_active;

  // LINE QUEUE
  // A frame that cannot enter the mirror feed waits here as its rebuilt line, so the frame
  // register is free for the next frame. The frame register is the last of the
  // RX_LINE_CREDITS frame slots, and it holds its frame only while the queue is full.
  localparam int QUEUE_LINES = RX_LINE_CREDITS - 1;
  localparam int QUEUE_BITS = QUEUE_LINES > 1 ? $clog2(QUEUE_LINES) : 1;
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_LINES + 1);

  logic [LINE_BITS-1:0]    queue_words   [QUEUE_LINES];
  logic [15:0]             queue_by_code [QUEUE_LINES];
  logic [MSG_HDR_BITS-1:0] queue_header  [QUEUE_LINES];
  logic [QUEUE_BITS-1:0]   queue_write_pointer;
  logic [QUEUE_BITS-1:0]   queue_read_pointer;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic                    queue_empty;
  logic                    queue_full;
  logic                    queue_push;
  logic                    frame_ready;
  logic                    frame_waiting;

  assign queue_empty = queue_count == '0;
  assign queue_full = queue_count == QUEUE_COUNT_BITS'(QUEUE_LINES);

  for (genvar q = 0; q < QUEUE_LINES; q++) begin : gen_queue
    always_ff @(posedge clk) begin
      if (queue_push && queue_write_pointer == QUEUE_BITS'(q)) begin
        queue_words[q] <= line_words;
        queue_by_code[q] <= line_by_code;
        queue_header[q] <= message_header;
      end
    end
  end

  // MIRROR FEED
  // A line holds the feed for CHUNKS cycles. It enters only when the output buffer is sure
  // to take it, counting every line between the feed and the output, so the fixed-depth
  // mirror stage never stalls. A frame that completes during a clear walk waits, so no
  // word reaches a lane before the walk has ended.
  localparam int HELD_BITS = $clog2(OUT_LINES + 1);

  logic                        feed_active;
  logic [CHUNK_INDEX_BITS-1:0] feed_chunk;
  logic                        feed_free;
  logic [HELD_BITS-1:0]        lines_held;     // lines fed and not yet sent
  logic                        load;
  logic                        load_direct;
  logic                        load_queue;
  logic                        line_end;
  logic [CHUNK_BITS-1:0]       feed_words   [CHUNKS];
  logic [LANES-1:0]            feed_by_code [CHUNKS];
  logic [CHUNK_HDR_BITS-1:0]   feed_header  [CHUNKS];
  logic [LINE_BITS-1:0]        head_words;
  logic [15:0]                 head_by_code;
  logic [MSG_HDR_BITS-1:0]     head_header;

  assign frame_ready = frame_done || walk_wait || frame_waiting;
  assign feed_free = !feed_active || feed_chunk == CHUNK_INDEX_BITS'(CHUNKS - 1);
  assign load = feed_free && lines_held != HELD_BITS'(OUT_LINES) && !walk_active && (frame_ready || !queue_empty);
  assign load_direct = load && queue_empty;
  assign load_queue = load && !queue_empty;
  assign queue_push = frame_ready && !load_direct && (!queue_full || load_queue);

  assign head_words = queue_words[queue_read_pointer];
  assign head_by_code = queue_by_code[queue_read_pointer];
  assign head_header = queue_header[queue_read_pointer];

  function automatic logic [QUEUE_BITS-1:0] queue_next(input logic [QUEUE_BITS-1:0] pointer);
    queue_next = pointer == QUEUE_BITS'(QUEUE_LINES - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_waiting <= 1'b0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      lines_held <= '0;
      feed_active <= 1'b0;
      feed_chunk <= '0;
    end else begin
      frame_waiting <= frame_ready && !load_direct && !queue_push;
      if (queue_push) begin
        queue_write_pointer <= queue_next(queue_write_pointer);
      end
      if (load_queue) begin
        queue_read_pointer <= queue_next(queue_read_pointer);
      end
      queue_count <= queue_count + QUEUE_COUNT_BITS'(queue_push) - QUEUE_COUNT_BITS'(load_queue);
      lines_held <= lines_held + HELD_BITS'(load) - HELD_BITS'(line_end);
      if (load) begin
        feed_active <= 1'b1;
        feed_chunk <= '0;
      end else if (feed_active) begin
        feed_active <= feed_chunk != CHUNK_INDEX_BITS'(CHUNKS - 1);
        feed_chunk <= feed_chunk + 1'b1;
      end
    end
  end

  // The rebuilt line takes the first branch, so that it passes only the last multiplexer,
  // because it arrives late.
  for (genvar c = 0; c < CHUNKS; c++) begin : gen_feed
    always_ff @(posedge clk) begin
      if (load_direct) begin
        feed_words[c] <= line_words[CHUNK_BITS*c +: CHUNK_BITS];
        feed_by_code[c] <= line_by_code[LANES*c +: LANES];
        feed_header[c] <= message_header[CHUNK_HDR_BITS*c +: CHUNK_HDR_BITS];
      end else if (load_queue) begin
        feed_words[c] <= head_words[CHUNK_BITS*c +: CHUNK_BITS];
        feed_by_code[c] <= head_by_code[LANES*c +: LANES];
        feed_header[c] <= head_header[CHUNK_HDR_BITS*c +: CHUNK_HDR_BITS];
      end else if (c < CHUNKS - 1) begin
        feed_words[c] <= feed_words[(c + 1) % CHUNKS];
        feed_by_code[c] <= feed_by_code[(c + 1) % CHUNKS];
        feed_header[c] <= feed_header[(c + 1) % CHUNKS];
      end
    end
  end

  // MIRROR LANES
  logic [LANES-1:0]      result_valid;
  logic [LANES-1:0]      result_hit;
  logic [CHUNK_BITS-1:0] result_data;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [31:0] lookup_word;

    assign lookup_word = feed_words[0][32*l +: 32];

    lce_dict_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .clear_active   (walk_active),
      .clear_set      (walk_set),
      .lookup_valid   (feed_active),
      .lookup_word    (lookup_word),
      .lookup_by_code (feed_by_code[0][l]),
      .code_set       (lookup_word[6:0]),
      .code_way       (lookup_word[7]),
      .result_valid   (result_valid[l]),
      .result_hit     (result_hit[l]),
      .result_way     (),
      .result_set     (),
      .result_word    (result_data[32*l +: 32])
    );
  end

  // HIT AND MISS COUNTS
  logic [2:0] hits;
  logic [2:0] misses;

  always_comb begin
    hits = '0;
    misses = '0;
    for (int l = 0; l < LANES; l++) begin
      hits = hits + 3'(result_valid[l] && result_hit[l]);
      misses = misses + 3'(result_valid[l] && !result_hit[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= '0;
      miss_count <= '0;
    end else begin
      hit_count <= hits;
      miss_count <= misses;
    end
  end

  // OUTPUT BUFFER
  // Entries are indexed by chunk sequence. The header slice is written when the chunk is
  // fed and its words when the mirror returns them, so the buffer does not depend on the
  // lookup latency.
  logic [CHUNK_BITS-1:0]     buffer_data   [BUFFER_CHUNKS];
  logic [CHUNK_HDR_BITS-1:0] buffer_header [BUFFER_CHUNKS];
  logic [BUFFER_BITS:0]      header_pointer;
  logic [BUFFER_BITS:0]      data_pointer;
  logic [BUFFER_BITS:0]      read_pointer;

  always_ff @(posedge clk) begin
    if (feed_active) begin
      buffer_header[header_pointer[BUFFER_BITS-1:0]] <= feed_header[0];
    end
    if (result_valid[0]) begin
      buffer_data[data_pointer[BUFFER_BITS-1:0]] <= result_data;
    end
  end

  // OUTPUT FRAMING
  localparam int OUT_CREDIT_BITS = $clog2(MERGE_LINE_CREDITS + 1);

  logic [OUT_CREDIT_BITS-1:0]  out_credits;
  logic [CHUNK_INDEX_BITS-1:0] out_chunk;
  logic                        buffer_empty;
  logic                        chunk_ready;
  logic                        send;
  logic                        line_start;

  assign buffer_empty = data_pointer == read_pointer;
  assign chunk_ready = !buffer_empty || result_valid[0];
  assign line_start = out_chunk == '0 && chunk_ready && out_credits != '0;
  assign send = line_start || out_chunk != '0;
  assign line_end = send && out_chunk == CHUNK_INDEX_BITS'(CHUNKS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pointer <= '0;
      data_pointer <= '0;
      read_pointer <= '0;
      out_chunk <= '0;
      out_credits <= '0;
      rx_out_valid <= 1'b0;
      rx_out_first <= 1'b0;
    end else begin
      if (feed_active) begin
        header_pointer <= header_pointer + 1'b1;
      end
      if (result_valid[0]) begin
        data_pointer <= data_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
        out_chunk <= out_chunk + 1'b1;
      end
      out_credits <= out_credits + OUT_CREDIT_BITS'(out_credit_q) - OUT_CREDIT_BITS'(line_start);
      rx_out_valid <= send;
      rx_out_first <= line_start;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rx_out_data <= buffer_empty ? result_data : buffer_data[read_pointer[BUFFER_BITS-1:0]];
      rx_out_header <= buffer_header[read_pointer[BUFFER_BITS-1:0]];
    end
  end

  // INPUT CREDITS
  // A frame's credit goes back when it enters the mirror feed. Credits are held back during
  // a walk, so the first ones leave once the walk after reset ends.
  localparam int IN_CREDIT_BITS = $clog2(RX_LINE_CREDITS + 1);

  logic [IN_CREDIT_BITS-1:0] credits_owed;
  logic                      credit_return;

  assign credit_return = credits_owed != '0 && !walk_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= IN_CREDIT_BITS'(RX_LINE_CREDITS);
      rx_in_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + IN_CREDIT_BITS'(load) - IN_CREDIT_BITS'(credit_return);
      rx_in_credit <= credit_return;
    end
  end

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= rx_in_valid || pair_valid || walk_wait || frame_waiting || !queue_empty || feed_active
              || header_pointer != read_pointer || rx_out_valid;
    end
  end

  // SLOT AND BUFFER CHECKS
  logic [3:0] reset_low;   // checks only

  // A gate-level run starts the reset registers at random, so a low that comes from their
  // start proves nothing. The checks start once rst_n has been low for eight cycles in a
  // row, the least that the specification allows, which only a real reset gives.
  initial reset_low = '0;

  always @(posedge clk)
    if (reset_low != 4'd8)
      reset_low <= rst_n === 1'b0 ? reset_low + 4'd1 : 4'd0;

  slot_free: assert property (@(posedge clk) disable iff (!rst_n || reset_low != 4'd8)
    rx_in_valid |-> !frame_waiting);

  walk_free: assert property (@(posedge clk) disable iff (!rst_n || reset_low != 4'd8)
    rx_in_valid |-> !(last_pair && walk_first));

  buffer_room: assert property (@(posedge clk) disable iff (!rst_n || reset_low != 4'd8)
    (BUFFER_BITS + 1)'(header_pointer - read_pointer) <= (BUFFER_BITS + 1)'(BUFFER_CHUNKS));

endmodule
