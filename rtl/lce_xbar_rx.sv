// Receive crossbar: per-slice merge queues and one merge stream to each mesh egress port.
module lce_xbar_rx
  import lce_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // SLICE RECEIVE OUTPUTS
  input  logic [SLICES-1:0]                 slice_valid,
  input  logic [SLICES-1:0]                 slice_first,
  input  logic [SLICES*CHUNK_BITS-1:0]      slice_data,
  input  logic [SLICES*CHUNK_HDR_BITS-1:0]  slice_header,
  output logic [SLICES-1:0]                 slice_credit,

  // MERGE STREAMS
  output logic [PORTS-1:0]                  stream_valid,
  output logic [PORTS-1:0]                  stream_first,    // beat 0 of a line, with its header
  output logic [PORTS*BEAT_BITS-1:0]        stream_data,
  output logic [PORTS*MSG_HDR_BITS-1:0]     stream_header,
  input  logic [PORTS-1:0]                  stream_open,     // the port holds a mesh credit

  output logic                              empty
);

  localparam int HALF_CHUNKS = CHUNKS / 2;
  localparam int CHUNK_INDEX_BITS = $clog2(CHUNKS);

  // MERGE QUEUES
  // A line is offered to its port once all but its last chunk are queued, since slices send the chunks
  // of a line on consecutive cycles; the last header bits are then taken from the input.
  logic [SLICES-1:0][1:0][CHUNKS-1:0][CHUNK_BITS-1:0] queue_data;
  logic [SLICES-1:0][1:0][MSG_HDR_BITS-1:0]           queue_header;
  logic [SLICES-1:0][1:0]                             queue_full;
  logic [SLICES-1:0]                                  write_entry;
  logic [SLICES-1:0]                                  read_entry;
  logic [SLICES-1:0][CHUNK_INDEX_BITS-1:0]            write_chunk;
  logic [SLICES-1:0][CHUNK_INDEX_BITS-1:0]            chunk_index;
  logic [SLICES-1:0]                                  slice_second;    // the head line's second half leaves now
  logic [SLICES-1:0]                                  last_arriving;   // the head line's last chunk is at the input now
  logic [SLICES-1:0]                                  request;
  logic [SLICES-1:0][1:0]                             request_port;
  logic [SLICES-1:0][BEAT_BITS-1:0]                   half_data;
  logic [SLICES-1:0][MSG_HDR_BITS-1:0]                head_header;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      chunk_index[s] = slice_first[s] ? '0 : write_chunk[s];
      last_arriving[s] = ~queue_full[s][read_entry[s]] & read_entry[s] == write_entry[s]
                       & write_chunk[s] == CHUNK_INDEX_BITS'(CHUNKS - 1);
      request[s] = (queue_full[s][read_entry[s]] | last_arriving[s]) & ~slice_second[s];
      head_header[s] = queue_header[s][read_entry[s]];
      if (last_arriving[s])
        head_header[s][MSG_HDR_BITS-1 -: CHUNK_HDR_BITS] = slice_header[s*CHUNK_HDR_BITS +: CHUNK_HDR_BITS];
      request_port[s] = head_header[s][47:46];
      for (int k = 0; k < HALF_CHUNKS; k++)
        half_data[s][k*CHUNK_BITS +: CHUNK_BITS] = queue_data[s][read_entry[s]][slice_second[s] ? k + HALF_CHUNKS : k];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_valid[s]) begin
        queue_data[s][write_entry[s]][chunk_index[s]] <= slice_data[s*CHUNK_BITS +: CHUNK_BITS];
        queue_header[s][write_entry[s]][CHUNK_HDR_BITS*chunk_index[s] +: CHUNK_HDR_BITS] <=
          slice_header[s*CHUNK_HDR_BITS +: CHUNK_HDR_BITS];
      end
    end
  end

  // PORT ARBITERS
  logic [PORTS-1:0]             port_second;     // the stream carries a line's second half now
  logic [PORTS-1:0][SLICES-1:0] stream_slice;
  logic [PORTS-1:0][SLICES-1:0] priority_mask;   // slices after the last one granted
  logic [PORTS-1:0][SLICES-1:0] want;
  logic [PORTS-1:0][SLICES-1:0] grant;
  logic [PORTS-1:0][SLICES-1:0] select;
  logic [SLICES-1:0]            granted;
  logic [SLICES-1:0]            finished;

  always_comb begin
    granted = '0;
    finished = '0;
    for (int p = 0; p < PORTS; p++) begin
      logic [SLICES-1:0] upper;

      for (int s = 0; s < SLICES; s++)
        want[p][s] = request[s] & request_port[s] == 2'(p);
      upper = want[p] & priority_mask[p];
      if (upper != '0)
        grant[p] = upper & (~upper + 1'b1);
      else
        grant[p] = want[p] & (~want[p] + 1'b1);
      if (port_second[p] | ~stream_open[p])
        grant[p] = '0;

      select[p] = port_second[p] ? stream_slice[p] : grant[p];
      granted = granted | grant[p];
      finished = finished | ({SLICES{port_second[p]}} & stream_slice[p]);
    end
  end

  // MERGE STREAM REGISTERS
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      logic [BEAT_BITS-1:0]    beat;
      logic [MSG_HDR_BITS-1:0] header;

      beat = '0;
      header = '0;
      for (int s = 0; s < SLICES; s++) begin
        beat = beat | ({BEAT_BITS{select[p][s]}} & half_data[s]);
        header = header | ({MSG_HDR_BITS{select[p][s]}} & head_header[s]);
      end
      if (|select[p]) begin
        stream_data[p*BEAT_BITS +: BEAT_BITS] <= beat;
        stream_first[p] <= ~port_second[p];
      end
      if (|grant[p]) begin
        stream_header[p*MSG_HDR_BITS +: MSG_HDR_BITS] <= header;
        stream_slice[p] <= grant[p];
      end
    end
  end

  // MERGE CREDITS AND QUEUE POINTERS
  // A credit goes back at the grant: the entry frees one cycle later, before any new chunk can reach it.
  logic [$clog2(MERGE_LINE_CREDITS+1)-1:0] initial_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_full <= '0;
      write_entry <= '0;
      read_entry <= '0;
      write_chunk <= '0;
      slice_second <= '0;
      stream_valid <= '0;
      port_second <= '0;
      priority_mask <= '1;
      slice_credit <= '0;
      initial_credits <= $bits(initial_credits)'(MERGE_LINE_CREDITS);
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (slice_valid[s]) begin
          write_chunk[s] <= chunk_index[s] + 1'b1;
          if (chunk_index[s] == CHUNK_INDEX_BITS'(CHUNKS - 1)) begin
            queue_full[s][write_entry[s]] <= 1'b1;
            write_entry[s] <= ~write_entry[s];
          end
        end
        if (finished[s]) begin
          queue_full[s][read_entry[s]] <= 1'b0;
          read_entry[s] <= ~read_entry[s];
        end
      end
      slice_second <= granted;
      for (int p = 0; p < PORTS; p++) begin
        stream_valid[p] <= |select[p];
        port_second[p] <= |grant[p];
        if (|grant[p])
          priority_mask[p] <= ~(grant[p] | (grant[p] - 1'b1));
      end
      slice_credit <= granted | {SLICES{initial_credits != '0}};
      if (initial_credits != '0)
        initial_credits <= initial_credits - 1'b1;
    end
  end

  assign empty = ~|queue_full & ~|write_chunk & ~|stream_valid;

endmodule
