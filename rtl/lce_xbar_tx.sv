// Transmit crossbar: per-slice round-robin arbiters, registered owners, the stage to each slice and its waiting line.
module lce_xbar_tx
  import lce_pkg::*;
#(
  localparam int STREAMS = 2 * PORTS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hold,           // grant nothing new
  output logic                          busy,           // a line is in a stage, partly sent or waiting

  // INGRESS STREAMS
  input  logic [STREAMS-1:0]            stream_request,
  input  logic [STREAMS*3-1:0]          stream_slice,
  input  logic [STREAMS*CHUNK_BITS-1:0] stream_data,
  input  logic [STREAMS*CHUNK_HDR_BITS-1:0] stream_header,
  output logic [STREAMS-1:0]            stream_grant,

  // SLICE INPUTS
  output logic [SLICES-1:0]             slice_valid,
  output logic [SLICES-1:0]             slice_first,
  output logic [SLICES*CHUNK_BITS-1:0]  slice_data,
  output logic [SLICES*CHUNK_HDR_BITS-1:0] slice_header,
  input  logic [SLICES-1:0]             slice_credit
);

  localparam int CHUNK_INDEX_BITS = $clog2(CHUNKS);
  localparam int LINE_CREDITS = TX_LINE_CREDITS + 1;        // the slice's slots and the waiting line
  localparam int CREDIT_BITS = $clog2(LINE_CREDITS + 1);
  localparam int SLOT_CREDIT_BITS = $clog2(TX_LINE_CREDITS + 1);

  logic [STREAMS-1:0] grant [SLICES];
  logic [SLICES-1:0]  stage_busy;

  // RESET COPY
  // The transmit reset reaches the arbiters through one flop of their own, so the wire
  // from the top's reset register ends here.
  logic arbiter_rst_n;

  always_ff @(posedge clk) begin
    arbiter_rst_n <= rst_n;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

    // ARBITER
    // A grant is registered as the owner of the slice input, and the streams hold the
    // granted line's first chunk in their own output registers by then, so the wide
    // multiplexer below is steered by flops and not by the arbitration.
    logic [STREAMS-1:0]          request;
    logic [STREAMS-1:0]          above_last;
    logic [STREAMS-1:0]          last_grant;       // one-hot, round-robin position
    logic [STREAMS-1:0]          owner;            // one-hot stream of the line being sent
    logic                        sending;
    logic [CHUNK_INDEX_BITS-1:0] chunk;
    logic [CREDIT_BITS-1:0]      credits;
    logic                        extra_owed;       // the waiting line's credit, given with the slice's first
    logic                        can_grant;

    always_comb begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        request[stream] = stream_request[stream] && stream_slice[3*stream +: 3] == 3'(slice);
      end
    end

    assign can_grant = !hold && credits != '0 && (!sending || chunk == CHUNK_INDEX_BITS'(CHUNKS - 1));

    // streams above the last grant come first
    assign above_last = ~((last_grant << 1) - 1'b1);

    always_comb begin
      logic [STREAMS-1:0] preferred;
      preferred = request & above_last;
      grant[slice] = '0;
      if (can_grant) begin
        if (preferred != '0) begin
          grant[slice] = preferred & -preferred;
        end else begin
          grant[slice] = request & -request;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!arbiter_rst_n) begin
        last_grant <= STREAMS'(1);
        owner <= '0;
        sending <= 1'b0;
        chunk <= '0;
        credits <= '0;
        extra_owed <= 1'b1;
      end else begin
        if (grant[slice] != '0) begin
          last_grant <= grant[slice];
          owner <= grant[slice];
          sending <= 1'b1;
          chunk <= '0;
        end else if (sending) begin
          sending <= chunk != CHUNK_INDEX_BITS'(CHUNKS - 1);
          chunk <= chunk + 1'b1;
        end
        credits <= credits + CREDIT_BITS'(slice_credit[slice]) + CREDIT_BITS'(slice_credit[slice] && extra_owed)
                   - CREDIT_BITS'(grant[slice] != '0);
        if (slice_credit[slice]) begin
          extra_owed <= 1'b0;
        end
      end
    end

    // STAGE AND WAITING LINE
    // A slice slot frees when its frame's last chunk leaves, and the next line reaches the
    // slice's input register six cycles later, through the credit and the crossbar stages.
    // Four slots cover that for frames of up to four chunks, but a frame of five chunks keeps
    // its slot a cycle too long. The crossbar therefore grants one line more than the slice
    // holds. A line that finds every slot claimed is kept in the waiting line and replayed as
    // soon as the slice returns a credit, a cycle sooner than a new grant would reach it.
    // Any other line passes straight to the stage.
    // Every line's chunks are written into the waiting line, which holds nothing while a line
    // passes. A line granted during a replay writes each chunk no earlier than the cycle in
    // which the replay reads it.
    logic [CHUNK_BITS-1:0]       chunk_data;
    logic [CHUNK_HDR_BITS-1:0]   chunk_header;
    logic                        stage_valid;
    logic                        stage_first;
    logic [CHUNK_BITS-1:0]       stage_data;
    logic [CHUNK_HDR_BITS-1:0]   stage_header;
    logic [CHUNK_BITS-1:0]       wait_data [CHUNKS];
    logic [CHUNK_HDR_BITS-1:0]   wait_header [CHUNKS];
    logic [SLOT_CREDIT_BITS-1:0] slot_credits;     // slice slots not yet claimed by a line
    logic [SLOT_CREDIT_BITS-1:0] slot_credits_next;
    logic                        arrive;           // first chunk of a granted line at the multiplexer
    logic                        pass;
    logic                        passing;
    logic                        waiting;          // a line in the waiting line, not yet replayed
    logic                        waiting_next;
    logic                        replay;           // the stage loads from the waiting line
    logic                        replay_start;
    logic                        replay_more;      // the replay goes on in the next cycle
    logic [CHUNK_INDEX_BITS-1:0] replay_chunk;     // zero between replays

    always_comb begin
      chunk_data = '0;
      chunk_header = '0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        chunk_data = chunk_data | (stream_data[CHUNK_BITS*stream +: CHUNK_BITS] & {CHUNK_BITS{owner[stream]}});
        chunk_header = chunk_header
                       | (stream_header[CHUNK_HDR_BITS*stream +: CHUNK_HDR_BITS] & {CHUNK_HDR_BITS{owner[stream]}});
      end
    end

    // The replay flag is registered, so the stage multiplexer is steered by a flop.
    assign arrive = sending && chunk == '0;
    assign pass = arrive && !waiting && !replay && slot_credits != '0;
    assign replay_start = replay && replay_chunk == '0;
    assign replay_more = replay && replay_chunk != CHUNK_INDEX_BITS'(CHUNKS - 1);
    assign slot_credits_next = slot_credits + SLOT_CREDIT_BITS'(slice_credit[slice])
                               - SLOT_CREDIT_BITS'(pass || replay_start);
    assign waiting_next = (waiting && !replay_start) || (arrive && !pass);

    always_ff @(posedge clk) begin
      if (!arbiter_rst_n) begin
        slot_credits <= '0;
        passing <= 1'b0;
        waiting <= 1'b0;
        replay <= 1'b0;
        replay_chunk <= '0;
        stage_valid <= 1'b0;
        stage_first <= 1'b0;
      end else begin
        slot_credits <= slot_credits_next;
        if (arrive) begin
          passing <= pass;
        end
        waiting <= waiting_next;
        replay <= replay_more || (waiting_next && slot_credits_next != '0);
        if (replay) begin
          replay_chunk <= replay_chunk + 1'b1;
        end
        stage_valid <= replay || pass || (sending && chunk != '0 && passing);
        stage_first <= replay_start || pass;
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < CHUNKS; index++) begin
        if (sending && chunk == CHUNK_INDEX_BITS'(index)) begin
          wait_data[index] <= chunk_data;
          wait_header[index] <= chunk_header;
        end
      end
      stage_data <= replay ? wait_data[replay_chunk] : chunk_data;
      stage_header <= replay ? wait_header[replay_chunk] : chunk_header;
    end

    assign slice_valid[slice] = stage_valid;
    assign slice_first[slice] = stage_first;
    assign slice_data[CHUNK_BITS*slice +: CHUNK_BITS] = stage_data;
    assign slice_header[CHUNK_HDR_BITS*slice +: CHUNK_HDR_BITS] = stage_header;
    assign stage_busy[slice] = stage_valid || sending || waiting || replay;
  end

  always_comb begin
    stream_grant = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      stream_grant = stream_grant | grant[slice];
    end
  end

  assign busy = |stage_busy;

endmodule
