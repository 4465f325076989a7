// Receive crossbar: per-slice merge queues, port arbiters and the merge of each port's stream.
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

  localparam int ENTRIES = MERGE_LINE_CREDITS;
  localparam int ENTRY_BITS = ENTRIES > 1 ? $clog2(ENTRIES) : 1;
  localparam int HALF_CHUNKS = CHUNKS / 2;
  localparam int CHUNK_INDEX_BITS = $clog2(CHUNKS);
  localparam int PORT_CHUNK = 46 / CHUNK_HDR_BITS;   // chunk that carries header bits 47:46
  localparam int PORT_BIT = 46 % CHUNK_HDR_BITS;
  // A request is granted two cycles after it is raised at the earliest, when the line's whole
  // header must be in the queue; at two lanes that is later than the port's chunk.
  localparam int REQUEST_CHUNK = PORT_CHUNK > CHUNKS - 2 ? PORT_CHUNK : CHUNKS - 2;

  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRY_BITS-1:0] entry);
    next_entry = entry == ENTRY_BITS'(ENTRIES - 1) ? '0 : entry + 1'b1;
  endfunction

  // CENTRAL GRANT REGISTERS
  logic [PORTS-1:0][SLICES-1:0] grant_q;    // half 0 of the granted line is on the slice's bus now
  logic [PORTS-1:0][SLICES-1:0] second_q;   // half 1 is on the bus now
  logic [SLICES-1:0]            taken;      // the slice was granted in the previous cycle

  always_comb begin
    taken = '0;
    for (int p = 0; p < PORTS; p++)
      taken = taken | grant_q[p];
  end

  // MERGE QUEUES
  // Chunks are written into the slot that the write pointer names whenever that entry is free, valid
  // or not, so the write enables come from registers alone; the pointer moves only with a valid chunk.
  logic [SLICES-1:0][ENTRIES-1:0][CHUNKS-1:0][CHUNK_BITS-1:0]     queue_data;
  logic [SLICES-1:0][ENTRIES-1:0][CHUNKS-1:0][CHUNK_HDR_BITS-1:0] queue_header;
  logic [SLICES-1:0][ENTRIES-1:0]                                 queue_full;
  logic [SLICES-1:0][ENTRY_BITS-1:0]                              write_entry;
  logic [SLICES-1:0][CHUNK_INDEX_BITS-1:0]                        write_chunk;
  logic [SLICES-1:0][ENTRY_BITS-1:0]                              read_entry;
  logic [SLICES-1:0]                                              read_second;   // the bus carries half 1
  logic [SLICES-1:0][ENTRIES-1:0][PORTS-1:0]                      request;       // one-hot port of each entry's line

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e < ENTRIES; e++)
        for (int k = 0; k < CHUNKS; k++)
          if (write_entry[s] == ENTRY_BITS'(e) && write_chunk[s] == CHUNK_INDEX_BITS'(k) && !queue_full[s][e]) begin
            queue_data[s][e][k] <= slice_data[s*CHUNK_BITS +: CHUNK_BITS];
            queue_header[s][e][k] <= slice_header[s*CHUNK_HDR_BITS +: CHUNK_HDR_BITS];
          end
  end

  // QUEUE CONTROL AND REQUESTS
  // Each entry raises a request for its line's port and drops it when the line is taken. The
  // arbiters keep their own pointer to each slice's oldest line.
  logic [SLICES-1:0]       request_due;
  logic [SLICES-1:0]       line_ends;
  logic [SLICES-1:0][1:0]  line_port;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      request_due[s] = slice_valid[s] & write_chunk[s] == CHUNK_INDEX_BITS'(REQUEST_CHUNK);
      line_ends[s] = slice_valid[s] & write_chunk[s] == CHUNK_INDEX_BITS'(CHUNKS - 1);
    end
  end

  if (REQUEST_CHUNK == PORT_CHUNK) begin : g_port_now
    always_comb begin
      for (int s = 0; s < SLICES; s++)
        line_port[s] = slice_header[s*CHUNK_HDR_BITS+PORT_BIT +: 2];
    end
  end else begin : g_port_held
    logic [SLICES-1:0][1:0] port_held;

    always_ff @(posedge clk) begin
      for (int s = 0; s < SLICES; s++)
        if (slice_valid[s] && write_chunk[s] == CHUNK_INDEX_BITS'(PORT_CHUNK))
          port_held[s] <= slice_header[s*CHUNK_HDR_BITS+PORT_BIT +: 2];
    end

    assign line_port = port_held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_full <= '0;
      write_entry <= '0;
      write_chunk <= '0;
      read_entry <= '0;
      read_second <= '0;
      request <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (slice_valid[s])
          write_chunk[s] <= write_chunk[s] + 1'b1;
        if (line_ends[s]) begin
          queue_full[s][write_entry[s]] <= 1'b1;
          write_entry[s] <= next_entry(write_entry[s]);
        end
        if (taken[s]) begin
          queue_full[s][read_entry[s]] <= 1'b0;
          request[s][read_entry[s]] <= '0;
        end
        if (request_due[s])
          request[s][write_entry[s]] <= PORTS'(1) << line_port[s];
        if (read_second[s])
          read_entry[s] <= next_entry(read_entry[s]);
        read_second[s] <= taken[s];
      end
    end
  end

  // SLICE BUSES
  logic [SLICES-1:0][BEAT_BITS-1:0]    bus_data;
  logic [SLICES-1:0][MSG_HDR_BITS-1:0] bus_header;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < HALF_CHUNKS; k++)
        bus_data[s][k*CHUNK_BITS +: CHUNK_BITS] = queue_data[s][read_entry[s]][read_second[s] ? k + HALF_CHUNKS : k];
      bus_header[s] = queue_header[s][read_entry[s]];
    end
  end

  // PORT ARBITERS
  // A slice is masked in the cycle after its grant, while its bus carries the line's first half.
  logic [PORTS-1:0][SLICES-1:0]      priority_mask;   // slices after the last one granted
  logic [PORTS-1:0][SLICES-1:0]      grant;
  logic [SLICES-1:0][ENTRY_BITS-1:0] grant_entry;     // each slice's oldest line not yet granted
  logic [SLICES-1:0]                 granted;

  always_comb begin
    granted = '0;
    for (int p = 0; p < PORTS; p++) begin
      logic [SLICES-1:0] want;
      logic [SLICES-1:0] upper;

      for (int s = 0; s < SLICES; s++)
        want[s] = request[s][grant_entry[s]][p] & ~taken[s];
      upper = want & priority_mask[p];
      if (upper != '0)
        grant[p] = upper & (~upper + 1'b1);
      else
        grant[p] = want & (~want + 1'b1);
      if (|grant_q[p] || !stream_open[p])
        grant[p] = '0;
      granted = granted | grant[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      second_q <= '0;
      priority_mask <= '1;
      grant_entry <= '0;
    end else begin
      grant_q <= grant;
      second_q <= grant_q;
      for (int s = 0; s < SLICES; s++)
        if (granted[s])
          grant_entry[s] <= next_entry(grant_entry[s]);
      for (int p = 0; p < PORTS; p++)
        if (|grant[p])
          priority_mask[p] <= ~(grant[p] | (grant[p] - 1'b1));
    end
  end

  // MERGE STREAMS
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [BEAT_BITS-1:0]    beat;
      logic [MSG_HDR_BITS-1:0] header;

      beat = '0;
      header = '0;
      for (int s = 0; s < SLICES; s++) begin
        beat = beat | ({BEAT_BITS{grant_q[p][s] | second_q[p][s]}} & bus_data[s]);
        header = header | ({MSG_HDR_BITS{grant_q[p][s]}} & bus_header[s]);
      end
      stream_data[p*BEAT_BITS +: BEAT_BITS] = beat;
      stream_header[p*MSG_HDR_BITS +: MSG_HDR_BITS] = header;
      stream_valid[p] = |grant_q[p] | |second_q[p];
      stream_first[p] = |grant_q[p];
    end
  end

  // MERGE CREDITS
  // A credit goes back in the cycle after the grant, and the entry takes chunks again once its first
  // half has left. Chunks fill an entry in order, so none reaches the second half before it leaves.
  logic [$clog2(MERGE_LINE_CREDITS+1)-1:0] initial_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_credit <= '0;
      initial_credits <= $bits(initial_credits)'(MERGE_LINE_CREDITS);
      empty <= 1'b1;
    end else begin
      slice_credit <= granted | {SLICES{initial_credits != '0}};
      if (initial_credits != '0)
        initial_credits <= initial_credits - 1'b1;
      empty <= ~|queue_full & ~|write_chunk & ~|read_second;
    end
  end

  // CHECKS
  logic [3:0] reset_low;   // checks only

  // A gate-level run starts the reset registers at random, so a low that comes from their
  // start proves nothing. The checks start once rst_n has been low for eight cycles in a
  // row, the least that the specification allows, which only a real reset gives.
  initial reset_low = '0;

  always @(posedge clk)
    if (reset_low != 4'd8)
      reset_low <= rst_n === 1'b0 ? reset_low + 4'd1 : 4'd0;

  for (genvar s = 0; s < SLICES; s++) begin : g_check
    first_in_place: assert property (@(posedge clk) disable iff (!rst_n || reset_low != 4'd8)
      slice_valid[s] |-> slice_first[s] == (write_chunk[s] == '0));
  end

endmodule
