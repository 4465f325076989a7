// Register port: request/acknowledge handshake on cfg_clk and the register map on clk.
module lce_regs
  import lce_pkg::*;
(
  // REGISTER PORT (cfg_clk)
  input  logic                     cfg_clk,
  input  logic                     cfg_rst_n,        // synchronized, resets the handshake only
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [15:0]              reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              reg_wdata,        // bits 31:8 are not held by any register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     reg_ack,
  output logic                     reg_error,
  output logic [31:0]              reg_rdata,

  // ENGINE SIDE (clk)
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     access_open,      // reset walks done, accesses may proceed
  output logic                     enable_write,     // pulse: nonzero write to ENABLE
  output logic [SLICES-1:0]        enable_value,
  output logic                     flush_write,      // pulse: FLUSH written with bit 0 set
  input  logic [SLICES-1:0]        enable_in_force,
  input  logic [4:0]               status,
  input  logic [31:0]              discard_count,
  output logic [1:0]               counter_select,
  input  logic [SLICES*32-1:0]     counter_value
);

  // Cycles from the address capture to the read. The slices answer two cycles after the
  // select changes, and one more is spare for the wire to the farthest slice.
  localparam int READ_WAIT = 3;

  // CFG_CLK HANDSHAKE
  logic cfg_request;       // level carried into clk
  logic ack_sync;          // clk acknowledge, synchronized

  logic engine_ack;        // clk acknowledge level
  logic [31:0] read_data;  // held in clk until the request falls
  logic read_error;
  logic request_set;

  logic [15:0] request_address;      // taken with the request, not reset
  logic request_write;
  logic [SLICES-1:0] request_data;

  assign request_set = reg_req && !cfg_request && !reg_ack && !ack_sync;

  lce_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (engine_ack),
    .sync_out (ack_sync)
  );

  // A new request starts only once the previous one has fully returned to zero.
  // read_data and read_error have been stable for a cfg_clk cycle when ack_sync is seen.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else if (cfg_request && ack_sync) begin
      cfg_request <= 1'b0;
      reg_ack <= 1'b1;
      reg_error <= read_error;
      reg_rdata <= read_data;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else if (request_set) begin
      cfg_request <= 1'b1;
    end
  end

  // The requester holds its outputs only while reg_req is high, and a cfg_clk reset lets it
  // drop them at once. The address, direction and write data are therefore registered with
  // the request and kept through the reset, for a request that has already reached clk.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && request_set) begin
      request_address <= reg_addr;
      request_write <= reg_write;
      request_data <= reg_wdata[SLICES-1:0];
    end
  end

  // REQUEST INTO CLK
  logic request_sync;

  lce_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cfg_request),
    .sync_out (request_sync)
  );

  // ACCESS SEQUENCE
  logic taken;             // request captured, access not yet finished
  logic [1:0] wait_count;
  logic [15:0] address;
  logic write;
  logic [SLICES-1:0] write_data;
  logic start;
  logic perform;

  assign start = !taken && !engine_ack && request_sync && access_open;
  assign perform = taken && wait_count == '0;

  // The copies load only at the edge that raises cfg_request. That edge needs the previous
  // acknowledge to have fallen in both domains, or a cfg_clk reset of eight cycles, far longer
  // than clk takes to see the request fall, so the copies hold from that edge until start takes
  // them. They leave with the request, and are taken at least two clk periods after the request
  // reaches the first synchronizer stage, so their path is bounded to one clk period.
  always_ff @(posedge clk) begin
    if (start) begin
      address <= request_address;
      write <= request_write;
      write_data <= request_data;
    end
  end

  // A request that a cfg_clk reset withdrew after it was taken is performed without an
  // acknowledge. It stays low for at least a cfg_clk cycle, longer than an access takes,
  // so it cannot fall and rise again unseen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      wait_count <= '0;
      engine_ack <= 1'b0;
    end else if (start) begin
      taken <= 1'b1;
      wait_count <= 2'(READ_WAIT);
    end else if (perform) begin
      taken <= 1'b0;
      engine_ack <= request_sync;
    end else if (taken) begin
      wait_count <= wait_count - 2'd1;
    end else if (!request_sync) begin
      engine_ack <= 1'b0;
    end
  end

  // ADDRESS DECODE
  // The address is held from its capture until the access three cycles later, so the
  // decode and the counter word are registered on the way. The counter word is taken in
  // the cycle before the access, two cycles after the select changed.
  logic [2:0] slice_index;
  logic at_id;
  logic at_enable;
  logic at_flush;
  logic at_status;
  logic at_discard;
  logic at_counter;
  logic mapped;
  logic read_only;
  logic is_id;
  logic is_enable;
  logic is_flush;
  logic is_status;
  logic is_discard;
  logic is_counter;
  logic refused;
  logic [31:0] counter_word;

  assign slice_index = address[6:4];
  assign counter_select = address[3:2];
  assign at_id = address == REG_ID;
  assign at_enable = address == REG_ENABLE;
  assign at_flush = address == REG_FLUSH;
  assign at_status = address == REG_STATUS;
  assign at_discard = address == REG_RX_DISCARD;
  assign at_counter = address[15:7] == REG_COUNTER_BASE[15:7] && address[1:0] == 2'b00;
  assign mapped = at_id || at_enable || at_flush || at_status || at_discard || at_counter;
  assign read_only = at_id || at_status || at_discard || at_counter;

  always_ff @(posedge clk) begin
    is_id <= at_id;
    is_enable <= at_enable;
    is_flush <= at_flush;
    is_status <= at_status;
    is_discard <= at_discard;
    is_counter <= at_counter;
    refused <= !mapped || (write && read_only) || (write && at_enable && write_data == '0);
    counter_word <= counter_value[32*slice_index +: 32];
  end

  // READ DATA AND SIDE EFFECTS
  always_ff @(posedge clk) begin
    if (perform) begin
      read_error <= refused;
      if (write || refused) begin
        read_data <= '0;
      end else if (is_id) begin
        read_data <= ID_VALUE;
      end else if (is_enable) begin
        read_data <= 32'(enable_in_force);
      end else if (is_status) begin
        read_data <= 32'(status);
      end else if (is_discard) begin
        read_data <= discard_count;
      end else if (is_counter) begin
        read_data <= counter_word;
      end else begin
        read_data <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_write <= 1'b0;
      flush_write <= 1'b0;
    end else begin
      enable_write <= perform && write && is_enable && !refused;
      flush_write <= perform && write && is_flush && write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (perform && write && is_enable) begin
      enable_value <= write_data;
    end
  end

endmodule
