// Transmit crossbar: per-slice round-robin arbiters, registered owners and the stage to each slice.
module lce_xbar_tx
  import lce_pkg::*;
#(
  localparam int STREAMS = 2 * PORTS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hold,           // grant nothing new
  output logic                          busy,           // a line is in a stage or partly sent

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
  localparam int CREDIT_BITS = $clog2(TX_LINE_CREDITS + 1);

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
        credits <= credits + CREDIT_BITS'(slice_credit[slice]) - CREDIT_BITS'(grant[slice] != '0);
      end
    end

    // STAGE
    logic [CHUNK_BITS-1:0]     chunk_data;
    logic [CHUNK_HDR_BITS-1:0] chunk_header;
    logic                      stage_valid;
    logic                      stage_first;
    logic [CHUNK_BITS-1:0]     stage_data;
    logic [CHUNK_HDR_BITS-1:0] stage_header;

    always_comb begin
      chunk_data = '0;
      chunk_header = '0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        chunk_data = chunk_data | (stream_data[CHUNK_BITS*stream +: CHUNK_BITS] & {CHUNK_BITS{owner[stream]}});
        chunk_header = chunk_header
                       | (stream_header[CHUNK_HDR_BITS*stream +: CHUNK_HDR_BITS] & {CHUNK_HDR_BITS{owner[stream]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!arbiter_rst_n) begin
        stage_valid <= 1'b0;
        stage_first <= 1'b0;
      end else begin
        stage_valid <= sending;
        stage_first <= sending && chunk == '0;
      end
    end

    always_ff @(posedge clk) begin
      stage_data <= chunk_data;
      stage_header <= chunk_header;
    end

    assign slice_valid[slice] = stage_valid;
    assign slice_first[slice] = stage_first;
    assign slice_data[CHUNK_BITS*slice +: CHUNK_BITS] = stage_data;
    assign slice_header[CHUNK_HDR_BITS*slice +: CHUNK_HDR_BITS] = stage_header;
    assign stage_busy[slice] = stage_valid || sending;
  end

  always_comb begin
    stream_grant = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      stream_grant = stream_grant | grant[slice];
    end
  end

  assign busy = |stage_busy;

endmodule
