// Unit bench of the register port across its two clocks.
`timescale 1ns/1ps
module lce_regs_tb;
  import lce_pkg::*;

  localparam logic [31:0] ID_EXPECTED = 32'h4C43_4501 | (32'(LANES) << 4);  // bits 7:4 give LANES

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.37035 clk = !clk;

  initial begin
    #1.3;
    forever #2.5 cfg_clk = !cfg_clk;
  end

  // DEVICE
  logic cfg_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic reg_error;
  logic [31:0] reg_rdata;
  logic access_open = 1'b0;
  logic enable_write;
  logic [SLICES-1:0] enable_value;
  logic flush_write;
  logic [SLICES-1:0] enable_in_force;
  logic [4:0] status = 5'b01010;
  logic [31:0] discard_count = 32'h0000_0123;
  logic [1:0] counter_select;
  logic [SLICES*32-1:0] counter_value;

  lce_regs dut (.*);

  // SLICE COUNTERS
  // Each slice answers two cycles after the select changes, as the slices do.
  logic [1:0] select_seen;

  function automatic logic [31:0] counter_pattern(input int slice, input int counter);
    return 32'hC000_0000 | (slice << 8) | counter;
  endfunction

  always_ff @(posedge clk) begin
    select_seen <= counter_select;
    for (int s = 0; s < SLICES; s++) begin
      counter_value[32*s +: 32] <= counter_pattern(s, int'(select_seen));
    end
  end

  // ENGINE SIDE
  int enable_writes = 0;
  int flush_writes = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_in_force <= '1;
    end else if (enable_write) begin
      enable_in_force <= enable_value;
      enable_writes <= enable_writes + 1;
    end
    if (flush_write) begin
      flush_writes <= flush_writes + 1;
    end
  end

  // PORT RULES
  int errors = 0;

  always @(posedge cfg_clk) begin
    if (!reg_ack && (reg_rdata != '0 || reg_error)) begin
      $error("read data or error while the acknowledge is low");
      errors++;
    end
  end

  // ACCESSES
  task automatic request(input logic write, input logic [15:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output logic read_error);
    @(posedge cfg_clk);
    #0.5;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    while (!reg_ack) @(posedge cfg_clk);
    #0.1;
    read_data = reg_rdata;
    read_error = reg_error;
    @(posedge cfg_clk);
    #0.5;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'hDEAD;
    reg_wdata = 32'hDEAD_BEEF;
    while (reg_ack) @(posedge cfg_clk);
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        input logic [31:0] expected, input logic expected_error);
    logic [31:0] read_data;
    logic read_error;

    request(write, address, data, read_data, read_error);
    if (read_data !== expected || read_error !== expected_error) begin
      $error("%s 0x%04h: data 0x%08h error %0d, expected 0x%08h error %0d", write ? "write" : "read",
             address, read_data, read_error, expected, expected_error);
      errors++;
    end
  endtask

  // A write of 0x86 to ENABLE, registered at cfg_clk edge E1 and cut by cfg_rst_n the given
  // time after E1. The requester then lowers reg_req and moves its write data to 0xBA, which
  // nobody asked for. ENABLE must end at 0xFF (dropped) or 0x86 (performed).
  int cuts_performed = 0;
  int cuts_dropped = 0;

  task automatic cut_enable_write(input realtime cut);
    logic [31:0] read_data;
    logic read_error;

    access(0, REG_ENABLE, '0, 32'h0000_00FF, 0);
    repeat (2) @(posedge cfg_clk);
    #0.5;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_ENABLE;
    reg_wdata = 32'h0000_0086;
    @(posedge cfg_clk);
    #0.01;
    if (dut.cfg_request !== 1'b1) begin
      $error("cut %0.2f ns: the request was not registered at E1", cut);
      errors++;
    end

    #(cut - 0.01);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_wdata = 32'h0000_00BA;
    repeat (8) begin
      @(posedge cfg_clk);
      if (reg_ack) begin
        $error("cut %0.2f ns: acknowledge during cfg reset", cut);
        errors++;
      end
    end
    #(cut);
    cfg_rst_n = 1'b1;
    repeat (4) begin
      @(posedge cfg_clk);
      if (reg_ack) begin
        $error("cut %0.2f ns: acknowledge after cfg reset", cut);
        errors++;
      end
    end

    request(0, REG_ENABLE, '0, read_data, read_error);
    if (read_data === 32'h0000_0086 && !read_error) begin
      cuts_performed++;
      access(1, REG_ENABLE, 32'h0000_00FF, 32'h0, 0);
    end else if (read_data === 32'h0000_00FF && !read_error) begin
      cuts_dropped++;
    end else begin
      $error("cut %0.2f ns: ENABLE reads 0x%08h error %0d, expected 0xFF or 0x86", cut, read_data,
             read_error);
      errors++;
      access(1, REG_ENABLE, 32'h0000_00FF, 32'h0, 0);
    end
  endtask

  task automatic expect_count(input string name, input int seen, input int expected);
    if (seen != expected) begin
      $error("%s: %0d pulses, expected %0d", name, seen, expected);
      errors++;
    end
  endtask

  task automatic walk_after_reset();
    repeat (20) @(posedge clk);
    access_open <= 1'b1;
  endtask

  // SEQUENCE
  initial begin
    int writes_before;

    repeat (4) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    walk_after_reset();

    // map
    access(0, REG_ID, '0, ID_EXPECTED, 0);
    access(0, REG_ENABLE, '0, 32'h0000_00FF, 0);
    access(0, REG_STATUS, '0, 32'h0000_000A, 0);
    access(0, REG_RX_DISCARD, '0, 32'h0000_0123, 0);
    access(0, REG_FLUSH, '0, 32'h0, 0);
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < 4; c++) begin
        access(0, REG_COUNTER_BASE + 16'(16 * s + 4 * c), '0, counter_pattern(s, c), 0);
      end
    end

    // writes
    access(1, REG_ENABLE, 32'h0000_005A, 32'h0, 0);
    access(0, REG_ENABLE, '0, 32'h0000_005A, 0);
    access(1, REG_FLUSH, 32'h0000_0001, 32'h0, 0);
    access(1, REG_FLUSH, 32'h0000_0000, 32'h0, 0);
    expect_count("enable", enable_writes, 1);
    expect_count("flush", flush_writes, 1);

    // errors
    access(1, REG_ENABLE, 32'h0000_0000, 32'h0, 1);
    access(1, REG_ENABLE, 32'hFFFF_FF00, 32'h0, 1);
    access(1, REG_ID, 32'h1, 32'h0, 1);
    access(1, REG_STATUS, 32'h1, 32'h0, 1);
    access(1, REG_RX_DISCARD, 32'h1, 32'h0, 1);
    access(1, REG_COUNTER_BASE + 16'h74, 32'h1, 32'h0, 1);
    access(0, 16'h0014, '0, 32'h0, 1);
    access(0, 16'h0102, '0, 32'h0, 1);
    access(0, 16'h0180, '0, 32'h0, 1);
    access(0, 16'h8100, '0, 32'h0, 1);
    access(1, 16'h0200, 32'h1, 32'h0, 1);
    access(0, REG_ENABLE, '0, 32'h0000_005A, 0);
    expect_count("enable after errors", enable_writes, 1);

    // cfg_clk reset before the request reaches clk: dropped
    @(posedge cfg_clk);
    #0.5;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_FLUSH;
    reg_wdata = 32'h1;
    cfg_rst_n <= 1'b0;
    @(posedge cfg_clk);
    reg_req = 1'b0;
    repeat (6) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    repeat (4) @(posedge cfg_clk);
    expect_count("flush dropped by cfg reset", flush_writes, 1);
    access(0, REG_ID, '0, ID_EXPECTED, 0);

    // cfg_clk reset after the access was performed: no acknowledge
    fork
      begin
        @(posedge cfg_clk);
        #0.5;
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = REG_FLUSH;
        reg_wdata = 32'h1;
      end
      begin
        @(posedge flush_write);
        @(posedge cfg_clk);
        if (reg_ack) begin
          $error("acknowledge came too early for this case");
          errors++;
        end
        cfg_rst_n <= 1'b0;
        #0.5;
        reg_req = 1'b0;
      end
    join
    repeat (6) @(posedge cfg_clk);
    if (reg_ack) begin
      $error("acknowledge during cfg reset");
      errors++;
    end
    cfg_rst_n <= 1'b1;
    repeat (2) @(posedge cfg_clk);
    expect_count("flush performed once across cfg reset", flush_writes, 2);
    access(0, REG_STATUS, '0, 32'h0000_000A, 0);
    access(0, REG_ENABLE, '0, 32'h0000_005A, 0);

    // clk reset with a request waiting: no acknowledge until the reset and walk are over
    @(posedge clk);
    rst_n <= 1'b0;
    access_open <= 1'b0;
    @(posedge cfg_clk);
    #0.5;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_ENABLE;
    reg_wdata = 32'h0000_0033;
    repeat (10) @(posedge cfg_clk);
    if (reg_ack || enable_writes != 1) begin
      $error("request served while clk was in reset");
      errors++;
    end
    @(posedge clk);
    rst_n <= 1'b1;
    walk_after_reset();
    while (!reg_ack) @(posedge cfg_clk);
    #0.1;
    if (reg_error) begin
      $error("write after clk reset refused");
      errors++;
    end
    @(posedge cfg_clk);
    #0.5;
    reg_req = 1'b0;
    while (reg_ack) @(posedge cfg_clk);
    expect_count("enable after clk reset", enable_writes, 2);
    access(0, REG_ENABLE, '0, 32'h0000_0033, 0);

    // clk reset while the acknowledge is high: the access is not repeated
    writes_before = enable_writes;
    @(posedge cfg_clk);
    #0.5;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_ENABLE;
    reg_wdata = 32'h0000_0011;
    while (!reg_ack) @(posedge cfg_clk);
    @(posedge clk);
    rst_n <= 1'b0;
    access_open <= 1'b0;
    repeat (3) @(posedge cfg_clk);
    if (!reg_ack) begin
      $error("acknowledge fell before the request");
      errors++;
    end
    #0.5;
    reg_req = 1'b0;
    while (reg_ack) @(posedge cfg_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    walk_after_reset();
    repeat (4) @(posedge cfg_clk);
    expect_count("enable across clk reset", enable_writes, writes_before + 1);
    access(0, REG_ID, '0, ID_EXPECTED, 0);
    access(0, REG_ENABLE, '0, 32'h0000_00FF, 0);

    // cfg_clk reset just after a write was registered, swept over four clk periods
    // The 50 ps steps put the cut at every phase of clk against the sampling edge.
    for (int step = 0; step < 60; step++) begin
      cut_enable_write(0.05 + 0.05 * step);
    end
    $display("cut writes: %0d performed, %0d dropped", cuts_performed, cuts_dropped);

    if (errors == 0) begin
      $display("lce_regs_tb PASS");
    end else begin
      $fatal(1, "lce_regs_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "lce_regs_tb FAIL: time-out");
  end

endmodule
