// Mesh ingress port: four-line buffer, slice hash and two streams to the transmit crossbar.
module lce_mesh_ingress
  import lce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // MESH PORT
  input  logic                          mesh_valid,
  input  logic [BEAT_BITS-1:0]          mesh_data,
  input  logic [MSG_HDR_BITS-1:0]       mesh_header,
  output logic                          mesh_credit,

  // CONTROL
  input  logic [SLICES-1:0]             slice_enable,
  input  logic                          open,           // credits may be returned
  input  logic                          hold,           // offer nothing new
  output logic                          busy,           // a stream is moving a line

  // STREAMS TO THE CROSSBAR
  output logic [1:0]                    stream_request,
  output logic [2*3-1:0]                stream_slice,
  output logic [2*CHUNK_BITS-1:0]       stream_data,
  output logic [2*CHUNK_HDR_BITS-1:0]   stream_header,
  input  logic [1:0]                    stream_grant
);

  localparam int ENTRIES = MESH_CREDITS;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int CHUNK_INDEX_BITS = $clog2(CHUNKS);
  localparam logic [CHUNK_INDEX_BITS-1:0] LAST_CHUNK = CHUNK_INDEX_BITS'(CHUNKS - 1);

  // RESET COPY
  // The transmit reset reaches this port through one flop of its own, so the wire from
  // the top's reset register ends here and the port's reset tree stays local.
  logic port_rst_n;

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // SLICE OF A LINE
  function automatic logic [2:0] address_hash(input logic [45:0] line_address);
    logic [47:0] address;
    address = {2'b00, line_address};
    address_hash = '0;
    for (int group = 0; group < 16; group++) begin
      address_hash = address_hash ^ address[3*group +: 3];
    end
  endfunction

  function automatic logic [2:0] next_enabled(input logic [2:0] hashed, input logic [SLICES-1:0] enable);
    next_enabled = hashed;
    for (int step = SLICES - 1; step >= 0; step--) begin
      if (enable[hashed + 3'(step)]) begin
        next_enabled = hashed + 3'(step);
      end
    end
  endfunction

  // The enables change only while the ingress is held, so a local copy and its table of
  // slices by hash may lag by two cycles. That keeps the wire from the control block out
  // of the offer logic.
  logic [SLICES-1:0] enable_copy;
  logic [2:0]        slice_of_hash [SLICES];

  always_ff @(posedge clk) begin
    enable_copy <= slice_enable;
    for (int hashed = 0; hashed < SLICES; hashed++) begin
      slice_of_hash[hashed] <= next_enabled(3'(hashed), enable_copy);
    end
  end

  // LINE BUFFER
  // The hash of a new line is registered once, straight from the port, and enters the
  // buffer a cycle later, so the port's late header only passes the XOR tree.
  logic [LINE_BITS-1:0]    line_data [ENTRIES];
  logic [MSG_HDR_BITS-1:0] line_header [ENTRIES];
  logic [2:0]              line_hash [ENTRIES];   // slice before the enables
  logic [2:0]              new_hash;
  logic [ENTRIES-1:0]      new_entry;          // one-hot, the entry that new_hash belongs to
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      entry_complete;     // beat 1 written
  logic [ENTRIES-1:0]      entry_granted;
  logic [ENTRIES-1:0]      older [ENTRIES];    // older[i][j]: entry i arrived before entry j
  logic                    beat_phase;         // next beat is beat 1
  logic [ENTRY_BITS-1:0]   fill_entry;
  logic [ENTRY_BITS-1:0]   free_entry;
  logic                    allocate;

  always_comb begin
    free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_entry = ENTRY_BITS'(entry);
      end
    end
  end

  assign allocate = mesh_valid && !beat_phase;

  // The new line's hash is also registered one-hot, so that its slice is a single
  // AND-OR of the table in the offer logic, and the port's late header passes only the
  // XOR tree and a decode.
  logic [SLICES-1:0] new_hash_hit;
  logic [2:0]        new_slice;

  always_comb begin
    new_slice = '0;
    for (int hashed = 0; hashed < SLICES; hashed++) begin
      new_slice = new_slice | ({3{new_hash_hit[hashed]}} & slice_of_hash[hashed]);
    end
  end

  always_ff @(posedge clk) begin
    new_hash <= address_hash(mesh_header[45:0]);
    for (int hashed = 0; hashed < SLICES; hashed++) begin
      new_hash_hit[hashed] <= address_hash(mesh_header[45:0]) == 3'(hashed);
    end
    if (allocate) begin
      line_data[free_entry][BEAT_BITS-1:0] <= mesh_data;
      line_header[free_entry] <= mesh_header;
    end
    if (mesh_valid && beat_phase) begin
      line_data[fill_entry][LINE_BITS-1:BEAT_BITS] <= mesh_data;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (new_entry[entry]) begin
        line_hash[entry] <= new_hash;
      end
    end
  end

  // STREAM STATE
  logic [1:0]                  stream_sending;
  logic [CHUNK_INDEX_BITS-1:0] stream_chunk [2];
  logic [ENTRY_BITS-1:0]       stream_entry [2];   // offered entry, then the entry being sent
  logic [1:0]                  offer_valid;
  logic [2:0]                  offer_slice [2];
  logic [1:0]                  stream_done;        // last chunk read this cycle

  // Each stream registers the chunk that it reads, so the crossbar selects among flops.
  // The chunk of a cycle is therefore seen by the crossbar in the next one, as is the grant.
  for (genvar stream = 0; stream < 2; stream++) begin : g_stream_out
    assign stream_done[stream] = stream_sending[stream] && stream_chunk[stream] == LAST_CHUNK;
    assign stream_request[stream] = offer_valid[stream] && entry_complete[stream_entry[stream]];
    assign stream_slice[3*stream +: 3] = offer_slice[stream];

    always_ff @(posedge clk) begin
      stream_data[CHUNK_BITS*stream +: CHUNK_BITS] <=
        line_data[stream_entry[stream]][CHUNK_BITS*stream_chunk[stream] +: CHUNK_BITS];
      stream_header[CHUNK_HDR_BITS*stream +: CHUNK_HDR_BITS] <=
        line_header[stream_entry[stream]][CHUNK_HDR_BITS*stream_chunk[stream] +: CHUNK_HDR_BITS];
    end
  end

  assign busy = |stream_sending;

  // ELIGIBLE LINES
  // A line is offered only while no older waiting line of this buffer goes to the same
  // slice, so lines of one port for one slice are granted in arrival order. The slices of
  // the lines already in the buffer are registered.
  logic [2:0]         entry_slice [ENTRIES];
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] eligible;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_slice[entry] <= new_entry[entry] ? new_slice : slice_of_hash[line_hash[entry]];
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      waiting[entry] = entry_valid[entry] && !entry_granted[entry];
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [2:0] slice;
      slice = new_entry[entry] ? new_slice : entry_slice[entry];
      eligible[entry] = waiting[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && waiting[other] && older[other][entry] && entry_slice[other] == slice) begin
          eligible[entry] = 1'b0;
        end
      end
    end
  end

  // NEXT OFFERS
  // Stream 0 picks first. Each stream leaves alone the entry that the other one holds.
  // Stream 1 takes the oldest line left to it, or the second oldest where stream 0 takes
  // the oldest, and both are found at once.
  function automatic logic [ENTRIES-1:0] rank(input logic [ENTRIES-1:0] candidates, input int place);
    rank = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      int ahead;
      ahead = 0;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && candidates[other] && older[other][entry]) begin
          ahead++;
        end
      end
      rank[entry] = candidates[entry] && ahead == place;
    end
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_index(input logic [ENTRIES-1:0] onehot);
    entry_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (onehot[entry]) begin
        entry_index = ENTRY_BITS'(entry);
      end
    end
  endfunction

  logic [ENTRIES-1:0]    held [2];
  logic [ENTRIES-1:0]    first_pick;
  logic [ENTRIES-1:0]    second_oldest;
  logic [ENTRIES-1:0]    second_next;
  logic [ENTRIES-1:0]    second_pick;
  logic [1:0]            pick_found;
  logic [ENTRY_BITS-1:0] pick_entry [2];
  logic [2:0]            pick_slice [2];
  logic [1:0]            repick;             // the stream takes its pick at this edge

  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      held[stream] = '0;
      if (offer_valid[stream] || stream_sending[stream]) begin
        held[stream][stream_entry[stream]] = 1'b1;
      end
    end
  end

  for (genvar stream = 0; stream < 2; stream++) begin : g_repick
    assign repick[stream] = (!offer_valid[stream] || hold) && (!stream_sending[stream] || stream_done[stream]);
  end

  assign first_pick = rank(eligible & ~held[1], 0);
  assign second_oldest = rank(eligible & ~held[0], 0);
  assign second_next = rank(eligible & ~held[0], 1);
  assign second_pick = repick[0] && (first_pick & second_oldest) != '0 ? second_next : second_oldest;
  assign pick_found = {|second_pick, |first_pick};
  assign pick_entry[0] = entry_index(first_pick);
  assign pick_entry[1] = entry_index(second_pick);

  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      logic [ENTRIES-1:0] pick;
      pick = stream == 0 ? first_pick : second_pick;
      pick_slice[stream] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (pick[entry]) begin
          pick_slice[stream] = pick_slice[stream] | (new_entry[entry] ? new_slice : entry_slice[entry]);
        end
      end
    end
  end

  // STREAMS
  // An offer stands until it is granted or the ingress is held, so the entry and slice
  // registers load only while their stream is free and never wait for the grant.
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (!port_rst_n) begin
        stream_sending[stream] <= 1'b0;
        stream_chunk[stream] <= '0;
        stream_entry[stream] <= '0;
        offer_valid[stream] <= 1'b0;
        offer_slice[stream] <= '0;
      end else begin
        if (stream_grant[stream]) begin
          stream_sending[stream] <= 1'b1;
          stream_chunk[stream] <= CHUNK_INDEX_BITS'(1);
        end else if (stream_sending[stream]) begin
          stream_sending[stream] <= !stream_done[stream];
          stream_chunk[stream] <= stream_chunk[stream] + 1'b1;
        end
        if (stream_grant[stream]) begin
          offer_valid[stream] <= 1'b0;
        end else if (repick[stream]) begin
          offer_valid[stream] <= !hold && pick_found[stream];
        end
        if (repick[stream] && pick_found[stream]) begin
          stream_entry[stream] <= pick_entry[stream];
          offer_slice[stream] <= pick_slice[stream];
        end
      end
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      entry_valid <= '0;
      entry_complete <= '0;
      entry_granted <= '0;
      new_entry <= '0;
      beat_phase <= 1'b0;
      fill_entry <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int other = 0; other < ENTRIES; other++) begin
          if (other != entry) begin
            older[entry][other] <= 1'b0;
          end
        end
      end
    end else begin
      if (mesh_valid) begin
        beat_phase <= !beat_phase;
      end
      new_entry <= allocate ? ENTRIES'(1) << free_entry : '0;
      if (allocate) begin
        fill_entry <= free_entry;
        entry_valid[free_entry] <= 1'b1;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (ENTRY_BITS'(entry) != free_entry) begin
            older[entry][free_entry] <= 1'b1;
            older[free_entry][entry] <= 1'b0;
          end
        end
      end
      if (mesh_valid && beat_phase) begin
        entry_complete[fill_entry] <= 1'b1;
      end
      for (int stream = 0; stream < 2; stream++) begin
        if (stream_grant[stream]) begin
          entry_granted[stream_entry[stream]] <= 1'b1;
        end
        if (stream_done[stream]) begin
          entry_valid[stream_entry[stream]] <= 1'b0;
          entry_complete[stream_entry[stream]] <= 1'b0;
          entry_granted[stream_entry[stream]] <= 1'b0;
        end
      end
    end
  end

  // MESH CREDITS
  // An entry freed now is credited in the next cycle, so a port that is never kept waiting
  // reuses each entry every seven cycles. A second entry freed in the same cycle waits.
  logic [2:0] credits_owed;
  logic       credit_pulse;

  assign credit_pulse = open && (credits_owed != '0 || stream_done != '0);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credits_owed <= 3'(MESH_CREDITS);
      mesh_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 3'(stream_done[0]) + 3'(stream_done[1]) - 3'(credit_pulse);
      mesh_credit <= credit_pulse;
    end
  end

endmodule
