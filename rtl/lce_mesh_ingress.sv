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

  // LINE BUFFER
  logic [LINE_BITS-1:0]    line_data [ENTRIES];
  logic [MSG_HDR_BITS-1:0] line_header [ENTRIES];
  logic [2:0]              line_hash [ENTRIES];   // slice before the enables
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

  always_ff @(posedge clk) begin
    if (allocate) begin
      line_data[free_entry][BEAT_BITS-1:0] <= mesh_data;
      line_header[free_entry] <= mesh_header;
      line_hash[free_entry] <= address_hash(mesh_header[45:0]);
    end
    if (mesh_valid && beat_phase) begin
      line_data[fill_entry][LINE_BITS-1:BEAT_BITS] <= mesh_data;
    end
  end

  // STREAM STATE
  logic [1:0]                  stream_sending;
  logic [CHUNK_INDEX_BITS-1:0] stream_chunk [2];
  logic [ENTRY_BITS-1:0]       stream_entry [2];   // offered entry, then the entry being sent
  logic [1:0]                  offer_valid;
  logic [2:0]                  offer_slice [2];
  logic [1:0]                  stream_done;        // last chunk read this cycle

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream_out
    assign stream_done[stream] = stream_sending[stream] && stream_chunk[stream] == LAST_CHUNK;
    assign stream_request[stream] = offer_valid[stream] && entry_complete[stream_entry[stream]];
    assign stream_slice[3*stream +: 3] = offer_slice[stream];
    assign stream_data[CHUNK_BITS*stream +: CHUNK_BITS] =
      line_data[stream_entry[stream]][CHUNK_BITS*stream_chunk[stream] +: CHUNK_BITS];
    assign stream_header[CHUNK_HDR_BITS*stream +: CHUNK_HDR_BITS] =
      line_header[stream_entry[stream]][CHUNK_HDR_BITS*stream_chunk[stream] +: CHUNK_HDR_BITS];
  end

  assign busy = |stream_sending;

  // ELIGIBLE LINES
  // A line is offered only while no older waiting line of this buffer goes to the same
  // slice, so lines of one port for one slice are granted in arrival order.
  logic [2:0]         entry_slice [ENTRIES];
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] eligible;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_slice[entry] = next_enabled(line_hash[entry], slice_enable);
      waiting[entry] = entry_valid[entry] && !entry_granted[entry];
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      eligible[entry] = waiting[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry && waiting[other] && older[other][entry]
            && entry_slice[other] == entry_slice[entry]) begin
          eligible[entry] = 1'b0;
        end
      end
    end
  end

  // NEXT OFFERS
  // Stream 0 picks first. Each stream leaves alone the entry that the other one holds,
  // because that entry may be granted in this cycle.
  function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0] candidates,
                                                input logic [ENTRIES*ENTRIES-1:0] age);
    oldest = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [ENTRIES-1:0] others;
      others = candidates & ~(ENTRIES'(1) << entry);
      if (candidates[entry] && (others & age[ENTRIES*entry +: ENTRIES]) == others) begin
        oldest[entry] = 1'b1;
      end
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

  logic [ENTRIES*ENTRIES-1:0] age;
  logic [ENTRIES-1:0]         held [2];
  logic [ENTRIES-1:0]         first_pick;
  logic [ENTRIES-1:0]         second_pick;
  logic [1:0]                 pick_found;
  logic [ENTRY_BITS-1:0]      pick_entry [2];
  logic                       stream0_free_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      age[ENTRIES*entry +: ENTRIES] = older[entry];
    end
    for (int stream = 0; stream < 2; stream++) begin
      held[stream] = '0;
      if (offer_valid[stream] || stream_sending[stream]) begin
        held[stream][stream_entry[stream]] = 1'b1;
      end
    end
  end

  assign stream0_free_next = !stream_sending[0] || stream_done[0];
  assign first_pick = oldest(eligible & ~held[1], age);
  assign second_pick = oldest(eligible & ~held[0] & ~(stream0_free_next ? first_pick : '0), age);
  assign pick_found = {|second_pick, |first_pick};
  assign pick_entry[0] = entry_index(first_pick);
  assign pick_entry[1] = entry_index(second_pick);

  // STREAMS
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (!rst_n) begin
        stream_sending[stream] <= 1'b0;
        stream_chunk[stream] <= '0;
        stream_entry[stream] <= '0;
        offer_valid[stream] <= 1'b0;
        offer_slice[stream] <= '0;
      end else if (stream_grant[stream]) begin
        stream_sending[stream] <= 1'b1;
        stream_chunk[stream] <= CHUNK_INDEX_BITS'(1);
        offer_valid[stream] <= 1'b0;
      end else if (stream_sending[stream] && !stream_done[stream]) begin
        stream_chunk[stream] <= stream_chunk[stream] + 1'b1;
      end else begin
        stream_sending[stream] <= 1'b0;
        stream_chunk[stream] <= '0;
        offer_valid[stream] <= !hold && pick_found[stream];
        if (pick_found[stream]) begin
          stream_entry[stream] <= pick_entry[stream];
          offer_slice[stream] <= entry_slice[pick_entry[stream]];
        end
      end
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_complete <= '0;
      entry_granted <= '0;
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
    if (!rst_n) begin
      credits_owed <= 3'(MESH_CREDITS);
      mesh_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 3'(stream_done[0]) + 3'(stream_done[1]) - 3'(credit_pulse);
      mesh_credit <= credit_pulse;
    end
  end

endmodule
