`timescale 1ns/1ps

module lce_tb;
  import lce_pkg::*;
  import lce_tb_pkg::*;

  // LIMITS
  localparam int LINK_DEPTH = 4;                // flits in flight on the link model
  localparam int REGISTER_TIMEOUT = 400;        // cfg_clk cycles for one handshake phase
  localparam int WALK_CYCLES = 128;
  localparam int ENCODING_CASES_MAX = 256;
  localparam int FAR_FLITS_MAX = 256;
  localparam int FAR_LINES_MAX = 256;
  localparam int LATENCY_LIMIT = 14 + 32 / LANES;  // cycles, each way
  localparam int RAW_TX_LATENCY = 20;           // 4 + 11 + 5 in the transmit table, which is for 4 lanes only
  localparam int RAW_RX_LATENCY = 19;           // 5 + 1 + 10 + 3 in the receive table, likewise

  typedef struct {
    line_t   line;
    header_t header;
  } source_t;

  typedef struct {
    logic [FLIT_BITS-1:0] data;
    logic [4:0]           start;
    logic                 flush;
  } flit_t;

  typedef struct {
    line_t      line;
    header_t    header;
    int         port;                           // mesh port, or -1 for a line of the far end
    int         arrival;                       // arrival order at its mesh port
    int         link_order;                     // order among its slice's frames on the link
    longint     first_beat;
    longint     link_tx_cycle;
    longint     link_rx_cycle;
    logic       at_link;
    logic       at_receiver;
    logic       lost;                           // in flight at a reset of clk
    logic       dropped;                        // never to be delivered
    int         overtaken;                      // later lines of other ports that went first to its slice
    logic       has_expected;
    frame_t     expected;
    logic [2:0] slice;
    logic [3:0] code;
    int         frame_words;
  } record_t;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  longint cycle;
  realtime clk_edge_time;
  realtime cfg_edge_time;

  // DESIGN PORTS
  logic [PORTS-1:0]              mesh_tx_valid;
  logic [PORTS*BEAT_BITS-1:0]    mesh_tx_data;
  logic [PORTS*MSG_HDR_BITS-1:0] mesh_tx_header;
  logic [PORTS-1:0]              mesh_tx_credit;
  logic [PORTS-1:0]              mesh_rx_valid;
  logic [PORTS*BEAT_BITS-1:0]    mesh_rx_data;
  logic [PORTS*MSG_HDR_BITS-1:0] mesh_rx_header;
  logic [PORTS-1:0]              mesh_rx_credit;
  logic                          link_tx_valid;
  logic                          link_tx_ready;
  logic [FLIT_BITS-1:0]          link_tx_data;
  logic [4:0]                    link_tx_start;
  logic                          link_tx_flush;
  logic                          link_rx_valid;
  logic                          link_rx_ready;
  logic [FLIT_BITS-1:0]          link_rx_data;
  logic [4:0]                    link_rx_start;
  logic                          link_rx_flush;
  logic [CHAN_BITS-1:0]          chan_in;
  logic [CHAN_BITS-1:0]          chan_out;
  logic                          reg_req;
  logic                          reg_write;
  logic [15:0]                   reg_addr;
  logic [31:0]                   reg_wdata;
  logic                          reg_ack;
  logic                          reg_error;
  logic [31:0]                   reg_rdata;
  logic                          scan_en;
  logic                          scan_mode;
  logic [35:0]                   scan_in;
  logic [35:0]                   scan_out;

  chintz_lce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .mesh_tx_valid  (mesh_tx_valid),
    .mesh_tx_data   (mesh_tx_data),
    .mesh_tx_header (mesh_tx_header),
    .mesh_tx_credit (mesh_tx_credit),
    .mesh_rx_valid  (mesh_rx_valid),
    .mesh_rx_data   (mesh_rx_data),
    .mesh_rx_header (mesh_rx_header),
    .mesh_rx_credit (mesh_rx_credit),
    .link_tx_valid  (link_tx_valid),
    .link_tx_ready  (link_tx_ready),
    .link_tx_data   (link_tx_data),
    .link_tx_start  (link_tx_start),
    .link_tx_flush  (link_tx_flush),
    .link_rx_valid  (link_rx_valid),
    .link_rx_ready  (link_rx_ready),
    .link_rx_data   (link_rx_data),
    .link_rx_start  (link_rx_start),
    .link_rx_flush  (link_rx_flush),
    .chan_in        (chan_in),
    .chan_out       (chan_out),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  string test_name;
  int seed;
  int errors;
  int error_limit;
  logic finished;
  longint cycle_limit;

  record_t records [header_t];
  int outstanding;                              // lines still to be delivered
  logic [15:0] next_tag;
  int port_sequence [PORTS];
  int last_link_sequence [PORTS][SLICES];
  logic [7:0] last_link_enables [PORTS][SLICES];  // enables in force when that line was sent
  int last_slice_order [SLICES][PORTS];
  int last_address_sequence [logic [47:0]];
  int slice_link_count [SLICES];
  logic fairness_check;                         // every port feeds one slice

  logic [7:0] enables_force;
  logic [7:0] enables_pending;
  logic enables_pending_valid;

  dict_t tx_mirror [SLICES];                    // the design's transmit banks, rebuilt from the link
  longint model_tx_hits [SLICES];
  longint model_tx_misses [SLICES];
  int code_count [16];

  // Latency of the uncontended run
  logic latency_run;
  int tx_latency_max [SLICES];
  int tx_latency_min [SLICES];
  int rx_latency_max [SLICES];
  int rx_latency_min [SLICES];
  int code_tx_latency_max [16];
  int code_rx_latency_max [16];

  // Throughput window
  longint window_start;
  longint window_end;
  int window_ingress;
  int window_link_tx;
  int window_link_rx;
  int window_egress;
  int window_words;

  // Line rates and receive latency of single lines
  int tx_probe_slice;                           // slice whose frames are timed at the link, or -1
  int rx_probe_slice;                           // slice whose far-end lines are timed at the egress ports, or -1
  longint probe_times [$];
  logic keep_latency;                           // note the receive latency of every far-end line
  int delivered_latency [header_t];
  int egress_mismatches;

  // Reset tracking on clk
  int reset_edges;                              // edges with rst_n low, counted from its fall
  int release_edges;                            // edges since rst_n was sampled high again
  longint reset_cycle;
  longint release_cycle;

  // ERROR REPORTING
  function automatic void fail(string message);
    errors += 1;
    if (!finished && errors <= error_limit) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in +test=%s +seed=%0d", errors, test_name, seed);
    end
    finished = 1'b1;
    $finish;
  endfunction

  always @(posedge clk) begin : error_stop
    if (errors > error_limit) begin
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // CLOCKS
  initial begin : clock_generator
    realtime next_edge;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  // cfg_clk starts at an odd phase, so its edges drift against clk.
  initial begin : configuration_clock
    cfg_clk = 1'b0;
    #1.313;
    forever begin
      #2.5;
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) begin : cycle_counter
    clk_edge_time = $realtime;
    cycle <= cycle + 1;
  end

  always @(posedge cfg_clk) begin : configuration_edge
    cfg_edge_time = $realtime;
  end

  // RESET TRACKING
  function automatic logic clk_domain_resetting();
    return !rst_n || reset_edges > 0 || release_edges <= WALK_CYCLES + 4;
  endfunction

  always @(posedge clk) begin : reset_tracker
    if (!rst_n) begin
      if (reset_edges == 0) begin
        reset_cycle = cycle;
        mark_in_flight_lost();
        enables_pending = 8'hFF;
        enables_pending_valid = 1'b1;
      end
      reset_edges += 1;
      release_edges = 0;
    end else begin
      if (reset_edges > 0) begin
        release_cycle = cycle;
      end
      reset_edges = 0;
      release_edges += 1;
    end

    // Outputs change to low at the fourth edge, so they are sampled low from the fifth, and stay low through the
    // clear walk. Scan mode bypasses the two synchronizer edges.
    if (reset_edges >= (scan_mode ? 3 : 5) || (release_edges > 0 && release_edges <= WALK_CYCLES)) begin
      if (link_tx_valid !== 1'b0 || link_rx_ready !== 1'b0 || mesh_tx_credit !== '0 || mesh_rx_valid !== '0) begin
        fail($sformatf("outputs not low %0d edges into reset or %0d after it: link_tx_valid %b link_rx_ready %b mesh_tx_credit %b mesh_rx_valid %b",
                       reset_edges, release_edges, link_tx_valid, link_rx_ready, mesh_tx_credit, mesh_rx_valid));
      end
    end
  end

  function automatic void mark_in_flight_lost();
    foreach (records[key]) begin
      if (records[key].first_beat >= 0 && !records[key].lost && !records[key].dropped) begin
        records[key].lost = 1'b1;
        outstanding -= 1;
      end
    end
  endfunction

  // Outputs come from flops, so they may change only at clock edges.
  always @(link_tx_valid or link_tx_data or link_tx_start or link_tx_flush or link_rx_ready or mesh_tx_credit
           or mesh_rx_valid or mesh_rx_data or mesh_rx_header or chan_out or reg_ack or reg_error or reg_rdata) begin : glitch_monitor
    if ($realtime > 0.0 && $realtime != clk_edge_time && $realtime != cfg_edge_time) begin
      fail($sformatf("an output changed at %0.3f ns, between clock edges", $realtime));
    end
  end

  // THROUGH CHANNEL
  logic [CHAN_BITS-1:0] chan_history [2];
  int chan_edges;

  always @(posedge clk) begin : through_channel
    logic [32*19-1:0] value;
    if (chan_edges >= 3 && chan_out !== chan_history[1]) begin
      fail($sformatf("chan_out differs from chan_in of two cycles before (rst_n %b)", rst_n));
    end
    chan_history[1] = chan_history[0];
    chan_history[0] = chan_in;
    for (int i = 0; i < 19; i++) begin
      value[32*i +: 32] = $urandom();
    end
    chan_in <= value[CHAN_BITS-1:0];
    chan_edges += 1;
  end

  // SCOREBOARD
  // Tags run through 16 bits, far more than a run sends.
  function automatic header_t retag(header_t header);
    header_t renamed;
    renamed = header;
    renamed[63:48] = next_tag;
    next_tag += 16'd1;
    return renamed;
  endfunction

  function automatic record_t new_record(line_t line, header_t header, int port);
    record_t record;
    record.line = line;
    record.header = header;
    record.port = port;
    record.arrival = 0;
    record.link_order = -1;
    record.first_beat = -1;
    record.link_tx_cycle = -1;
    record.link_rx_cycle = -1;
    record.at_link = 1'b0;
    record.at_receiver = 1'b0;
    record.lost = 1'b0;
    record.dropped = 1'b0;
    record.overtaken = 0;
    record.has_expected = 1'b0;
    record.expected = '0;
    record.slice = '0;
    record.code = '0;
    record.frame_words = 0;
    return record;
  endfunction

  source_t source_queue [PORTS][$];

  typedef struct {
    line_t   line;
    header_t header;
    int      port;
  } submission_t;

  // Lines wait here for the mesh stops' process, which makes their records.
  submission_t submissions [$];
  frame_t reference_frames [header_t];

  function automatic void send_line(int port, line_t line, header_t header);
    submission_t submission;
    submission.line = line;
    submission.header = header;
    submission.port = port;
    submissions.push_back(submission);
    outstanding += 1;
  endfunction

  function automatic void accept_submissions();
    submission_t submission;
    record_t record;
    source_t source;
    while (submissions.size() > 0) begin
      submission = submissions.pop_front();
      if (records.exists(submission.header)) begin
        fail($sformatf("bench: header %016h is already in flight", submission.header));
        outstanding -= 1;
        continue;
      end
      record = new_record(submission.line, submission.header, submission.port);
      record.arrival = port_sequence[submission.port];
      if (reference_frames.exists(submission.header)) begin
        record.has_expected = 1'b1;
        record.expected = reference_frames[submission.header];
        reference_frames.delete(submission.header);
      end
      port_sequence[submission.port] += 1;
      records[submission.header] = record;
      source.line = submission.line;
      source.header = submission.header;
      source_queue[submission.port].push_back(source);
    end
  endfunction

  function automatic header_t send_new(int port, line_t line, int slice, int egress);
    header_t header;
    header = retag(make_header(16'd0, 2'(egress), 3'(slice)));
    send_line(port, line, header);
    return header;
  endfunction

  function automatic int queued_lines();
    int total;
    total = submissions.size() + far_commands.size();
    for (int p = 0; p < PORTS; p++) begin
      total += source_queue[p].size();
    end
    return total;
  endfunction

  // ROUND ROBIN
  // The arbiter visits the eight streams in turn, two of each port, so a line that waits for its slice
  // lets at most two later lines of every other port go first; two more cover a line still being offered.
  function automatic void check_fairness(header_t header, logic [2:0] slice);
    foreach (records[key]) begin
      if (records[key].port >= 0 && records[key].port != records[header].port && records[key].first_beat >= 0
          && records[key].first_beat < records[header].first_beat && !records[key].at_link && !records[key].lost
          && route_slice(key, enables_force) == slice) begin
        records[key].overtaken += 1;
        if (records[key].overtaken == 2 * PORTS + 1) begin
          fail($sformatf("link transmit: %0d later lines of other ports went to slice %0d before line %016h of mesh port %0d",
                         records[key].overtaken, slice, key, records[key].port));
        end
      end
    end
  endfunction

  // Checks a frame taken from the link against the model of its slice's dictionary and the line sent.
  function automatic void check_transmit_frame(parsed_frame_t frame, longint last_cycle);
    dict_t previous;
    frame_info_t expected;
    line_t line;
    header_t header;
    logic [2:0] slice;
    logic [2:0] routed;
    logic [2:0] routed_pending;
    string problem;
    int hits;
    slice = frame.bits[6:4];
    previous = tx_mirror[slice];
    problem = decode_frame(tx_mirror[slice], frame.bits, line, header, hits);
    if (problem != "") begin
      fail($sformatf("link transmit, slice %0d: %s", slice, problem));
      return;
    end
    expected = encode_line(previous, line, header);
    expected.bits[6:4] = slice;
    if (expected.bits != frame.bits) begin
      fail($sformatf("link transmit, slice %0d: frame code %0d length %0d, the model selects code %0d length %0d (header %016h)",
                     slice, frame.bits[3:0], frame.bits[13:7], expected.code, expected.length, header));
    end
    model_tx_hits[slice] += hits;
    model_tx_misses[slice] += 16 - hits;
    code_count[frame.bits[3:0]] += 1;
    if (int'(slice) == tx_probe_slice) begin
      probe_times.push_back(last_cycle);
    end

    if (!records.exists(header)) begin
      fail($sformatf("link transmit: a line that was never sent (header %016h)", header));
      return;
    end
    if (records[header].port < 0 || records[header].at_link) begin
      fail($sformatf("link transmit: line %016h sent twice or not from a mesh port", header));
      return;
    end
    if (records[header].line != line) begin
      fail($sformatf("link transmit: line %016h differs from the line sent", header));
    end
    if (records[header].has_expected && records[header].expected != {frame.bits[FRAME_WORDS_MAX*32-1:7], 3'b000, frame.bits[3:0]}) begin
      fail($sformatf("link transmit: line %016h differs from the reference frame (code %0d, expected %0d)",
                     header, frame.bits[3:0], records[header].expected[3:0]));
    end

    // routing by the enables in force, or by a change still on its way
    routed = route_slice(header, enables_force);
    routed_pending = enables_pending_valid ? route_slice(header, enables_pending) : routed;
    if (slice != routed && slice != routed_pending) begin
      fail($sformatf("link transmit: line %016h went to slice %0d, not %0d", header, slice, routed));
    end

    // A younger line may go first when the older one belonged to another slice under the enables of that time.
    if (records[header].arrival <= last_link_sequence[records[header].port][slice]) begin
      if (route_slice(header, last_link_enables[records[header].port][slice]) == slice) begin
        fail($sformatf("link transmit: line %016h of port %0d passed a younger line of slice %0d",
                       header, records[header].port, slice));
      end
    end else begin
      last_link_sequence[records[header].port][slice] = records[header].arrival;
      last_link_enables[records[header].port][slice] = enables_force;
    end

    if (fairness_check) begin
      check_fairness(header, slice);
    end

    records[header].at_link = 1'b1;
    records[header].link_tx_cycle = last_cycle;
    records[header].slice = slice;
    records[header].code = frame.bits[3:0];
    records[header].frame_words = frame.words;
    records[header].link_order = slice_link_count[slice];
    slice_link_count[slice] += 1;
    if (!link_loopback && !records[header].lost) begin
      records.delete(header);
      outstanding -= 1;
    end
  endfunction

  function automatic void check_egress(int port, line_t line, header_t header);
    record_t record;
    int tx_latency;
    int rx_latency;
    logic [47:0] key;
    if (!records.exists(header)) begin
      fail($sformatf("egress port %0d: a line that was never sent (header %016h)", port, header));
      return;
    end
    record = records[header];
    if (int'(header[47:46]) != port) begin
      fail($sformatf("egress port %0d: line %016h belongs to port %0d", port, header, header[47:46]));
    end
    if (record.line != line) begin
      fail($sformatf("egress port %0d: line %016h differs from the line sent", port, header));
      egress_mismatches += 1;
    end
    if (record.dropped) begin
      fail($sformatf("egress port %0d: line %016h should have been dropped", port, header));
    end
    if (record.lost) begin
      if (cycle > reset_cycle + 6) begin
        fail($sformatf("egress port %0d: line %016h from before the reset came out after it", port, header));
      end
      records.delete(header);
      return;
    end
    if (record.port >= 0 && !record.at_link) begin
      fail($sformatf("egress port %0d: line %016h came out before its frame crossed the link", port, header));
    end
    if (record.port < 0 && int'(record.slice) == rx_probe_slice) begin
      probe_times.push_back(cycle);
    end
    if (keep_latency && record.link_rx_cycle >= 0) begin
      delivered_latency[header] = int'(cycle - record.link_rx_cycle);
    end

    // order of one slice at one port, and of one address from one mesh port
    if (record.link_order >= 0) begin
      if (record.link_order <= last_slice_order[record.slice][port]) begin
        fail($sformatf("egress port %0d: line %016h passed an older line of slice %0d", port, header, record.slice));
      end
      last_slice_order[record.slice][port] = record.link_order;
    end
    if (record.port >= 0) begin
      key = {2'(record.port), header[45:0]};
      if (last_address_sequence.exists(key) && record.arrival <= last_address_sequence[key]) begin
        fail($sformatf("egress port %0d: line %016h of mesh port %0d passed an older line of its address",
                       port, header, record.port));
      end
      last_address_sequence[key] = record.arrival;
    end

    if (latency_run) begin
      tx_latency = int'(record.link_tx_cycle - record.first_beat);
      rx_latency = int'(cycle - record.link_rx_cycle);
      tx_latency_max[record.slice] = (tx_latency > tx_latency_max[record.slice]) ? tx_latency : tx_latency_max[record.slice];
      tx_latency_min[record.slice] = (tx_latency < tx_latency_min[record.slice]) ? tx_latency : tx_latency_min[record.slice];
      rx_latency_max[record.slice] = (rx_latency > rx_latency_max[record.slice]) ? rx_latency : rx_latency_max[record.slice];
      rx_latency_min[record.slice] = (rx_latency < rx_latency_min[record.slice]) ? rx_latency : rx_latency_min[record.slice];
      code_tx_latency_max[record.code] = (tx_latency > code_tx_latency_max[record.code]) ? tx_latency : code_tx_latency_max[record.code];
      code_rx_latency_max[record.code] = (rx_latency > code_rx_latency_max[record.code]) ? rx_latency : code_rx_latency_max[record.code];
    end
    if (cycle >= window_start && cycle < window_end) begin
      window_egress += 1;
    end
    records.delete(header);
    outstanding -= 1;
  endfunction

  // MESH STOPS, TRANSMIT
  int stop_credits [PORTS];
  logic [PORTS-1:0] stop_phase;                 // beat 0 is out, beat 1 next
  source_t stop_current [PORTS];
  logic [PORTS-1:0] stop_pause;
  int stop_idle_percent;
  int stop_beat_gap;                            // idle cycles between the beats of a line
  int stop_gap_left [PORTS];
  int credits_since_reset [PORTS];

  always @(posedge clk) begin : mesh_transmit
    logic [PORTS-1:0] valid;
    logic [PORTS*BEAT_BITS-1:0] data;
    logic [PORTS*MSG_HDR_BITS-1:0] header;
    accept_submissions();
    valid = '0;
    data = {PORTS*BEAT_BITS/32{32'(cycle) ^ 32'h5A5A_0F0F}};
    header = {PORTS*MSG_HDR_BITS/32{32'(cycle) ^ 32'h0F0F_A5A5}};
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        stop_credits[p] = 0;
        stop_phase[p] = 1'b0;
        stop_gap_left[p] = 0;
        credits_since_reset[p] = 0;
        continue;
      end
      if (mesh_tx_credit[p]) begin
        stop_credits[p] += 1;
        credits_since_reset[p] += 1;
        if (stop_credits[p] > MESH_CREDITS) begin
          fail($sformatf("mesh port %0d holds %0d ingress credits", p, stop_credits[p]));
        end
      end
      if (stop_idle_percent > 0 && int'($urandom_range(99)) < stop_idle_percent) begin
        continue;
      end
      if (stop_phase[p] && stop_gap_left[p] > 0) begin
        stop_gap_left[p] -= 1;
      end else if (stop_phase[p]) begin
        valid[p] = 1'b1;
        data[BEAT_BITS*p +: BEAT_BITS] = stop_current[p].line[511:256];
        stop_phase[p] = 1'b0;
      end else if (source_queue[p].size() > 0 && stop_credits[p] > 0 && !stop_pause[p]) begin
        stop_current[p] = source_queue[p].pop_front();
        stop_credits[p] -= 1;
        valid[p] = 1'b1;
        data[BEAT_BITS*p +: BEAT_BITS] = stop_current[p].line[255:0];
        header[MSG_HDR_BITS*p +: MSG_HDR_BITS] = stop_current[p].header;
        stop_phase[p] = 1'b1;
        stop_gap_left[p] = stop_beat_gap;
        if (records.exists(stop_current[p].header)) begin
          records[stop_current[p].header].first_beat = cycle + 1;
        end
        if (cycle + 1 >= window_start && cycle + 1 < window_end) begin
          window_ingress += 1;
        end
      end
    end
    mesh_tx_valid <= valid;
    mesh_tx_data <= data;
    mesh_tx_header <= header;
  end

  // MESH STOPS, RECEIVE
  logic [PORTS-1:0] egress_phase;
  line_t egress_line [PORTS];
  header_t egress_header [PORTS];
  int egress_entries [PORTS];                   // lines the mesh stop can hold
  logic [PORTS-1:0] egress_hold;                // return no credits
  int egress_arm_delay [PORTS];                 // extra cycles before the initial credits
  int egress_owed [PORTS];
  int egress_arm_count [PORTS];
  logic [PORTS-1:0] egress_armed;
  int engine_credits [PORTS];
  logic [PORTS-1:0] credit_driven;
  int egress_credit_percent;

  always @(posedge clk) begin : mesh_receive
    logic [PORTS-1:0] credit;
    credit = '0;
    for (int q = 0; q < PORTS; q++) begin
      if (!rst_n) begin
        egress_phase[q] = 1'b0;
        egress_owed[q] = 0;
        egress_armed[q] = 1'b0;
        egress_arm_count[q] = -1;
        engine_credits[q] = 0;
        credit_driven[q] = 1'b0;
        continue;
      end

      // beats
      if (mesh_rx_valid[q]) begin
        if (!egress_phase[q]) begin
          if (engine_credits[q] == 0) begin
            fail($sformatf("egress port %0d sent a line without a credit", q));
          end else begin
            engine_credits[q] -= 1;
          end
          egress_line[q][255:0] = mesh_rx_data[BEAT_BITS*q +: BEAT_BITS];
          egress_header[q] = mesh_rx_header[MSG_HDR_BITS*q +: MSG_HDR_BITS];
          egress_phase[q] = 1'b1;
        end else begin
          if (mesh_rx_header[MSG_HDR_BITS*q +: MSG_HDR_BITS] != '0) begin
            fail($sformatf("egress port %0d: header not zero beside beat 1", q));
          end
          egress_line[q][511:256] = mesh_rx_data[BEAT_BITS*q +: BEAT_BITS];
          egress_phase[q] = 1'b0;
          check_egress(q, egress_line[q], egress_header[q]);
          egress_owed[q] += 1;
        end
      end else if (egress_phase[q]) begin
        fail($sformatf("egress port %0d: beat 1 did not follow beat 0", q));
        egress_phase[q] = 1'b0;
      end
      engine_credits[q] += int'(credit_driven[q]);

      // Initial credits wait for the first ingress credit of the port.
      if (!egress_armed[q] && mesh_tx_credit[q]) begin
        egress_armed[q] = 1'b1;
        egress_arm_count[q] = egress_arm_delay[q];
      end
      if (egress_arm_count[q] == 0) begin
        egress_owed[q] += egress_entries[q];
      end
      if (egress_arm_count[q] >= 0) begin
        egress_arm_count[q] -= 1;
      end

      if (egress_owed[q] > 0 && !egress_hold[q] && int'($urandom_range(99)) < egress_credit_percent) begin
        credit[q] = 1'b1;
        egress_owed[q] -= 1;
      end
      credit_driven[q] = credit[q];
    end
    mesh_rx_credit <= credit;
  end

  // LINK MODEL
  flit_t link_queue [$];
  logic link_loopback;
  int link_tx_stall_percent;
  logic link_tx_block;
  int link_rx_gap_percent;
  logic link_rx_block;

  // The link layer ignores link_tx_valid and link_rx_ready while rst_n is low, as the mesh stops do.
  always @(posedge clk) begin : link_model
    flit_t flit;
    if (link_rx_valid && link_rx_ready && rst_n) begin
      void'(link_queue.pop_front());
    end
    if (link_loopback && link_tx_valid && link_tx_ready && rst_n) begin
      flit.data = link_tx_data;
      flit.start = link_tx_start;
      flit.flush = link_tx_flush;
      link_queue.push_back(flit);
    end
    link_tx_ready <= !link_tx_block && int'($urandom_range(99)) >= link_tx_stall_percent
                     && (!link_loopback || link_queue.size() < LINK_DEPTH);

    // A presented flit holds until it moves.
    if (link_rx_valid && !link_rx_ready) begin
      link_rx_valid <= 1'b1;
    end else if (link_queue.size() > 0 && !link_rx_block && int'($urandom_range(99)) >= link_rx_gap_percent) begin
      link_rx_valid <= 1'b1;
      link_rx_data <= link_queue[0].data;
      link_rx_start <= link_queue[0].start;
      link_rx_flush <= link_queue[0].flush;
    end else begin
      link_rx_valid <= 1'b0;
    end
  end

  // LINK TRANSMIT MONITOR
  parser_t tx_parser;
  parsed_frame_t tx_frames [$];
  logic tx_valid_last;
  logic tx_waiting;                             // valid without ready at the last edge
  flit_t tx_waiting_flit;
  longint tx_flit_first;
  logic tx_expect_reset_flush;
  logic tx_reset_cut;
  int tx_flush_count;
  int tx_flush_back_count;
  int tx_flush_clear_count;
  int tx_data_flits;

  logic tx_rst_n_last = 1'b1;                   // rst_n at this monitor's last edge

  // The monitor keeps its own copy of rst_n, since the reset tracker counts the same edge.
  always @(posedge clk) begin : link_transmit_monitor
    if (!rst_n && tx_rst_n_last) begin
      tx_expect_reset_flush = 1'b1;
      tx_reset_cut = 1'b1;
    end
    if (link_tx_valid && !tx_valid_last) begin
      tx_flit_first = cycle;
    end
    if (tx_waiting && rst_n && reset_edges == 0 && release_edges > WALK_CYCLES) begin
      if (!link_tx_valid || link_tx_data != tx_waiting_flit.data || link_tx_start != tx_waiting_flit.start
          || link_tx_flush != tx_waiting_flit.flush) begin
        fail("link transmit: a flit changed before it moved");
      end
    end
    tx_rst_n_last = rst_n;
    tx_waiting = link_tx_valid && !link_tx_ready;
    tx_waiting_flit.data = link_tx_data;
    tx_waiting_flit.start = link_tx_start;
    tx_waiting_flit.flush = link_tx_flush;
    if (link_tx_valid && link_tx_ready && rst_n) begin
      transmit_flit(link_tx_data, link_tx_start, link_tx_flush, tx_flit_first);
      tx_valid_last = 1'b0;
    end else begin
      tx_valid_last = link_tx_valid;
    end
  end

  function automatic void transmit_flit(logic [FLIT_BITS-1:0] data, logic [4:0] start, logic flush, longint first_cycle);
    string problem;
    if (tx_expect_reset_flush && rst_n) begin
      if (!flush || !data[14]) begin
        fail("link transmit: the first flit after reset is not a flush flit with flush-back set");
      end
      tx_expect_reset_flush = 1'b0;
    end
    if (flush) begin
      problem = check_flush_flit(data, start);
      if (problem != "") begin
        fail($sformatf("link transmit: %s", problem));
      end
      if (tx_parser.active && !tx_reset_cut) begin
        fail("link transmit: a flush flit inside a frame");
      end
      tx_parser.active = 1'b0;
      tx_reset_cut = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        dict_clear(tx_mirror[s]);
      end
      tx_flush_count += 1;
      if (data[14]) begin
        tx_flush_back_count += 1;
      end else begin
        tx_flush_clear_count += 1;
      end
      if (enables_pending_valid) begin
        enables_force = enables_pending;
        enables_pending_valid = 1'b0;
      end
      return;
    end
    tx_data_flits += 1;
    problem = parse_flit(tx_parser, tx_frames, data, start, first_cycle);
    if (problem != "") begin
      fail($sformatf("link transmit: %s", problem));
      tx_parser.active = 1'b0;
      tx_frames.delete();
      return;
    end
    while (tx_frames.size() > 0) begin
      if (cycle >= window_start && cycle < window_end) begin
        window_link_tx += 1;
        window_words += tx_frames[0].words;
      end
      check_transmit_frame(tx_frames.pop_front(), first_cycle);
    end
  endfunction

  // LINK RECEIVE MONITOR
  parser_t rx_parser;
  parsed_frame_t rx_frames [$];
  logic rx_valid_last;
  longint rx_flit_first;
  logic rx_synchronized;                        // the design has taken a flush flit since reset
  int rx_discard_expected;
  int rx_flush_count;
  int rx_flush_back_count;
  header_t hold_lines [$];                      // lines that must leave before link_rx_ready rises
  longint hold_from;

  always @(posedge clk) begin : link_receive_monitor
    if (!rst_n) begin
      rx_synchronized = 1'b0;
      rx_discard_expected = 0;
      rx_parser.active = 1'b0;
      hold_lines.delete();
    end
    if (link_rx_valid && !rx_valid_last) begin
      rx_flit_first = cycle;
    end

    // After a flush flit, the receiver holds the link until the lines before it have left.
    while (hold_lines.size() > 0 && !records.exists(hold_lines[0])) begin
      void'(hold_lines.pop_front());
    end
    if (hold_lines.size() > 0 && link_rx_ready && cycle > hold_from) begin
      fail($sformatf("link_rx_ready rose after a flush flit while line %016h was still inside", hold_lines[0]));
      hold_lines.delete();
    end

    if (link_rx_valid && link_rx_ready && rst_n) begin
      receive_flit(link_rx_data, link_rx_start, link_rx_flush, rx_flit_first);
      rx_valid_last = 1'b0;
    end else begin
      rx_valid_last = link_rx_valid;
    end
  end

  function automatic void receive_flit(logic [FLIT_BITS-1:0] data, logic [4:0] start, logic flush, longint first_cycle);
    string problem;
    if (flush) begin
      rx_synchronized = 1'b1;
      rx_parser.active = 1'b0;
      rx_flush_count += 1;
      if (data[14]) begin
        rx_flush_back_count += 1;
      end
      foreach (records[key]) begin
        if (records[key].at_receiver && !records[key].lost && !records[key].dropped) begin
          hold_lines.push_back(key);
        end
      end
      hold_from = cycle + 1;
      return;
    end
    if (!rx_synchronized) begin
      rx_discard_expected += 1;
    end
    problem = parse_flit(rx_parser, rx_frames, data, start, first_cycle);
    if (problem != "") begin
      rx_parser.active = 1'b0;
      rx_frames.delete();
      return;
    end
    while (rx_frames.size() > 0) begin
      header_t header;
      header = rx_frames[0].bits[79:16];
      if (records.exists(header)) begin
        records[header].link_rx_cycle = rx_frames[0].first_cycle;
        if (!rx_synchronized) begin
          if (!records[header].lost && !records[header].dropped) begin
            outstanding -= 1;
          end
          records[header].dropped = 1'b1;
        end else begin
          records[header].at_receiver = 1'b1;
        end
      end
      if (cycle >= window_start && cycle < window_end) begin
        window_link_rx += 1;
      end
      void'(rx_frames.pop_front());
    end
  endfunction

  // REGISTER PORT
  logic ack_last;
  logic [31:0] ack_rdata;
  logic ack_error;
  int cfg_reset_edges;

  always @(posedge cfg_clk) begin : register_monitor
    if (!cfg_rst_n) begin
      ack_last = 1'b0;
    end else if (reg_ack && !ack_last) begin
      if (!reg_req) begin
        fail("reg_ack rose without a request");
      end
      if ((reg_write || reg_error) && reg_rdata != '0) begin
        fail($sformatf("reg_rdata %08h for a write or an error", reg_rdata));
      end
      ack_rdata = reg_rdata;
      ack_error = reg_error;
    end else if (reg_ack && (reg_rdata != ack_rdata || reg_error != ack_error)) begin
      fail("reg_rdata or reg_error changed while reg_ack was high");
    end
    ack_last = reg_ack && cfg_rst_n;
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (cfg_reset_edges >= 4 && reg_ack) begin
      fail("reg_ack high in a reset of cfg_clk");
    end
  end

  // Inputs change a little after the edge, clear of the engine's sampling.
  task automatic drive_request(input logic request, input logic write, input logic [15:0] address, input logic [31:0] wdata);
    #0.3;
    reg_req = request;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
  endtask

  typedef enum int {EXPECT_VALUE_BACK, EXPECT_VALUE, EXPECT_DONE, EXPECT_ERROR} register_expect_t;

  typedef struct {
    logic             write;
    logic [15:0]      address;
    logic [31:0]      data;
    register_expect_t expect_kind;
    logic [31:0]      expected;
  } register_request_t;

  register_request_t register_requests [$];
  int register_issued;
  int register_served;
  logic [31:0] register_rdata [int];

  // One process performs and checks every access, so the handshake is compiled once.
  initial begin : register_master
    register_request_t request;
    logic raised_in_reset;
    logic [31:0] rdata;
    logic error_flag;
    int waited;
    forever begin
      @(posedge cfg_clk);
      if (register_requests.size() == 0) begin
        continue;
      end
      request = register_requests.pop_front();
      if (request.write && request.address == REG_ENABLE && request.data[7:0] != '0) begin
        enables_pending = request.data[7:0];
        enables_pending_valid = 1'b1;
      end
      drive_request(1'b1, request.write, request.address, request.data);
      raised_in_reset = clk_domain_resetting();
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited += 1;
      end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
      rdata = reg_rdata;
      error_flag = reg_error;
      if (reg_ack !== 1'b1) begin
        fail($sformatf("register %04h: no acknowledge", request.address));
      end else if (raised_in_reset && cycle < release_cycle + WALK_CYCLES) begin
        fail($sformatf("register %04h: acknowledged before the clear walk after reset", request.address));
      end
      drive_request(1'b0, request.write, request.address, request.data);
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited += 1;
      end while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT);
      if (reg_ack !== 1'b0) begin
        fail($sformatf("register %04h: acknowledge did not fall", request.address));
      end

      // outcome
      if (request.expect_kind == EXPECT_ERROR) begin
        if (!error_flag) begin
          fail($sformatf("register %04h: %s without an error", request.address, request.write ? "write" : "read"));
        end
      end else if (error_flag) begin
        fail($sformatf("register %04h: %s gave an error", request.address, request.write ? "write" : "read"));
      end else if (request.expect_kind == EXPECT_VALUE && rdata != request.expected) begin
        fail($sformatf("register %04h reads %08h, expected %08h", request.address, rdata, request.expected));
      end
      register_rdata[register_served] = rdata;
      register_served += 1;
    end
  end

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 input register_expect_t expect_kind, input logic [31:0] expected, output logic [31:0] rdata);
    register_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.expect_kind = expect_kind;
    request.expected = expected;
    ticket = register_issued;
    register_issued += 1;
    register_requests.push_back(request);
    while (register_served <= ticket) begin
      @(posedge cfg_clk);
    end
    rdata = register_rdata[ticket];
    register_rdata.delete(ticket);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, EXPECT_VALUE_BACK, '0, value);
  endtask

  task automatic register_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_access(1'b0, address, '0, EXPECT_VALUE, expected, value);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    register_access(1'b1, address, data, EXPECT_DONE, '0, value);
  endtask

  task automatic register_refused(input logic write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    register_access(write, address, data, EXPECT_ERROR, '0, value);
  endtask

  // Waits for an enable change to reach its drain point.
  task automatic change_enables(input logic [7:0] enables);
    logic [31:0] value;
    int tries;
    register_write(REG_ENABLE, {24'd0, enables});
    tries = 0;
    do begin
      register_read(REG_ENABLE, value);
      tries += 1;
    end while (value[7:0] != enables && tries < 30);
    if (value[7:0] != enables) begin
      fail($sformatf("ENABLE still reads %02h after a write of %02h", value[7:0], enables));
    end
  endtask

  // FAR END MODEL
  dict_t far_dict [SLICES];
  logic [31:0] far_words [$];
  int far_start;
  int far_link_count [SLICES];
  header_t far_last_header;                     // the last line that the far end encoded

  function automatic void far_emit();
    flit_t flit;
    flit.data = '0;
    flit.start = 5'(far_start);
    flit.flush = 1'b0;
    for (int i = 0; i < far_words.size(); i++) begin
      flit.data[32*i +: 32] = far_words[i];
    end
    link_queue.push_back(flit);
    far_words.delete();
    far_start = NO_START;
  endfunction

  function automatic void far_close();
    if (far_words.size() > 0) begin
      far_emit();
    end
  endfunction

  // Sends the first `words` words of a frame, or all of it when `words` is negative.
  function automatic header_t far_encode(line_t line, int slice, int egress, int words);
    frame_info_t info;
    record_t record;
    header_t header;
    int count;
    header = retag(make_header(16'd0, 2'(egress), 3'(slice)));
    info = encode_line(far_dict[slice], line, header);
    info.bits[6:4] = 3'(slice);
    record = new_record(line, header, -1);
    record.slice = 3'(slice);
    record.code = info.code;
    record.link_order = far_link_count[slice];
    far_link_count[slice] += 1;
    record.dropped = words >= 0;
    records[header] = record;
    far_last_header = header;
    count = (words >= 0) ? words : int'(info.words);
    for (int i = 0; i < count; i++) begin
      if (i == 0 && far_start == NO_START) begin
        far_start = far_words.size();
      end
      far_words.push_back(info.bits[32*i +: 32]);
      if (far_words.size() == FLIT_WORDS) begin
        far_emit();
      end
    end
    return header;
  endfunction

  function automatic void far_flush(logic flush_back);
    flit_t flit;
    far_close();
    flit.data = '0;
    flit.data[15:0] = line_header(ENC_FLUSH, 3'd0, 0, flush_back);
    flit.start = 5'd0;
    flit.flush = 1'b1;
    link_queue.push_back(flit);
    for (int s = 0; s < SLICES; s++) begin
      dict_clear(far_dict[s]);
    end
  endfunction

  // Pads the open flit with short frames for slice 7 until it holds `words` words.
  function automatic void far_fill_to(int words);
    while (far_words.size() != words) begin
      if ((words - far_words.size() + FLIT_WORDS) % FLIT_WORDS % 3 == 0) begin
        void'(far_encode('0, 7, 0, -1));
      end else begin
        void'(far_encode(make_line(ENC_REPEAT), 7, 0, -1));
      end
    end
  endfunction

  typedef enum int {FAR_LINE, FAR_CLOSE, FAR_FLUSH, FAR_FILL} far_kind_t;

  typedef struct {
    far_kind_t kind;
    line_t     line;
    int        slice;
    int        egress;
    int        words;
  } far_command_t;

  // The far end's transmitter works through its commands at each clock edge.
  far_command_t far_commands [$];

  function automatic void far_send(line_t line, int slice, int egress, int words);
    far_command_t command;
    command.kind = FAR_LINE;
    command.line = line;
    command.slice = slice;
    command.egress = egress;
    command.words = words;
    far_commands.push_back(command);
    outstanding += int'(words < 0);
  endfunction

  function automatic void far_order(far_kind_t kind, int value);
    far_command_t command;
    command.kind = kind;
    command.line = '0;
    command.slice = 0;
    command.egress = 0;
    command.words = value;
    far_commands.push_back(command);
  endfunction

  always @(posedge clk) begin : far_end_transmitter
    far_command_t command;
    while (far_commands.size() > 0) begin
      command = far_commands.pop_front();
      case (command.kind)
        FAR_LINE: void'(far_encode(command.line, command.slice, command.egress, command.words));
        FAR_CLOSE: far_close();
        FAR_FLUSH: far_flush(command.words != 0);
        default: far_fill_to(command.words);
      endcase
    end
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void drain_failed(int limit);
    fail($sformatf("%0d lines not delivered after %0d cycles, %0d not yet sent", outstanding, limit, queued_lines()));
    foreach (records[key]) begin
      if (!records[key].lost && !records[key].dropped) begin
        $display("  waiting: header %016h port %0d first beat %0d at link %b slice %0d code %0d",
                 key, records[key].port, records[key].first_beat, records[key].at_link, records[key].slice, records[key].code);
        break;
      end
    end
  endfunction

  task automatic wait_drain(int limit);
    int waited;
    waited = 0;
    while (outstanding > 0 && waited < limit) begin
      @(posedge clk);
      waited += 1;
    end
    if (outstanding > 0) begin
      drain_failed(limit);
    end
  endtask

  task automatic wait_flush_count(int count, int limit);
    int waited;
    waited = 0;
    while (tx_flush_count < count && waited < limit) begin
      @(posedge clk);
      waited += 1;
    end
    if (tx_flush_count < count) begin
      fail($sformatf("%0d flush flits on the link after %0d cycles, expected %0d", tx_flush_count, limit, count));
    end
  endtask

  // Drops the records of lines lost at a reset or cut off at the far end.
  function automatic void forget_lost();
    header_t gone [$];
    foreach (records[key]) begin
      if (records[key].lost || records[key].dropped) begin
        gone.push_back(key);
      end
    end
    foreach (gone[i]) begin
      records.delete(gone[i]);
    end
  endfunction

  // Holds rst_n low from `fall` of a cycle to `rise` of a cycle `length` edges later, both between edges.
  task automatic assert_reset(real fall, int length, real rise);
    if (real'(length) + rise - fall < 8.0) begin
      fail($sformatf("bench: a reset of %0.2f cycles is shorter than the eight that the specification requires",
                     real'(length) + rise - fall));
    end
    @(posedge clk);
    #(fall * period_ns);
    rst_n = 1'b0;
    wait_cycles(length);
    #(rise * period_ns);
    rst_n = 1'b1;
  endtask

  // Waits until STATUS shows no flush and no clear walk on either side.
  task automatic wait_flushes_done(input string event_name);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      register_read(REG_STATUS, status);
      reads += 1;
    end while ((status & 32'h17) != '0 && reads < 20);
    if ((status & 32'h17) != '0) begin
      fail($sformatf("STATUS %08h: the flush after %s did not end", status, event_name));
    end
  endtask

  // Releases both resets and waits for the link to settle: a flush with flush-back, and the answer in loopback.
  task automatic start_engine();
    int waited;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    #(0.27 * period_ns);
    cfg_rst_n = 1'b1;
    wait_cycles(3);
    #(0.43 * period_ns);
    rst_n = 1'b1;
    wait_flush_count(link_loopback ? 2 : 1, 1200);
    waited = 0;
    while (waited < 400 && (stop_credits[0] + stop_credits[1] + stop_credits[2] + stop_credits[3] < PORTS * MESH_CREDITS)) begin
      @(posedge clk);
      waited += 1;
    end
    if (waited >= 400) begin
      fail("the ingress credits did not come back after reset");
    end
    if (link_loopback) begin
      wait_cycles(WALK_CYCLES + 8);
      // The flush that answers the reset ends when its transmit walk has been seen to end,
      // a few cycles after the walk itself, so STATUS tells when the ingress is open again.
      wait_flushes_done("reset");
    end
  endtask

  // TRAFFIC
  function automatic int pick_code();
    int roll;
    roll = int'($urandom_range(99));
    if (roll < 15) return ENC_ZERO;
    if (roll < 30) return ENC_REPEAT;
    if (roll < 60) return ENC_B8D1;
    if (roll < 70) return ENC_B8D2;
    if (roll < 80) return ENC_B4D1;
    if (roll < 83) return ENC_B8D4;
    if (roll < 86) return ENC_B4D2;
    if (roll < 89) return ENC_B2D1;
    if (roll < 97) return ENC_DICT;
    return ENC_RAW;
  endfunction

  function automatic void send_random(int count);
    for (int i = 0; i < count; i++) begin
      void'(send_new(int'($urandom_range(PORTS - 1)), make_line(pick_code()), int'($urandom_range(SLICES - 1)),
                     int'($urandom_range(PORTS - 1))));
    end
  endfunction

  // Sends a line to a slice that only this port feeds, so the bench's copy of its dictionary stays exact.
  dict_t tracked [SLICES];

  function automatic int send_tracked(int port, int slice, line_t line);
    frame_info_t info;
    info = encode_line(tracked[slice], line, '0);
    void'(send_new(port, line, slice, int'($urandom_range(PORTS - 1))));
    return int'(info.code);
  endfunction

  function automatic void reset_window();
    window_start = 0;
    window_end = 0;
    window_ingress = 0;
    window_link_tx = 0;
    window_link_rx = 0;
    window_egress = 0;
    window_words = 0;
  endfunction

  // RUNS

  // Every port at full rate. Slices and egress ports take turns, so each sees exactly its share of the load.
  task automatic run_workload();
    int warmup;
    int window;
    int lines_per_port;
    int code;
    int tx_count;
    int rx_count;
    warmup = 200;
    window = 1000;
    lines_per_port = (warmup + window) / 2 + 150;
    for (int k = 0; k < lines_per_port; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (k >= 150 && k < 300) begin
          code = (k % 3 == 0) ? ENC_REPEAT : ENC_B8D1;
        end else begin
          code = pick_code();
        end
        void'(send_new(p, make_line(code), (2 * p + k) % SLICES, (p + k) % PORTS));
      end
    end
    while (queued_lines() >= PORTS * lines_per_port) begin
      @(posedge clk);
    end
    window_start = cycle + warmup;
    window_end = window_start + window;
    while (cycle < window_end) begin
      @(posedge clk);
    end
    wait_drain(3000);

    // A backlog that grows inside the engine counts against the lines taken in.
    tx_count = (window_ingress < window_link_tx + 8) ? window_ingress : window_link_tx + 8;
    rx_count = (window_egress < window_link_rx + 8) ? window_egress : window_link_rx + 8;
    $display("workload: window of %0d cycles, %0d lines in, %0d frames sent, %0d frames received, %0d lines out, %0.2f words a frame",
             window, window_ingress, window_link_tx, window_link_rx, window_egress,
             real'(window_words) / real'((window_link_tx > 0) ? window_link_tx : 1));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE tx_lines_per_cycle %0.3f", real'(tx_count) / real'(window));
    $display("FIGURE rx_lines_per_cycle %0.3f", real'(rx_count) / real'(window));
  endtask

  // Lines that a case leaves inside would stall every later case, so the run ends there.
  task automatic end_if_stuck();
    if (outstanding > 0) begin
      $display("%0d lines are still inside the engine, so the run ends here", outstanding);
      finish_run();
    end
  endtask

  // The first line after reset cannot be compressed. It must leave as a raw frame of 19 words, and the
  // slice must go on taking lines of every encoding after it.
  task automatic first_line_raw();
    header_t header;
    int slice;
    int waited;
    int words;
    int latency;
    slice = 3;
    header = send_new(0, incompressible_line(), slice, 1);
    waited = 0;
    while ((submissions.size() > 0 || (records.exists(header) && !records[header].at_link)) && waited < 200) begin
      @(posedge clk);
      waited += 1;
    end
    words = 0;
    latency = 0;
    if (records.exists(header) && records[header].at_link) begin
      words = records[header].frame_words;
      latency = int'(records[header].link_tx_cycle - records[header].first_beat);
      if (records[header].code != ENC_RAW || words != FRAME_WORDS_MAX) begin
        fail($sformatf("the first line after reset left as code %0d in %0d words, not raw in %0d",
                       records[header].code, words, FRAME_WORDS_MAX));
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("the first line after reset reached the link in %0d cycles, over %0d", latency, LATENCY_LIMIT));
      end
    end else begin
      fail($sformatf("the first line after reset, incompressible, for slice %0d did not reach the link in %0d cycles",
                     slice, waited));
    end
    $display("FIGURE first_raw_frame_words %0d", words);
    $display("FIGURE first_raw_tx_latency %0d", latency);

    for (int code = ENC_ZERO; code <= ENC_RAW; code++) begin
      void'(send_new(code % PORTS, make_line(code), slice, code % PORTS));
    end
    void'(send_new(0, incompressible_line(), slice, 2));
    wait_drain(1000);
    end_if_stuck();
  endtask

  // One line at a time over every slice and encoding, every port taking part.
  task automatic run_latency();
    dict_t trial;
    frame_info_t info;
    header_t header;
    line_t line;
    int slice;
    int code;
    int port;
    int tries;
    int waited;
    int tx_max;
    int rx_max;
    int tx_spread_low;
    int rx_spread_low;
    first_line_raw();
    latency_run = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      tx_latency_max[s] = 0;
      rx_latency_max[s] = 0;
      tx_latency_min[s] = 1 << 30;
      rx_latency_min[s] = 1 << 30;
    end
    for (int index = 0; index < SLICES * 10; index++) begin
      slice = index % SLICES;
      code = 1 + index / SLICES;
      port = (slice + code) % PORTS;
      tries = 0;
      do begin
        line = make_line(code);
        trial = tx_mirror[slice];
        info = encode_line(trial, line, '0);
        tries += 1;
      end while (int'(info.code) != code && tries < 50);
      if (int'(info.code) != code) begin
        fail($sformatf("bench: no line for code %0d in slice %0d", code, slice));
      end
      header = send_new(port, line, slice, (port + index) % PORTS);
      waited = 0;
      while ((submissions.size() > 0 || records.exists(header)) && waited < 400) begin
        @(posedge clk);
        waited += 1;
      end
      wait_cycles(3);
    end
    wait_drain(500);

    $display("slice  tx min  tx max  rx min  rx max");
    tx_max = 0;
    rx_max = 0;
    tx_spread_low = 1 << 30;
    rx_spread_low = 1 << 30;
    for (int s = 0; s < SLICES; s++) begin
      $display("%5d %7d %7d %7d %7d", s, tx_latency_min[s], tx_latency_max[s], rx_latency_min[s], rx_latency_max[s]);
      tx_max = (tx_latency_max[s] > tx_max) ? tx_latency_max[s] : tx_max;
      rx_max = (rx_latency_max[s] > rx_max) ? rx_latency_max[s] : rx_max;
      tx_spread_low = (tx_latency_max[s] < tx_spread_low) ? tx_latency_max[s] : tx_spread_low;
      rx_spread_low = (rx_latency_max[s] < rx_spread_low) ? rx_latency_max[s] : rx_spread_low;
    end
    $display(" code  tx max  rx max");
    for (int c = ENC_ZERO; c <= ENC_RAW; c++) begin
      $display("%5d %7d %7d", c, code_tx_latency_max[c], code_rx_latency_max[c]);
    end
    $display("FIGURE tx_latency_max %0d", tx_max);
    $display("FIGURE rx_latency_max %0d", rx_max);
    $display("FIGURE tx_latency_slice_spread %0d", tx_max - tx_spread_low);
    $display("FIGURE rx_latency_slice_spread %0d", rx_max - rx_spread_low);

    // Every slice alike and within the limit. A raw frame has five chunks and spans two flits, so
    // it takes the whole of both latency tables, and a pipeline stage gained or lost shows there.
    for (int s = 1; s < SLICES; s++) begin
      if (tx_latency_min[s] != tx_latency_min[0] || tx_latency_max[s] != tx_latency_max[0]
          || rx_latency_min[s] != rx_latency_min[0] || rx_latency_max[s] != rx_latency_max[0]) begin
        fail($sformatf("slice %0d has latencies other than slice 0's", s));
      end
    end
    if (tx_max > LATENCY_LIMIT || rx_max > LATENCY_LIMIT) begin
      fail($sformatf("latency over the limit of %0d cycles", LATENCY_LIMIT));
    end
    if (LANES == 4 && (code_tx_latency_max[ENC_RAW] != RAW_TX_LATENCY || code_rx_latency_max[ENC_RAW] != RAW_RX_LATENCY)) begin
      fail($sformatf("raw lines take %0d cycles to the link and %0d back, the specification gives %0d and %0d",
                     code_tx_latency_max[ENC_RAW], code_rx_latency_max[ENC_RAW], RAW_TX_LATENCY, RAW_RX_LATENCY));
    end
  endtask

  logic [1279:0] encoding_cases [ENCODING_CASES_MAX];

  // The reference model's cases: one slice, in file order, from a cleared dictionary.
  task automatic run_encoding_file();
    dict_t model;
    frame_info_t info;
    record_t record;
    frame_t expected;
    header_t header;
    line_t line;
    int count;
    for (int i = 0; i < ENCODING_CASES_MAX; i++) begin
      encoding_cases[i] = '0;
    end
    $readmemh("tests/cases/encodings.hex", encoding_cases);
    count = 0;
    while (count < ENCODING_CASES_MAX && encoding_cases[count] != '1 && encoding_cases[count][583:576] != '0) begin
      count += 1;
    end
    if (count == 0 || count == ENCODING_CASES_MAX || encoding_cases[count] != '1) begin
      fail($sformatf("tests/cases/encodings.hex: %0d cases and no end record", count));
      return;
    end
    model = tx_mirror[0];
    for (int i = 0; i < count; i++) begin
      line = encoding_cases[i][511:0];
      header = encoding_cases[i][575:512];
      expected = encoding_cases[i][600 +: 32*FRAME_WORDS_MAX];
      info = encode_line(model, line, header);
      if (info.bits != expected || int'(info.code) != int'(encoding_cases[i][583:576])
          || int'(info.length) != int'(encoding_cases[i][591:584]) || int'(info.words) != int'(encoding_cases[i][599:592])) begin
        fail($sformatf("bench model: case %0d gives code %0d length %0d, the reference gives code %0d length %0d",
                       i, info.code, info.length, encoding_cases[i][583:576], encoding_cases[i][591:584]));
      end
      if (route_slice(header, 8'hFF) != 3'd0) begin
        fail($sformatf("tests/cases/encodings.hex: case %0d does not hash to slice 0", i));
      end
      reference_frames[header] = expected;
      send_line(0, line, header);
    end
    $display("encodings: %0d reference cases", count);
    wait_drain(40 * count + 500);
  endtask

  // Dictionary frames with every count of hits ahead of a literal, so that each literal is read from every
  // place that the payload can hold it. A hit repeats the previous word of its lane, which is in way 0.
  function automatic int send_literal_places(int port, int slice);
    line_t previous;
    line_t line;
    logic hit;
    int needed;
    int missed;
    missed = 0;
    previous = make_line(ENC_RAW);
    void'(send_tracked(port, slice, previous));
    for (int literal = 0; literal < 16; literal++) begin
      for (int hits = 0; hits <= literal; hits++) begin
        if (literal == 15 && hits == 0) begin
          continue;                             // sixteen literals go raw
        end
        line = make_line(ENC_RAW);
        needed = hits;
        for (int i = 0; i < 16; i++) begin
          if (i < literal) begin
            hit = int'($urandom_range(literal - i - 1)) < needed;
            needed -= int'(hit);
          end else begin
            hit = hits == 0 && i == literal + 1;
          end
          if (hit) begin
            line[32*i +: 32] = (i < LANES) ? previous[32*(i+16-LANES) +: 32] : line[32*(i-LANES) +: 32];
          end
        end
        missed += int'(send_tracked(port, slice, line) != ENC_DICT);
        previous = line;
      end
    end
    return missed;
  endfunction

  // The bench's own cases for every slice: each encoding, delta limits, ties and dictionary lengths.
  task automatic run_encoding_model();
    line_t line;
    int port;
    int got;
    int missed;
    missed = 0;
    for (int s = 0; s < SLICES; s++) begin
      tracked[s] = tx_mirror[s];
    end
    for (int s = 0; s < SLICES; s++) begin
      port = s % PORTS;
      for (int code = ENC_ZERO; code <= ENC_RAW; code++) begin
        got = send_tracked(port, s, make_line(code));
        missed += int'(got != code);
        got = send_tracked(port, s, make_line(code));
        missed += int'(got != code);
      end

      // delta limits
      got = send_tracked(port, s, elements_line(8, '{127, -128, 1, -1, 0, 127, -128}));
      missed += int'(got != ENC_B8D1);
      got = send_tracked(port, s, elements_line(8, '{128, -129, 32767, -32768, 0, 5, -5}));
      missed += int'(got != ENC_B8D2);
      got = send_tracked(port, s, elements_line(8, '{64'h7FFF_FFFF, -64'sh8000_0000, 32768, -32769, 1, 0, 2}));
      missed += int'(got != ENC_B8D4);
      void'(send_tracked(port, s, elements_line(8, '{64'h8000_0000, 3, 1})));
      got = send_tracked(port, s, elements_line(4, '{127, -128, 3}));
      missed += int'(got != ENC_B4D1);
      got = send_tracked(port, s, elements_line(4, '{32767, -32768, 128}));
      missed += int'(got != ENC_B4D2);
      got = send_tracked(port, s, elements_line(2, '{127, -128, 3}));
      missed += int'(got != ENC_B2D1);
      void'(send_tracked(port, s, elements_line(2, '{128, 1})));

      // ties go to base-plus-delta
      got = send_tracked(port, s, tie_b8d4_line());
      missed += int'(got != ENC_B8D4);
      got = send_tracked(port, s, tie_b2d1_line());
      missed += int'(got != ENC_B2D1);

      // dictionary lengths: 63 bytes stays, 66 goes raw, all hits beat base-plus-delta
      line = make_line(ENC_RAW);
      line[32*4 +: 32] = line[31:0];
      got = send_tracked(port, s, line);
      missed += int'(got != ENC_DICT);
      got = send_tracked(port, s, make_line(ENC_RAW));
      missed += int'(got != ENC_RAW);
      line = make_line(ENC_B4D1);
      void'(send_tracked(port, s, line));
      got = send_tracked(port, s, line);
      missed += int'(got != ENC_DICT);
      line = make_line(ENC_REPEAT);
      void'(send_tracked(port, s, line));
      got = send_tracked(port, s, line);
      missed += int'(got != ENC_REPEAT);
      void'(send_tracked(port, s, set_zero_line()));
      got = send_tracked(port, s, '0);
      missed += int'(got != ENC_ZERO);
    end

    // one element just out of range at every place, and literals at every place of a dictionary payload
    for (int s = 0; s < SLICES; s++) begin
      port = s % PORTS;
      for (int code = ENC_B8D1; code <= ENC_B2D1; code++) begin
        for (int bad = 1; bad < 64 / bdi_size(code); bad++) begin
          void'(send_tracked(port, s, misfit_line(code, bad, 1'b0)));
          void'(send_tracked(port, s, misfit_line(code, bad, 1'b1)));
        end
      end
      missed += send_literal_places(port, s);
    end
    if (missed > 0) begin
      $display("encodings: %0d lines did not take the encoding they were built for", missed);
    end
    wait_drain(8000);
  endtask

  // The reference files hold the frames of a 4-lane engine, whose lanes split the dictionary differently.
  task automatic run_encodings();
    if (LANES == 4) begin
      run_encoding_file();
    end else begin
      $display("encodings: tests/cases/encodings.hex holds 4-lane frames and is not read at %0d lanes", LANES);
    end
    run_encoding_model();
    for (int c = ENC_ZERO; c <= ENC_RAW; c++) begin
      $display("encodings: code %0d seen %0d times", c, code_count[c]);
      if (code_count[c] == 0) begin
        fail($sformatf("encoding %0d never appeared on the link", c));
      end
    end
  endtask

  task automatic run_collisions();
    line_t first;
    line_t middle;
    line_t last;
    int port;
    int built;
    int tries;
    for (int s = 0; s < SLICES; s++) begin
      tracked[s] = tx_mirror[s];
    end
    built = 0;
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        port = s % PORTS;
        for (int i = 0; i < 3; i++) begin
          void'(send_tracked(port, s, pool_line()));
        end
        for (int variant = 0; variant < 2; variant++) begin
          tries = 0;
          while (!way1_case(tracked[s], variant == 1, first, middle, last) && tries < 20) begin
            tries += 1;
          end
          if (tries < 20) begin
            built += 1;
            void'(send_tracked(port, s, first));
            void'(send_tracked(port, s, middle));
            void'(send_tracked(port, s, last));
          end
        end
      end
    end
    if (built < 2 * 3 * SLICES) begin
      fail($sformatf("bench: built %0d of %0d way-1 cases", built, 2 * 3 * SLICES));
    end
    wait_drain(3000);

    // every port into one slice, same-set words throughout
    fairness_check = 1'b1;
    for (int i = 0; i < 24; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_new(p, pool_line(), 2, int'($urandom_range(PORTS - 1))));
      end
    end
    wait_drain(3000);
    fairness_check = 1'b0;
  endtask

  // LINE RATES
  // Times of the probed slice's lines, after `skip` lines that fill the pipeline.
  function automatic real cycles_per_line(int skip);
    int last;
    last = probe_times.size() - 1;
    if (last <= skip) begin
      return 0.0;
    end
    return real'(probe_times[last] - probe_times[skip]) / real'(last - skip);
  endfunction

  // The ports share `lines` for one slice and send them at full rate. The slice's frames are timed at the
  // link, which is always ready.
  task automatic slice_tx_rate(input string figure, input int slice, input line_t lines [$]);
    real period;
    probe_times.delete();
    tx_probe_slice = slice;
    foreach (lines[i]) begin
      void'(send_new(i % PORTS, lines[i], slice, i % PORTS));
    end
    wait_drain(3 * CHUNKS * lines.size() + 500);
    tx_probe_slice = -1;
    period = cycles_per_line(16);
    $display("FIGURE %s %0.2f", figure, period);
    if (probe_times.size() != lines.size() || period > real'(CHUNKS) + 0.05) begin
      fail($sformatf("slice %0d took %0d of %0d lines at one every %0.2f cycles, not every %0d (%s)",
                     slice, probe_times.size(), lines.size(), period, CHUNKS, figure));
    end
    end_if_stuck();
  endtask

  // Line k of port p goes to slice p + 4 (k mod 2), so every slice is offered a line every four cycles.
  // Short lines and dictionary lines take turns at each port, 8 words a frame on average, or slice 4's lines
  // are raw and all others zero lines.
  task automatic block_tx_rate(input string figure, input logic raw_slice);
    line_t line;
    int warmup;
    int window;
    int lines_per_port;
    int slice;
    real rate;
    warmup = 100;
    window = 400;
    lines_per_port = (warmup + window) / 2 + 60;
    reset_window();
    for (int k = 0; k < lines_per_port; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        slice = p + 4 * (k % 2);
        if (raw_slice) begin
          line = (slice == 4) ? incompressible_line() : '0;
        end else if (k % 2 == 0) begin
          line = (LANES == 4) ? '0 : make_line(ENC_REPEAT);
        end else begin
          line = hits_line((LANES == 4) ? 8 : 11);
        end
        void'(send_new(p, line, slice, (p + k) % PORTS));
      end
    end
    while (queued_lines() >= PORTS * lines_per_port) begin
      @(posedge clk);
    end
    window_start = cycle + warmup;
    window_end = window_start + window;
    while (cycle < window_end) begin
      @(posedge clk);
    end
    wait_drain(12 * PORTS * lines_per_port);
    rate = real'(window_link_tx) / real'(window);
    $display("rates: %0d frames sent in a window of %0d cycles, %0.2f words a frame", window_link_tx, window,
             real'(window_words) / real'((window_link_tx > 0) ? window_link_tx : 1));
    $display("FIGURE %s %0.3f", figure, rate);
    if (window_link_tx < LANES / 2 * window - 2) begin
      fail($sformatf("the block sent %0.3f lines a cycle, not %0d (%s)", rate, LANES / 2, figure));
    end
    reset_window();
    end_if_stuck();
  endtask

  // The far end sends raw frames for one slice back to back, and the slice's lines are timed at the
  // egress ports, every credit available.
  task automatic slice_rx_rate(input string figure, input int slice);
    real period;
    int count;
    count = 64;
    probe_times.delete();
    rx_probe_slice = slice;
    for (int i = 0; i < count; i++) begin
      far_send(incompressible_line(), slice, i % PORTS, -1);
    end
    far_order(FAR_CLOSE, 0);
    wait_drain(3 * CHUNKS * count + 500);
    rx_probe_slice = -1;
    period = cycles_per_line(16);
    $display("FIGURE %s %0.2f", figure, period);
    if (probe_times.size() != count || period > real'(CHUNKS) + 0.05) begin
      fail($sformatf("slice %0d delivered %0d of %0d raw lines at one every %0.2f cycles, not every %0d",
                     slice, probe_times.size(), count, period, CHUNKS));
    end
    end_if_stuck();
  endtask

  // The far end model feeds the receive side, and the link takes every transmitted flit at once.
  task automatic run_rates();
    line_t lines [$];
    int waited;

    // the far end answers the reset's flush-back
    far_order(FAR_FLUSH, 0);
    waited = 0;
    while (rx_flush_count == 0 && waited < 600) begin
      @(posedge clk);
      waited += 1;
    end
    wait_flushes_done("the far end's flush");

    slice_rx_rate("slice_rx_cycles_raw", 6);

    // 13-word dictionary frames into one slice, then the block
    for (int i = 0; i < 96; i++) begin
      lines.push_back(hits_line(8));
    end
    if (line_frame_words(lines[0]) != 13) begin
      fail($sformatf("bench: a line of 8 hits gives a frame of %0d words", line_frame_words(lines[0])));
    end
    slice_tx_rate("slice_tx_cycles_13_words", 2, lines);
    block_tx_rate("block_tx_lines_per_cycle_8_words", 1'b0);

    // frames of 17, 18 and 19 words into one slice, then the block with one slice's lines raw
    lines.delete();
    for (int i = 0; i < 96; i++) begin
      lines.push_back((i % 4 == 3) ? incompressible_line() : hits_line(3 - i % 4));
      if (line_frame_words(lines[i]) != ((i % 4 == 3) ? 19 : 17 + i % 4)) begin
        fail($sformatf("bench: line %0d of the long frames gives %0d words", i, line_frame_words(lines[i])));
      end
    end
    slice_tx_rate("slice_tx_cycles_17_to_19_words", 5, lines);
    block_tx_rate("block_tx_lines_per_cycle_raw_slice", 1'b1);
  endtask

  // Raw lines for one slice, more than its buffers and the packer's ring hold, so that a blocked link
  // keeps granted lines inside the engine and a flush short of its drain point.
  function automatic void back_up(int slice);
    for (int i = 0; i < 24; i++) begin
      void'(send_new(i % PORTS, make_line(ENC_RAW), slice, int'($urandom_range(PORTS - 1))));
    end
  endfunction

  task automatic run_flush();
    int count;
    line_t old_lines [SLICES];
    logic [31:0] value;

    // flush against traffic, then lines that read set 0
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        old_lines[s] = set_zero_line();
        void'(send_new(s % PORTS, old_lines[s], s, int'($urandom_range(PORTS - 1))));
      end
      send_random(80);
      wait_cycles(30 + int'($urandom_range(20)));
      count = tx_flush_count;
      register_write(REG_FLUSH, 32'd1);
      wait_flush_count(count + 1, 800);
      for (int s = 0; s < SLICES; s++) begin
        void'(send_new(s % PORTS, zero_hit_line(), s, int'($urandom_range(PORTS - 1))));
        void'(send_new(s % PORTS, old_lines[s], s, int'($urandom_range(PORTS - 1))));
      end
      send_random(40);
      wait_drain(3000);
    end

    // two requests before the drain point make one flush
    link_tx_block = 1'b1;
    back_up(1);
    send_random(12);
    wait_cycles(60);
    count = tx_flush_count;
    register_write(REG_FLUSH, 32'd1);
    register_read(REG_STATUS, value);
    if (!value[0]) begin
      fail($sformatf("STATUS %08h shows no transmit flush while one waits for the link", value));
    end
    register_write(REG_FLUSH, 32'd1);
    link_tx_block = 1'b0;
    wait_drain(3000);
    wait_cycles(400);
    if (tx_flush_count != count + 1) begin
      fail($sformatf("two flush requests before the drain point gave %0d flush flits", tx_flush_count - count));
    end

    // a request after the drain point gets a flush of its own
    count = tx_flush_count;
    register_write(REG_FLUSH, 32'd1);
    wait_flush_count(count + 1, 800);
    register_write(REG_FLUSH, 32'd1);
    wait_flush_count(count + 2, 800);
    send_random(40);
    wait_drain(2000);

    // bit 0 clear starts nothing
    count = tx_flush_count;
    register_write(REG_FLUSH, 32'd2);
    register_check(REG_FLUSH, 32'd0);
    wait_cycles(200);
    if (tx_flush_count != count) begin
      fail("a write of FLUSH with bit 0 clear started a flush");
    end

    // an enable change merged into a flush
    link_tx_block = 1'b1;
    back_up(6);
    send_random(8);
    wait_cycles(40);
    count = tx_flush_count;
    register_write(REG_FLUSH, 32'd1);
    register_write(REG_ENABLE, 32'h3C);
    register_read(REG_STATUS, value);
    if (value[1:0] != 2'b11) begin
      fail($sformatf("STATUS %08h while a flush and an enable change wait for the link", value));
    end
    register_check(REG_ENABLE, 32'hFF);
    link_tx_block = 1'b0;
    wait_flush_count(count + 1, 800);
    register_read(REG_STATUS, value);
    if (!value[2] || !value[4]) begin
      fail($sformatf("STATUS %08h shows no clear walk or receive flush just after a flush flit", value));
    end
    wait_drain(3000);
    wait_cycles(300);
    if (tx_flush_count != count + 1) begin
      fail($sformatf("a flush and an enable change before the drain point gave %0d flush flits", tx_flush_count - count));
    end
    register_check(REG_ENABLE, 32'h3C);
    send_random(80);
    wait_drain(3000);
    change_enables(8'hFF);
  endtask

  task automatic run_enables();
    int count;
    line_t old_lines [PORTS];
    header_t first;
    header_t second;
    int waited;
    logic [31:0] value;

    // changes in mid-traffic
    send_random(300);
    wait_cycles(100);
    change_enables(8'hA5);
    send_random(200);
    wait_cycles(60);
    change_enables(8'h01);
    send_random(100);
    wait_cycles(40);
    change_enables(8'hFE);
    send_random(100);
    wait_drain(4000);
    change_enables(8'hFF);

    // a zero write is refused and starts nothing
    count = tx_flush_count;
    register_refused(1'b1, REG_ENABLE, 32'h0);
    register_check(REG_ENABLE, 32'hFF);
    wait_cycles(200);
    if (tx_flush_count != count) begin
      fail("a refused write of ENABLE started a flush");
    end

    // disable, flush and re-enable slice 3, then lines that would hit its old contents
    for (int p = 0; p < PORTS; p++) begin
      old_lines[p] = set_zero_line();
      void'(send_new(p, old_lines[p], 3, p));
    end
    wait_drain(1000);
    change_enables(8'hF7);
    count = tx_flush_count;
    register_write(REG_FLUSH, 32'd1);
    wait_flush_count(count + 1, 800);
    send_random(40);
    wait_drain(2000);
    change_enables(8'hFF);
    for (int p = 0; p < PORTS; p++) begin
      void'(send_new(p, zero_hit_line(), 3, p));
      void'(send_new(p, old_lines[p], 3, p));
    end
    wait_drain(1000);

    // One address before and after an enable change: the older line waits at a stalled egress port.
    egress_hold[1] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      void'(send_new(2, make_line(ENC_ZERO), 6, 1));
    end
    wait_drain(1000);
    first = send_new(0, make_line(ENC_RAW), 3, 1);
    wait_cycles(2);
    waited = 0;
    while (records.exists(first) && !records[first].at_link && waited < 400) begin
      @(posedge clk);
      waited += 1;
    end
    wait_cycles(10);
    register_write(REG_ENABLE, 32'hF7);
    second = retag(first);
    send_line(0, make_line(ENC_ZERO), second);
    send_random(20);
    wait_cycles(150);
    egress_hold[1] = 1'b0;
    wait_drain(2000);
    register_check(REG_ENABLE, 32'hF7);
    change_enables(8'hFF);
    send_random(60);
    wait_drain(2000);

    // Slices come back while the flush flit of the change waits for the link. The new enables are in
    // force from the drain point, but no bank may start its clear walk before the flit has left, so
    // STATUS shows the transmit flush and the synchronized link only.
    for (int round = 0; round < 2; round++) begin
      change_enables((round == 0) ? 8'h01 : 8'h80);
      wait_flushes_done("an enable change");
      count = tx_flush_count;
      link_tx_block = 1'b1;
      change_enables(8'hFF);
      register_read(REG_STATUS, value);
      if (value != 32'h0000_0009) begin
        fail($sformatf("STATUS %08h while the flush flit of an enable change waits for the link", value));
      end
      if (!link_tx_valid || !link_tx_flush) begin
        fail("no flush flit waits at the link after an enable change");
      end
      link_tx_block = 1'b0;
      wait_flush_count(count + 1, 800);
      wait_flushes_done("an enable change");
    end
    send_random(60);
    wait_drain(2000);
  endtask

  task automatic run_backpressure();
    // stalls on the link and slow egress credits
    link_tx_stall_percent = 40;
    link_rx_gap_percent = 30;
    egress_credit_percent = 30;
    stop_idle_percent = 20;
    send_random(400);
    wait_drain(6000);
    link_tx_stall_percent = 0;
    link_rx_gap_percent = 0;
    egress_credit_percent = 100;
    stop_idle_percent = 0;

    // Second beats come twelve cycles late on every port. That is longer than a line takes from its
    // first beat to the read of its third chunk, so a line offered too early leaves with wrong words 8 to 15.
    stop_beat_gap = 12;
    send_random(48);
    wait_drain(2000);
    stop_beat_gap = 0;

    // back-to-back lines for one slice from every port, then every port into each slice in turn
    fairness_check = 1'b1;
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_new(p, make_line((i % 3 == 0) ? ENC_REPEAT : ENC_B8D1), 5, int'($urandom_range(PORTS - 1))));
      end
    end
    wait_drain(3000);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 12; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          void'(send_new(p, make_line(pick_code()), s, int'($urandom_range(PORTS - 1))));
        end
      end
      wait_drain(1000);
    end
    fairness_check = 1'b0;

    // one egress port starved while the rest go on
    egress_hold[2] = 1'b1;
    send_random(200);
    wait_cycles(300);
    egress_hold[2] = 1'b0;
    wait_drain(3000);
  endtask

  task automatic run_reset_clk();
    int waited;
    int count;
    logic [31:0] value;

    send_random(150);
    change_enables(8'hBF);
    send_random(150);
    wait_cycles(100);

    // fill the egress buffers, then the link and the ingress buffers behind it
    egress_hold = '1;
    send_random(200);
    wait_cycles(120);
    link_rx_block = 1'b1;
    waited = 0;
    while (waited < 600 && (stop_credits[0] + stop_credits[1] + stop_credits[2] + stop_credits[3] > 0
                            || source_queue[0].size() == 0 || source_queue[1].size() == 0)) begin
      @(posedge clk);
      waited += 1;
    end
    if (waited >= 600) begin
      fail("bench: the ingress buffers did not fill");
    end
    wait_cycles(20);

    // reset between clock edges; two ports count their credits before sending
    count = tx_flush_count;
    $display("reset_clk: %0d flits on the link model at the reset", link_queue.size());
    @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    egress_hold = '0;
    link_rx_block = 1'b0;
    stop_pause = 4'b1100;
    wait_cycles(12);
    #(0.58 * period_ns);
    rst_n = 1'b1;

    // a register request in the first cfg_clk cycle after the release waits for the clear walk
    register_check(REG_ENABLE, 32'hFF);
    while (cycle < release_cycle + WALK_CYCLES + 80) begin
      @(posedge clk);
    end
    for (int p = 2; p < PORTS; p++) begin
      if (credits_since_reset[p] != MESH_CREDITS) begin
        fail($sformatf("mesh port %0d got %0d credits after reset, expected %0d", p, credits_since_reset[p], MESH_CREDITS));
      end
    end
    stop_pause = '0;
    wait_flush_count(count + 2, 1500);
    wait_cycles(WALK_CYCLES + 8);
    register_check(REG_RX_DISCARD, rx_discard_expected);
    register_read(REG_STATUS, value);
    if (!value[3]) begin
      fail($sformatf("STATUS %08h: link not synchronized after the reset", value));
    end
    $display("reset_clk: %0d data flits discarded after the reset", rx_discard_expected);
    send_random(200);
    wait_drain(4000);
    forget_lost();

    // a reset of the shortest length in plain traffic
    send_random(300);
    wait_cycles(90);
    count = tx_flush_count;
    assert_reset(0.71, 8, 0.86);
    wait_flush_count(count + 2, 1500);
    send_random(150);
    wait_drain(4000);
    forget_lost();

    // a reset in scan mode with shift off, which takes the reset pins past their synchronizers
    send_random(200);
    wait_cycles(70);
    count = tx_flush_count;
    #(0.2 * period_ns);
    scan_mode = 1'b1;
    assert_reset(0.46, 8, 0.77);
    wait_flush_count(count + 2, 1500);
    wait_cycles(WALK_CYCLES + 8);
    scan_mode = 1'b0;
    send_random(100);
    wait_drain(4000);
    forget_lost();
  endtask

  task automatic run_reset_cfg();
    int count;
    logic [31:0] value;

    change_enables(8'hEF);
    send_random(700);
    wait_cycles(40);
    count = tx_flush_count;

    // reset in the middle of a read
    @(posedge cfg_clk);
    drive_request(1'b1, 1'b0, REG_STATUS, '0);
    repeat (2) @(posedge cfg_clk);
    #1.7;
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    drive_request(1'b0, 1'b0, REG_STATUS, '0);
    repeat (7) @(posedge cfg_clk);
    #0.9;
    cfg_rst_n = 1'b1;
    register_check(REG_ENABLE, 32'hEF);
    register_check(REG_ID, ID_VALUE);

    // reset with a flush request in flight: it is performed or dropped
    @(posedge cfg_clk);
    drive_request(1'b1, 1'b1, REG_FLUSH, 32'd1);
    @(posedge cfg_clk);
    #2.2;
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    drive_request(1'b0, 1'b1, REG_FLUSH, 32'd1);
    repeat (7) @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b1;
    register_check(REG_ENABLE, 32'hEF);
    send_random(200);
    wait_drain(5000);
    if (tx_flush_count > count + 1) begin
      fail($sformatf("resets of cfg_clk brought %0d flush flits", tx_flush_count - count));
    end
    register_read(REG_COUNTER_BASE, value);
    if (value == '0) begin
      fail("TX_HIT of slice 0 is zero after traffic");
    end
    change_enables(8'hFF);
  endtask

  // Phase of a time within the clk period, 0 at a rising edge.
  function automatic real clk_phase(realtime at);
    real cycles;
    cycles = (at - period_ns / 2.0) / period_ns;
    return cycles - $floor(cycles);
  endfunction

  // A write of 0x86 to ENABLE, registered at cfg_clk edge E1 and cut by cfg_rst_n a little later. The
  // requester lowers reg_req at the cut and its write data becomes 0xBA, as its outputs are free from then.
  // The write must be dropped (ENABLE stays 0xFF, no flush) or performed with its own data (0x86, one
  // flush). E1 falls in each quarter of the clk period in turn.
  task automatic run_cut_write();
    real cuts [6];
    real phase;
    logic [31:0] value;
    int count;
    int flushes;
    int wrong;
    cuts = '{0.05, 0.45, 0.85, 1.25, 1.65, 2.05};
    wrong = 0;
    enables_pending_valid = 1'b0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      foreach (cuts[c]) begin
        do begin
          @(posedge cfg_clk);
          phase = clk_phase($realtime + 5.0);
        end while (int'($floor(phase * 4.0)) != quarter);
        count = tx_flush_count;
        drive_request(1'b1, 1'b1, REG_ENABLE, 32'h86);
        @(posedge cfg_clk);
        #(cuts[c]);
        cfg_rst_n = 1'b0;
        reg_req = 1'b0;
        reg_wdata = 32'hBA;
        repeat (8) @(posedge cfg_clk);
        #0.9;
        cfg_rst_n = 1'b1;
        wait_flushes_done("a cut write of ENABLE");
        register_read(REG_ENABLE, value);
        flushes = tx_flush_count - count;
        if (!((value == 32'hFF && flushes == 0) || (value == 32'h86 && flushes == 1))) begin
          wrong += 1;
          fail($sformatf("a write of 86 to ENABLE cut %0.2f ns after the edge that took it (clk phase %0.2f): ENABLE reads %02h after %0d flushes",
                         cuts[c], phase, value, flushes));
        end
        if (value[7:0] != 8'hFF) begin
          enables_force = value[7:0];
          change_enables(8'hFF);
        end
      end
    end
    $display("FIGURE cut_enable_writes_wrong %0d", wrong);
  endtask

  // The receive counters of the loopback side match the transmit counters and the model.
  task automatic check_counters();
    logic [31:0] value [4];
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 4; k++) begin
        register_read(REG_COUNTER_BASE + 16'(16 * s + 4 * k), value[k]);
      end
      if (value[0] != 32'(model_tx_hits[s]) || value[1] != 32'(model_tx_misses[s])) begin
        fail($sformatf("slice %0d: TX_HIT %0d TX_MISS %0d, the model counts %0d and %0d",
                       s, value[0], value[1], model_tx_hits[s], model_tx_misses[s]));
      end
      if (value[2] != value[0] || value[3] != value[1]) begin
        fail($sformatf("slice %0d: RX_HIT %0d RX_MISS %0d differ from TX_HIT %0d TX_MISS %0d",
                       s, value[2], value[3], value[0], value[1]));
      end
    end
  endtask

  task automatic run_registers();
    int count;
    logic [31:0] value;

    register_check(REG_ID, ID_VALUE);
    register_read(REG_ID, value);
    if (int'(value[7:4]) != LANES) begin
      fail($sformatf("ID gives %0d lanes", value[7:4]));
    end
    register_check(REG_ENABLE, 32'hFF);
    register_check(REG_FLUSH, 32'h0);
    register_check(REG_STATUS, 32'h8);
    register_check(REG_RX_DISCARD, 32'h0);

    // errors change nothing
    count = tx_flush_count;
    register_refused(1'b0, 16'h0014, '0);
    register_refused(1'b0, 16'h00FC, '0);
    register_refused(1'b0, 16'h0180, '0);
    register_refused(1'b0, 16'h0002, '0);
    register_refused(1'b0, 16'hFFFC, '0);
    register_refused(1'b1, REG_ID, 32'h1234_5678);
    register_refused(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    register_refused(1'b1, REG_RX_DISCARD, 32'h7);
    register_refused(1'b1, REG_COUNTER_BASE, 32'h9);
    register_refused(1'b1, REG_COUNTER_BASE + 16'h7C, 32'h9);
    register_refused(1'b1, REG_ENABLE, 32'h0);
    register_refused(1'b1, 16'h0020, 32'h1);
    register_check(REG_ID, ID_VALUE);
    register_check(REG_ENABLE, 32'hFF);
    register_check(REG_COUNTER_BASE, 32'h0);
    if (tx_flush_count != count) begin
      fail("a refused access started a flush");
    end

    // counters against the model
    send_random(300);
    wait_drain(4000);
    check_counters();
    change_enables(8'h5A);
    send_random(150);
    wait_drain(3000);
    change_enables(8'hFF);
    check_counters();

    // reset clears the counters
    count = tx_flush_count;
    assert_reset(0.52, 9, 0.18);
    wait_flush_count(count + 2, 1500);
    for (int s = 0; s < SLICES; s++) begin
      model_tx_hits[s] = 0;
      model_tx_misses[s] = 0;
    end
    register_check(REG_COUNTER_BASE + 16'h70, 32'h0);
    register_check(REG_COUNTER_BASE + 16'h7C, 32'h0);
    register_check(REG_RX_DISCARD, 32'h0);
    send_random(100);
    wait_drain(3000);
    check_counters();
  endtask

  logic [543:0] far_file_flits [FAR_FLITS_MAX];
  logic [639:0] far_file_lines [FAR_LINES_MAX];

  // The reference model's far-end stream, from its first flush flit with flush-back set.
  task automatic run_far_end_file();
    record_t record;
    flit_t flit;
    header_t header;
    int flit_count;
    int line_count;
    int flush_backs;
    int count;
    int waited;
    for (int i = 0; i < FAR_FLITS_MAX; i++) begin
      far_file_flits[i] = '0;
    end
    for (int i = 0; i < FAR_LINES_MAX; i++) begin
      far_file_lines[i] = '0;
    end
    $readmemh("tests/cases/far_end.hex", far_file_flits);
    $readmemh("tests/cases/far_end_lines.hex", far_file_lines);
    flit_count = 0;
    while (flit_count < FAR_FLITS_MAX && !far_file_flits[flit_count][518]) begin
      flit_count += 1;
    end
    line_count = 0;
    while (line_count < FAR_LINES_MAX && !far_file_lines[line_count][579]) begin
      line_count += 1;
    end
    if (flit_count == FAR_FLITS_MAX || line_count == FAR_LINES_MAX) begin
      fail("tests/cases/far_end.hex or far_end_lines.hex: no last record");
      return;
    end
    flit_count += 1;
    line_count += 1;
    for (int i = 0; i < line_count; i++) begin
      header = far_file_lines[i][575:512];
      if (records.exists(header)) begin
        fail($sformatf("tests/cases/far_end_lines.hex: header %016h twice", header));
        continue;
      end
      record = new_record(far_file_lines[i][511:0], header, -1);
      record.slice = far_file_lines[i][578:576];
      record.link_order = far_link_count[record.slice];
      far_link_count[record.slice] += 1;
      records[header] = record;
      outstanding += 1;
    end
    count = tx_flush_clear_count;
    flush_backs = 0;
    for (int i = 0; i < flit_count; i++) begin
      flit.data = far_file_flits[i][511:0];
      flit.start = far_file_flits[i][516:512];
      flit.flush = far_file_flits[i][517];
      flush_backs += int'(flit.flush && flit.data[14]);
      link_queue.push_back(flit);
    end
    $display("far_end: %0d reference flits with %0d flush-back requests, %0d lines", flit_count, flush_backs, line_count);
    wait_drain(40 * flit_count + 1000);
    waited = 0;
    while (tx_flush_clear_count < count + flush_backs && waited < 1000) begin
      @(posedge clk);
      waited += 1;
    end
    if (tx_flush_clear_count < count + flush_backs) begin
      fail($sformatf("%0d flush flits answered %0d flush-back requests", tx_flush_clear_count - count, flush_backs));
    end
  endtask

  // For every slice, filler frames for other slices and egress ports fill a flit to word 14, and a raw frame
  // follows in words 14 and 15, the whole next flit and word 0 of the third. The flits come back to back.
  task automatic raw_over_three_flits();
    header_t header;
    int egress;
    int latency [SLICES];
    int worst;
    int best;
    wait_flushes_done("the far end's flush");
    keep_latency = 1'b1;
    worst = 0;
    best = 1 << 30;
    for (int s = 0; s < SLICES; s++) begin
      egress = s % PORTS;
      far_order(FAR_CLOSE, 0);
      far_send(make_line(ENC_REPEAT), (s + 1) % SLICES, (egress + 1) % PORTS, -1);
      for (int k = 2; k <= 4; k++) begin
        far_send('0, (s + k) % SLICES, (egress + k) % PORTS, -1);
      end
      far_send(incompressible_line(), s, egress, -1);
      far_order(FAR_CLOSE, 0);
      while (far_commands.size() > 0) begin
        @(posedge clk);
      end
      header = far_last_header;
      wait_drain(400);
      latency[s] = delivered_latency.exists(header) ? delivered_latency[header] : 0;
      worst = (latency[s] > worst) ? latency[s] : worst;
      best = (latency[s] < best) ? latency[s] : best;
      wait_cycles(8);
    end
    keep_latency = 1'b0;
    delivered_latency.delete();
    $display("far_end: a raw frame over three flits takes %0d to %0d cycles", best, worst);
    $display("FIGURE rx_latency_three_flits %0d", worst);
    if (worst > LATENCY_LIMIT || best != worst || best == 0) begin
      fail($sformatf("a raw frame over three flits took %0d to %0d cycles from link to mesh port, the limit is %0d for every slice",
                     best, worst, LATENCY_LIMIT));
    end
    end_if_stuck();
  endtask

  // Receive latency of a frame alone at word 0 of a flit, from the receive table: the link input stage, no
  // wait for a later flit, the slice stage and the merge queue with the output register. At 2 lanes the
  // slice stage is frame pairs + 11. A dictionary frame of one pair takes one cycle more.
  function automatic int single_flit_rx_latency(int words, logic dictionary);
    int pairs;
    pairs = (words + 2 * LANES - 1) / (2 * LANES);
    return 5 + pairs + ((LANES == 4) ? 7 : 11) + 3 + int'(dictionary && pairs == 1);
  endfunction

  // Sends one line alone at word 0 of a flit and returns its receive latency, or 0 when it was not delivered.
  task automatic time_far_line(input line_t line, input int slice, input int egress, output int latency);
    header_t header;
    far_order(FAR_CLOSE, 0);
    far_send(line, slice, egress, -1);
    far_order(FAR_CLOSE, 0);
    while (far_commands.size() > 0) begin
      @(posedge clk);
    end
    header = far_last_header;
    wait_drain(400);
    latency = delivered_latency.exists(header) ? delivered_latency[header] : 0;
    wait_cycles(8);
  endtask

  // For every slice, without contention: a zero line (one pair), and a line that hits in all sixteen words, a
  // dictionary frame of seven words (one pair at 4 lanes, two at 2), sent after the same line once.
  task automatic short_frames();
    dict_t trial;
    frame_info_t info;
    line_t line;
    int tries;
    int zero_latency [SLICES];
    int dictionary_latency [SLICES];
    int zero_expected;
    int dictionary_expected;
    int zero_worst;
    int dictionary_worst;
    int dictionary_words;
    int loading_latency;
    keep_latency = 1'b1;
    zero_worst = 0;
    dictionary_worst = 0;
    dictionary_words = 0;
    zero_expected = single_flit_rx_latency(frame_length_words(0), 1'b0);
    for (int s = 0; s < SLICES; s++) begin
      time_far_line('0, s, s % PORTS, zero_latency[s]);

      // a line whose sixteen words fit the dictionary, sets of one lane holding at most two of them
      tries = 0;
      do begin
        line = incompressible_line();
        trial = far_dict[s];
        info = encode_line(trial, line, '0);
        info = encode_line(trial, line, '0);
        tries += 1;
      end while ((info.code != ENC_DICT || info.hits != 5'd16) && tries < 20);
      if (info.code != ENC_DICT || info.hits != 5'd16) begin
        fail($sformatf("bench: no line of sixteen hits for slice %0d", s));
      end
      dictionary_words = int'(info.words);
      time_far_line(line, s, (s + 1) % PORTS, loading_latency);
      time_far_line(line, s, (s + 2) % PORTS, dictionary_latency[s]);
    end
    keep_latency = 1'b0;
    delivered_latency.delete();

    dictionary_expected = single_flit_rx_latency(dictionary_words, 1'b1);
    $display("far_end: frames alone at word 0 of a flit, zero line %0d words, dictionary %0d words", frame_length_words(0),
             dictionary_words);
    $display("slice    zero  dictionary");
    for (int s = 0; s < SLICES; s++) begin
      $display("%5d %7d %11d", s, zero_latency[s], dictionary_latency[s]);
      zero_worst = (zero_latency[s] > zero_worst) ? zero_latency[s] : zero_worst;
      dictionary_worst = (dictionary_latency[s] > dictionary_worst) ? dictionary_latency[s] : dictionary_worst;
      if (zero_latency[s] != zero_expected) begin
        fail($sformatf("slice %0d: a zero line alone in a flit took %0d cycles from link to mesh port, the specification gives %0d",
                       s, zero_latency[s], zero_expected));
      end
      if (dictionary_latency[s] != dictionary_expected) begin
        fail($sformatf("slice %0d: a dictionary frame of %0d words alone in a flit took %0d cycles from link to mesh port, the specification gives %0d",
                       s, dictionary_words, dictionary_latency[s], dictionary_expected));
      end
    end
    $display("FIGURE rx_latency_zero_line %0d", zero_worst);
    $display("FIGURE rx_latency_dictionary_16_hits %0d", dictionary_worst);
    end_if_stuck();
  endtask

  // For each slice a random line A (raw), A again (sixteen hits), A with one word changed for every third
  // word, and A with word 14 equal to word 10, all packed back to back.
  task automatic receive_dictionary_frames();
    line_t line;
    line_t changed;
    int mismatches_before;
    mismatches_before = egress_mismatches;
    for (int s = 0; s < SLICES; s++) begin
      line = incompressible_line();
      far_send(line, s, 0, -1);
      far_send(line, s, 1, -1);
      for (int w = 0; w < 16; w += 3) begin
        changed = line;
        changed[32*w +: 32] = $urandom() | 32'h0100_0000;
        far_send(changed, s, (w / 3) % PORTS, -1);
      end
      changed = line;
      changed[32*14 +: 32] = line[32*10 +: 32];
      far_send(changed, s, 2, -1);
    end
    far_order(FAR_CLOSE, 0);
    wait_drain(3000);
    $display("FIGURE rx_dictionary_lines_wrong %0d", egress_mismatches - mismatches_before);
    end_if_stuck();
  endtask

  task automatic run_far_end();
    int count;
    int waited;
    logic [31:0] value;

    // data flits before the first flush flit are discarded and counted
    for (int i = 0; i < 12; i++) begin
      far_send(make_line(pick_code()), int'($urandom_range(SLICES - 1)), int'($urandom_range(PORTS - 1)), -1);
    end
    far_order(FAR_CLOSE, 0);

    // answer the design's flush-back, then traffic both ways
    far_order(FAR_FLUSH, 0);
    waited = 0;
    while (rx_flush_count == 0 && waited < 600) begin
      @(posedge clk);
      waited += 1;
    end
    raw_over_three_flits();
    short_frames();
    receive_dictionary_frames();
    send_random(100);
    for (int i = 0; i < 60; i++) begin
      far_send(make_line(pick_code()), int'($urandom_range(SLICES - 1)), int'($urandom_range(PORTS - 1)), -1);
    end
    far_order(FAR_CLOSE, 0);
    wait_drain(4000);
    register_check(REG_RX_DISCARD, rx_discard_expected);
    $display("far_end: %0d data flits discarded before the first flush flit", rx_discard_expected);

    // the far end resets and asks for a flush back
    for (int s = 0; s < SLICES; s++) begin
      far_send(set_zero_line(), s, int'($urandom_range(PORTS - 1)), -1);
    end
    count = tx_flush_clear_count;
    far_order(FAR_FLUSH, 1);
    for (int s = 0; s < SLICES; s++) begin
      far_send(zero_hit_line(), s, int'($urandom_range(PORTS - 1)), -1);
    end
    far_order(FAR_CLOSE, 0);
    waited = 0;
    while (tx_flush_clear_count == count && waited < 1000) begin
      @(posedge clk);
      waited += 1;
    end
    if (tx_flush_clear_count == count) begin
      fail("no flush flit answered the far end's flush-back request");
    end
    wait_drain(3000);

    // the far end resets between the two flits of a raw frame
    far_send(set_zero_line(), 1, 0, -1);
    far_order(FAR_CLOSE, 0);
    far_order(FAR_FILL, 13);
    far_send(make_line(ENC_RAW), 1, 2, 3);
    count = tx_flush_clear_count;
    far_order(FAR_FLUSH, 1);
    far_send(zero_hit_line(), 1, 3, -1);
    for (int i = 0; i < 20; i++) begin
      far_send(make_line(pick_code()), int'($urandom_range(SLICES - 1)), int'($urandom_range(PORTS - 1)), -1);
    end
    far_order(FAR_CLOSE, 0);
    send_random(60);
    waited = 0;
    while (tx_flush_clear_count == count && waited < 1000) begin
      @(posedge clk);
      waited += 1;
    end
    if (tx_flush_clear_count == count) begin
      fail("no flush flit answered the flush-back after a cut frame");
    end
    wait_drain(3000);

    if (LANES == 4) begin
      run_far_end_file();
    end else begin
      $display("far_end: tests/cases/far_end.hex holds 4-lane frames and is not read at %0d lanes", LANES);
    end
    register_check(REG_RX_DISCARD, rx_discard_expected);
    register_read(REG_STATUS, value);
    if (!value[3]) begin
      fail($sformatf("STATUS %08h: link not synchronized", value));
    end
  endtask

  task automatic run_order();
    header_t first;
    header_t later;
    int count;

    // lines of one port for one address while their slice is busy with other ports
    for (int round = 0; round < SLICES; round++) begin
      for (int p = 1; p < PORTS; p++) begin
        for (int i = 0; i < 3; i++) begin
          void'(send_new(p, make_line(ENC_RAW), round, int'($urandom_range(PORTS - 1))));
        end
      end
      first = send_new(0, make_line(ENC_RAW), round, int'($urandom_range(PORTS - 1)));
      later = retag(first);
      send_line(0, make_line(ENC_ZERO), later);
      later = retag(first);
      send_line(0, make_line(ENC_REPEAT), later);
      wait_cycles(8);
    end
    wait_drain(3000);

    // one port alternating two slices with repeated addresses, so both streams are busy
    for (int i = 0; i < 12; i++) begin
      first = send_new(0, make_line(ENC_RAW), 4, 2);
      void'(send_new(0, make_line(ENC_ZERO), 5, 3));
      later = retag(first);
      send_line(0, make_line(ENC_ZERO), later);
    end
    wait_drain(3000);

    // The mesh stops leave reset before the engine; port 3 gives its egress credits late.
    egress_arm_delay[3] = 60;
    count = tx_flush_count;
    assert_reset(0.55, 8, 0.62);
    wait_flush_count(count + 2, 1500);
    send_random(200);
    wait_drain(4000);
    forget_lost();
  endtask


  // Each run has a process of its own, which keeps the compiled processes small. A run list such as
  // +test=encodings,collisions runs them one after another on one engine, with the first one's settings.
  string known_runs [$] = '{"workload", "latency", "encodings", "collisions", "rates", "flush", "enables", "backpressure", "reset_clk", "reset_cfg", "cut_write", "far_end", "registers", "order"};
  string run_names [$];
  string current_run;
  event run_start;
  logic run_done;

  initial begin : workload_process
    forever begin
      @(run_start);
      if (current_run == "workload") begin
        run_workload();
        run_done = 1'b1;
      end
    end
  end

  initial begin : latency_process
    forever begin
      @(run_start);
      if (current_run == "latency") begin
        run_latency();
        run_done = 1'b1;
      end
    end
  end

  initial begin : encodings_process
    forever begin
      @(run_start);
      if (current_run == "encodings") begin
        run_encodings();
        run_done = 1'b1;
      end
    end
  end

  initial begin : collisions_process
    forever begin
      @(run_start);
      if (current_run == "collisions") begin
        run_collisions();
        run_done = 1'b1;
      end
    end
  end

  initial begin : rates_process
    forever begin
      @(run_start);
      if (current_run == "rates") begin
        run_rates();
        run_done = 1'b1;
      end
    end
  end

  initial begin : flush_process
    forever begin
      @(run_start);
      if (current_run == "flush") begin
        run_flush();
        run_done = 1'b1;
      end
    end
  end

  initial begin : enables_process
    forever begin
      @(run_start);
      if (current_run == "enables") begin
        run_enables();
        run_done = 1'b1;
      end
    end
  end

  initial begin : backpressure_process
    forever begin
      @(run_start);
      if (current_run == "backpressure") begin
        run_backpressure();
        run_done = 1'b1;
      end
    end
  end

  initial begin : reset_clk_process
    forever begin
      @(run_start);
      if (current_run == "reset_clk") begin
        run_reset_clk();
        run_done = 1'b1;
      end
    end
  end

  initial begin : reset_cfg_process
    forever begin
      @(run_start);
      if (current_run == "reset_cfg") begin
        run_reset_cfg();
        run_done = 1'b1;
      end
    end
  end

  initial begin : cut_write_process
    forever begin
      @(run_start);
      if (current_run == "cut_write") begin
        run_cut_write();
        run_done = 1'b1;
      end
    end
  end

  initial begin : far_end_process
    forever begin
      @(run_start);
      if (current_run == "far_end") begin
        run_far_end();
        run_done = 1'b1;
      end
    end
  end

  initial begin : registers_process
    forever begin
      @(run_start);
      if (current_run == "registers") begin
        run_registers();
        run_done = 1'b1;
      end
    end
  end

  initial begin : order_process
    forever begin
      @(run_start);
      if (current_run == "order") begin
        run_order();
        run_done = 1'b1;
      end
    end
  end

  function automatic void split_runs(string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == 8'h2C) begin
        run_names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  function automatic logic known_run(string name);
    foreach (known_runs[i]) begin
      if (known_runs[i] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // MAIN
  initial begin : main
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    void'($urandom(seed));

    errors = 0;
    finished = 1'b0;
    register_issued = 0;
    register_served = 0;
    cycle = 0;
    cycle_limit = 30000;
    outstanding = 0;
    next_tag = 16'd1;
    enables_force = 8'hFF;
    enables_pending = 8'hFF;
    enables_pending_valid = 1'b0;
    latency_run = 1'b0;
    fairness_check = 1'b0;
    tx_probe_slice = -1;
    rx_probe_slice = -1;
    keep_latency = 1'b0;
    egress_mismatches = 0;
    reset_window();
    reset_edges = 0;
    release_edges = 0;
    reset_cycle = 0;
    release_cycle = 0;
    chan_edges = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_sequence[p] = 0;
      stop_credits[p] = 0;
      stop_gap_left[p] = 0;
      credits_since_reset[p] = 0;
      egress_entries[p] = MESH_CREDITS;
      egress_arm_delay[p] = 0;
      egress_owed[p] = 0;
      egress_arm_count[p] = -1;
      engine_credits[p] = 0;
      for (int s = 0; s < SLICES; s++) begin
        last_link_sequence[p][s] = -1;
        last_link_enables[p][s] = 8'hFF;
        last_slice_order[s][p] = -1;
      end
    end
    stop_phase = '0;
    stop_pause = '0;
    stop_idle_percent = 0;
    stop_beat_gap = 0;
    egress_phase = '0;
    egress_hold = '0;
    egress_armed = '0;
    credit_driven = '0;
    egress_credit_percent = 100;
    for (int s = 0; s < SLICES; s++) begin
      dict_clear(tx_mirror[s]);
      dict_clear(far_dict[s]);
      model_tx_hits[s] = 0;
      model_tx_misses[s] = 0;
      slice_link_count[s] = 0;
      far_link_count[s] = 0;
    end
    for (int c = 0; c < 16; c++) begin
      code_count[c] = 0;
      code_tx_latency_max[c] = 0;
      code_rx_latency_max[c] = 0;
    end
    far_start = NO_START;
    link_loopback = 1'b1;
    link_tx_stall_percent = 0;
    link_tx_block = 1'b0;
    link_rx_gap_percent = 0;
    link_rx_block = 1'b0;
    tx_parser.active = 1'b0;
    rx_parser.active = 1'b0;
    tx_valid_last = 1'b0;
    tx_waiting = 1'b0;
    tx_expect_reset_flush = 1'b1;
    tx_reset_cut = 1'b0;
    tx_flush_count = 0;
    tx_flush_back_count = 0;
    tx_flush_clear_count = 0;
    tx_data_flits = 0;
    rx_valid_last = 1'b0;
    rx_synchronized = 1'b0;
    rx_discard_expected = 0;
    rx_flush_count = 0;
    rx_flush_back_count = 0;
    ack_last = 1'b0;
    ack_rdata = '0;
    ack_error = 1'b0;
    cfg_reset_edges = 0;
    clk_edge_time = 0.0;
    cfg_edge_time = 0.0;

    mesh_tx_valid = '0;
    mesh_tx_data = '0;
    mesh_tx_header = '0;
    mesh_rx_credit = '0;
    link_tx_ready = 1'b0;
    link_rx_valid = 1'b0;
    link_rx_data = '0;
    link_rx_start = '0;
    link_rx_flush = 1'b0;
    chan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    split_runs(test_name);
    case (run_names[0])
      "far_end", "rates": link_loopback = 1'b0;
      "backpressure": begin
        egress_entries[0] = 2;
        egress_entries[1] = 1;
        egress_entries[3] = 3;
      end
      default: ;
    endcase

    foreach (run_names[i]) begin
      if (!known_run(run_names[i])) begin
        fail($sformatf("unknown test %s", run_names[i]));
        finish_run();
      end
    end

    start_engine();
    foreach (run_names[i]) begin
      current_run = run_names[i];
      run_done = 1'b0;
      -> run_start;
      wait (run_done);
      @(posedge clk);
    end
    wait_drain(3000);
    finish_run();
  end

endmodule
