// Unit bench of the reset, flush and enable sequencing against stand-in paths and slices.
`timescale 1ns/1ps
module lce_control_tb;
  import lce_pkg::*;

  localparam int WALK_CYCLES = 128;

  // CLOCK AND DEVICE
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.37035 clk = !clk;

  logic enable_write = 1'b0;
  logic [SLICES-1:0] enable_value = '0;
  logic flush_write = 1'b0;
  logic [SLICES-1:0] enable_in_force;
  logic [4:0] status;
  logic access_open;
  logic tx_open;
  logic tx_hold;
  logic flush_request;
  logic flush_back;
  logic flush_sent;
  logic tx_drained = 1'b1;
  logic rx_open;
  logic flush_release;
  logic flush_seen = 1'b0;
  logic flush_seen_back = 1'b0;
  logic synced = 1'b0;
  logic rx_drained = 1'b1;
  logic [SLICES-1:0] tx_enable;
  logic tx_clear;
  logic rx_clear;
  logic [SLICES-1:0] tx_busy = '0;
  logic [SLICES-1:0] rx_busy = '0;
  logic [SLICES-1:0] tx_clearing;
  logic [SLICES-1:0] rx_clearing;

  lce_control dut (.*);

  // SLICE STAND-INS
  // A clear pulse reaches a walk three cycles later, and the walks differ in length by slice.
  logic [2:0] tx_clear_delay;
  logic [2:0] rx_clear_delay;
  int tx_walk [SLICES];
  int rx_walk [SLICES];

  always_ff @(posedge clk) begin
    tx_clear_delay <= {tx_clear_delay[1:0], tx_clear};
    rx_clear_delay <= {rx_clear_delay[1:0], rx_clear};
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        tx_walk[s] <= WALK_CYCLES + s;
        rx_walk[s] <= WALK_CYCLES + 4 * s;
      end else begin
        if (tx_clear_delay[2]) begin
          tx_walk[s] <= WALK_CYCLES + s;
        end else if (tx_walk[s] != 0) begin
          tx_walk[s] <= tx_walk[s] - 1;
        end
        if (rx_clear_delay[2]) begin
          rx_walk[s] <= WALK_CYCLES + 4 * s;
        end else if (rx_walk[s] != 0) begin
          rx_walk[s] <= rx_walk[s] - 1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      tx_clearing[s] = tx_walk[s] != 0;
      rx_clearing[s] = rx_walk[s] != 0;
    end
  end

  // TRANSMIT STAND-IN
  // The flush flit leaves a few cycles after the request.
  int send_count = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_count <= 0;
    end else if (flush_request) begin
      send_count <= 6;
    end else if (send_count != 0) begin
      send_count <= send_count - 1;
    end
  end

  assign flush_sent = send_count == 1;

  // MONITORS
  int errors = 0;
  int flush_requests = 0;
  int tx_clears = 0;
  int rx_clears = 0;
  int releases = 0;
  logic last_back;
  logic [SLICES-1:0] enables_at_request;

  always @(posedge clk) begin
    if (rst_n) begin
      if (flush_request) begin
        flush_requests++;
        last_back = flush_back;
        enables_at_request = enable_in_force;
        if (!tx_drained || tx_busy != '0 || !tx_hold) begin
          $error("flush requested while the transmit side is not drained and held");
          errors++;
        end
      end
      if (tx_clear) begin
        tx_clears++;
      end
      if (rx_clear) begin
        rx_clears++;
        if (!rx_drained || rx_busy != '0) begin
          $error("mirror clear while the receive side is not drained");
          errors++;
        end
      end
      if (flush_release) begin
        releases++;
        if (rx_clearing != '0) begin
          $error("link released while a mirror walk runs");
          errors++;
        end
      end
      if (!tx_hold && tx_clearing != '0) begin
        $error("ingress open while a transmit walk runs");
        errors++;
      end
      if (tx_open && (tx_clearing != '0 || rx_clearing != '0) && flush_requests == 0) begin
        $error("paths opened before the walks after reset ended");
        errors++;
      end
      if (tx_enable != enable_in_force) begin
        $error("slice enables differ from the enables in force");
        errors++;
      end
    end
  end

  // HELPERS
  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic wait_for_idle(input int limit);
    int cycles = 0;
    repeat (2) @(posedge clk);
    while ((tx_hold || status[0] || status[4]) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles < limit, "sequence did not return to idle");
    repeat (2) @(posedge clk);
  endtask

  task automatic write_flush();
    @(posedge clk);
    flush_write <= 1'b1;
    @(posedge clk);
    flush_write <= 1'b0;
  endtask

  task automatic see_flush(input logic back);
    @(posedge clk);
    flush_seen <= 1'b1;
    flush_seen_back <= back;
    @(posedge clk);
    flush_seen <= 1'b0;
    flush_seen_back <= 1'b0;
  endtask

  task automatic write_enables(input logic [SLICES-1:0] value);
    @(posedge clk);
    enable_write <= 1'b1;
    enable_value <= value;
    @(posedge clk);
    enable_write <= 1'b0;
  endtask

  task automatic reset_engine();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    flush_requests = 0;
    tx_clears = 0;
    rx_clears = 0;
    releases = 0;
  endtask

  // SEQUENCE
  initial begin
    int requests_before;

    // reset: walks, open, flush with flush-back, then the ingress opens
    reset_engine();
    repeat (2) @(posedge clk);
    check(!tx_open && !rx_open && !access_open && tx_hold, "paths open during the walks");
    check(status[2] && status[0], "status during the walks");
    while (!tx_open) @(posedge clk);
    check(rx_open && access_open, "receive or register access not opened with transmit");
    check(tx_hold, "ingress not held for the reset flush");
    wait_for_idle(2000);
    check(flush_requests == 1 && last_back == 1'b1, "reset flush missing or without flush-back");
    check(tx_clears == 1, "transmit banks not cleared after the reset flush");
    check(enable_in_force == 8'hFF && status == 5'b00000, "state after the reset flush");

    // flush register: waits for busy slices and the crossbar
    tx_busy <= 8'b0001_0000;
    tx_drained <= 1'b0;
    write_flush();
    repeat (3) @(posedge clk);
    check(tx_hold && status[0], "flush did not hold the ingress");
    tx_drained <= 1'b1;
    repeat (40) @(posedge clk);
    check(flush_requests == 1, "flush requested while a slice is busy");
    // a line handed over between the busy flags must not end the drain
    tx_busy <= '0;
    @(posedge clk);
    tx_drained <= 1'b0;
    repeat (3) @(posedge clk);
    tx_drained <= 1'b1;
    wait_for_idle(2000);
    check(flush_requests == 2 && last_back == 1'b0, "register flush missing or with flush-back");
    check(tx_clears == 2, "transmit clear missing");

    // two requests before the flush flit merge
    write_flush();
    write_flush();
    wait_for_idle(2000);
    check(flush_requests == 3, "requests before the flush flit were not merged");

    // a request after the flush flit starts a second flush
    write_flush();
    while (!flush_request) @(posedge clk);
    write_flush();
    wait_for_idle(2000);
    check(flush_requests == 5, "request after the flush flit was lost");

    // an enable write in the cycle of the flush request waits for the next flush
    write_flush();
    @(negedge clk);
    while (!dut.issue) begin
      @(negedge clk);
    end
    enable_write = 1'b1;
    enable_value = 8'hF0;
    @(negedge clk);
    enable_write = 1'b0;
    check(flush_request, "bench missed the cycle of the flush request");
    check(enable_in_force == 8'hFF && status[1], "enable write in the request cycle taken by that flush");
    wait_for_idle(2000);
    check(flush_requests == 7 && enable_in_force == 8'hF0, "enable write in the request cycle lost");
    write_enables(8'hFF);
    wait_for_idle(2000);

    // enable change waits for the drain point
    tx_busy <= 8'b0000_0001;
    write_enables(8'h0F);
    repeat (2) @(posedge clk);
    check(status[1] && enable_in_force == 8'hFF, "enable change applied before the drain point");
    tx_busy <= '0;
    wait_for_idle(2000);
    check(enables_at_request == 8'h0F && enable_in_force == 8'h0F, "enables not in force at the flush");
    check(!status[1], "enable change still waiting");
    check(flush_requests == 9, "enable change did not flush");

    // a second enable write before the drain point replaces the first
    tx_busy <= 8'b0000_0001;
    write_enables(8'h03);
    write_enables(8'h30);
    tx_busy <= '0;
    wait_for_idle(2000);
    check(enable_in_force == 8'h30 && flush_requests == 10, "later enable write not taken");

    // receive flush without flush-back
    rx_busy <= 8'b1000_0000;
    rx_drained <= 1'b0;
    see_flush(1'b0);
    repeat (3) @(posedge clk);
    check(status[4], "receive flush not shown");
    rx_drained <= 1'b1;
    repeat (30) @(posedge clk);
    check(rx_clears == 0, "mirror cleared while a slice is busy");
    rx_busy <= '0;
    wait_for_idle(2000);
    check(rx_clears == 1 && releases == 1, "mirror clear or release missing");
    check(flush_requests == 10, "transmit flush without flush-back request");

    // receive flush with flush-back starts a transmit flush without it
    synced <= 1'b1;
    @(posedge clk);
    see_flush(1'b1);
    wait_for_idle(2000);
    check(rx_clears == 2 && releases == 2, "second mirror clear missing");
    check(flush_requests == 11 && last_back == 1'b0, "flush-back not answered, or answered with flush-back");
    check(status == 5'b01000, "status after the flush-back");

    // reset in the middle of a flush
    tx_busy <= 8'b0000_0100;
    write_flush();
    repeat (5) @(posedge clk);
    reset_engine();
    tx_busy <= '0;
    @(posedge clk);
    check(!tx_open && enable_in_force == 8'hFF, "state not reset");
    wait_for_idle(2000);
    check(flush_requests == 1 && last_back == 1'b1, "reset flush after a mid-flush reset");

    // a flush write during the walks after reset merges into the reset flush
    reset_engine();
    repeat (10) @(posedge clk);
    write_flush();
    wait_for_idle(2000);
    requests_before = flush_requests;
    check(requests_before == 1 && last_back == 1'b1, "request during the walks not merged into the reset flush");

    // a line left in the crossbar holds the flush with every slice idle
    tx_drained <= 1'b0;
    write_flush();
    repeat (40) @(posedge clk);
    check(flush_requests == requests_before, "flush requested while the crossbar holds a line");
    tx_drained <= 1'b1;
    wait_for_idle(2000);
    check(flush_requests == requests_before + 1, "flush missing after the crossbar drained");

    if (errors == 0) begin
      $display("lce_control_tb PASS");
    end else begin
      $fatal(1, "lce_control_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "lce_control_tb FAIL: time-out");
  end

endmodule
