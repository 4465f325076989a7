// Four-state reset check of the top: no control output is unknown once the resets have acted.
`timescale 1ns/1ps
module reset_x_tb;
  import lce_pkg::*;

  // TIMING
  localparam realtime CLK_HALF_NS = 0.37035;
  localparam realtime CFG_HALF_NS = 2.5;
  localparam int RESET_CYCLES = 8;              // shortest reset of either clock
  localparam int LOW_FROM_EDGE = 4;             // clk edge after the fall of rst_n that drives the outputs low
  localparam int WALK_CYCLES = 128;
  localparam int WATCH_CYCLES = 400;            // clk edges watched after release

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #CLK_HALF_NS clk = !clk;

  initial begin
    #1.3;
    forever #CFG_HALF_NS cfg_clk = !cfg_clk;
  end

  // DEVICE
  logic                          rst_n = 1'b0;
  logic                          cfg_rst_n = 1'b0;
  logic [PORTS-1:0]              mesh_tx_valid = '0;
  logic [PORTS*BEAT_BITS-1:0]    mesh_tx_data = '0;
  logic [PORTS*MSG_HDR_BITS-1:0] mesh_tx_header = '0;
  logic [PORTS-1:0]              mesh_tx_credit;
  logic [PORTS-1:0]              mesh_rx_valid;
  logic [PORTS*BEAT_BITS-1:0]    mesh_rx_data;
  logic [PORTS*MSG_HDR_BITS-1:0] mesh_rx_header;
  logic [PORTS-1:0]              mesh_rx_credit = '0;
  logic                          link_tx_valid;
  logic                          link_tx_ready = 1'b0;
  logic [FLIT_BITS-1:0]          link_tx_data;
  logic [4:0]                    link_tx_start;
  logic                          link_tx_flush;
  logic                          link_rx_valid = 1'b0;
  logic                          link_rx_ready;
  logic [FLIT_BITS-1:0]          link_rx_data = '0;
  logic [4:0]                    link_rx_start = '0;
  logic                          link_rx_flush = 1'b0;
  logic [CHAN_BITS-1:0]          chan_in = '0;
  logic [CHAN_BITS-1:0]          chan_out;
  logic                          reg_req = 1'b0;
  logic                          reg_write = 1'b0;
  logic [15:0]                   reg_addr = '0;
  logic [31:0]                   reg_wdata = '0;
  logic                          reg_ack;
  logic                          reg_error;
  logic [31:0]                   reg_rdata;
  logic                          scan_en = 1'b0;
  logic                          scan_mode = 1'b0;
  logic [35:0]                   scan_in = '0;
  logic [35:0]                   scan_out;

  chintz_lce dut (.*);

`ifdef UNRESET_RECEIVE
  // The receive path never sees its reset, so its outputs stay unknown.
  initial force dut.receive_rst_n = 1'b1;
`endif

  // RESETS
  int clk_edges = 0;
  int cfg_edges = 0;
  int release_edge = -1;
  int cfg_release_edge = -1;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (clk_edges == RESET_CYCLES - 1) begin
      rst_n <= 1'b1;
      release_edge <= clk_edges + 1;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
    if (cfg_edges == RESET_CYCLES - 1) begin
      cfg_rst_n <= 1'b1;
      cfg_release_edge <= cfg_edges + 1;
    end
  end

  // CHECKS
  // Outputs are sampled between edges. Every control output must be known once its reset has ended,
  // and those with a reset value must hold it from the edge that drives them low until the clear walk
  // after release has ended.
  int errors = 0;
  int credits [PORTS];
  int flush_flit_edge = -1;

  function automatic void fail(string message);
    errors += 1;
    if (errors <= 20)
      $display("ERROR clk edge %0d: %s", clk_edges, message);
  endfunction

  function automatic void expect_known(string name, logic [PORTS-1:0] value);
    if ($isunknown(value))
      fail($sformatf("%s is %b", name, value));
  endfunction

  function automatic void expect_low(string name, logic [PORTS-1:0] value);
    if (value !== '0)
      fail($sformatf("%s is %b, not its reset value 0", name, value));
  endfunction

  always @(negedge clk) begin
    if (release_edge >= 0) begin
      expect_known("link_tx_valid", link_tx_valid);
      expect_known("link_tx_flush", link_tx_flush);
      expect_known("link_rx_ready", link_rx_ready);
      expect_known("mesh_tx_credit", mesh_tx_credit);
      expect_known("mesh_rx_valid", mesh_rx_valid);
    end
    if (clk_edges >= LOW_FROM_EDGE && (release_edge < 0 || clk_edges <= release_edge + WALK_CYCLES)) begin
      expect_low("link_tx_valid", link_tx_valid);
      expect_low("link_rx_ready", link_rx_ready);
      expect_low("mesh_tx_credit", mesh_tx_credit);
      expect_low("mesh_rx_valid", mesh_rx_valid);
    end
    for (int p = 0; p < PORTS; p++)
      credits[p] += mesh_tx_credit[p] === 1'b1;
    if (flush_flit_edge < 0 && link_tx_valid === 1'b1 && link_tx_flush === 1'b1)
      flush_flit_edge = clk_edges;
  end

  always @(negedge cfg_clk) begin
    if (cfg_release_edge >= 0) begin
      expect_known("reg_ack", reg_ack);
      expect_known("reg_error", reg_error);
      expect_low("reg_ack", reg_ack);
    end
  end

  // RUN
  // The design must also leave reset: every port returns its credits and the first flush flit waits.
  initial begin
    for (int p = 0; p < PORTS; p++)
      credits[p] = 0;
    wait (release_edge >= 0 && cfg_release_edge >= 0);
    wait (clk_edges >= release_edge + WATCH_CYCLES);
    @(negedge clk);
    for (int p = 0; p < PORTS; p++)
      if (credits[p] != MESH_CREDITS)
        fail($sformatf("mesh port %0d returned %0d credits after reset, not %0d", p, credits[p], MESH_CREDITS));
    if (flush_flit_edge < 0)
      fail("no flush flit was offered after reset");
    $display("rst_n released at clk edge %0d, cfg_rst_n at cfg_clk edge %0d", release_edge, cfg_release_edge);
    $display("credits returned %0d %0d %0d %0d, first flush flit at clk edge %0d", credits[0], credits[1],
             credits[2], credits[3], flush_flit_edge);
    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
