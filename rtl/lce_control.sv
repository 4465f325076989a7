// Sequencing of reset, flush and slice enables between the registers, the paths and the slices.
module lce_control
  import lce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // REGISTERS
  input  logic                 enable_write,       // pulse, nonzero value
  input  logic [SLICES-1:0]    enable_value,
  input  logic                 flush_write,        // pulse
  output logic [SLICES-1:0]    enable_in_force,
  output logic [4:0]           status,
  output logic                 access_open,

  // TRANSMIT PATH
  output logic                 tx_open,
  output logic                 tx_hold,
  output logic                 flush_request,      // pulse
  output logic                 flush_back,
  input  logic                 flush_sent,         // pulse
  input  logic                 tx_drained,

  // RECEIVE PATH
  output logic                 rx_open,
  output logic                 flush_release,      // pulse
  input  logic                 flush_seen,         // pulse
  input  logic                 flush_seen_back,
  input  logic                 synced,
  input  logic                 rx_drained,

  // SLICES
  output logic [SLICES-1:0]    tx_enable,
  output logic                 tx_clear,           // pulse to every slice
  output logic                 rx_clear,           // pulse to every slice
  input  logic [SLICES-1:0]    tx_busy,
  input  logic [SLICES-1:0]    rx_busy,
  input  logic [SLICES-1:0]    tx_clearing,
  input  logic [SLICES-1:0]    rx_clearing
);

  // A wait ends only after its condition has held for this many cycles in a row. A line
  // handed from the crossbar to a slice, or from a slice to the packer, is invisible to
  // both busy flags for a cycle or two, and a slice raises clearing a few cycles after the
  // clear pulse, so a single quiet cycle proves nothing.
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [2:0] {
    TX_WALK,               // clear walks after reset
    TX_IDLE,
    TX_DRAIN,              // ingress held, waiting for the transmit side to empty
    TX_SEND,               // flush flit requested
    TX_CLEAR               // transmit banks clearing
  } tx_state_t;

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_DRAIN,              // link held, earlier lines leaving
    RX_CLEAR               // mirror banks clearing
  } rx_state_t;

  // SLICE STATUS
  // Registered once more after the OR, because the slices lie up to the die's height away.
  // A slice shows clearing four cycles after the clear pulse, inside the settling wait.
  logic any_tx_busy;
  logic any_rx_busy;
  logic any_tx_clearing;
  logic any_rx_clearing;

  always_ff @(posedge clk) begin
    any_tx_busy <= |tx_busy;
    any_rx_busy <= |rx_busy;
    any_tx_clearing <= |tx_clearing;
    any_rx_clearing <= |rx_clearing;
  end

  // RECEIVE FLUSH
  rx_state_t rx_state;
  logic rx_back;
  logic [2:0] rx_settle;
  logic rx_quiet;
  logic rx_settled;
  logic back_request;      // pulse: the far end asked for a flush

  always_comb begin
    case (rx_state)
      RX_DRAIN: rx_quiet = rx_drained && !any_rx_busy;
      RX_CLEAR: rx_quiet = !any_rx_clearing;
      default:  rx_quiet = 1'b0;
    endcase
  end

  assign rx_settled = rx_quiet && rx_settle == 3'(SETTLE_CYCLES - 1);
  assign back_request = rx_state == RX_CLEAR && rx_settled && rx_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_settle <= '0;
    end else if (rx_quiet && !rx_settled) begin
      rx_settle <= rx_settle + 3'd1;
    end else begin
      rx_settle <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_state <= RX_IDLE;
      rx_back <= 1'b0;
      rx_clear <= 1'b0;
      flush_release <= 1'b0;
    end else begin
      rx_clear <= 1'b0;
      flush_release <= 1'b0;
      case (rx_state)
        RX_IDLE: begin
          if (flush_seen) begin
            rx_back <= flush_seen_back;
            rx_state <= RX_DRAIN;
          end
        end
        RX_DRAIN: begin
          if (rx_settled) begin
            rx_clear <= 1'b1;
            rx_state <= RX_CLEAR;
          end
        end
        RX_CLEAR: begin
          if (rx_settled) begin
            flush_release <= 1'b1;
            rx_state <= RX_IDLE;
          end
        end
        default: rx_state <= RX_IDLE;
      endcase
    end
  end

  // FLUSH REQUESTS
  // The reset flush is the only one that asks the far end to flush back, so the two ends
  // cannot keep answering each other.
  logic flush_pending;
  logic back_pending;
  logic enable_pending;
  logic [SLICES-1:0] pending_value;
  logic new_request;
  logic issue;

  assign new_request = flush_write || enable_write || back_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b1;
      back_pending <= 1'b1;
      enable_pending <= 1'b0;
      enable_in_force <= '1;
    end else begin
      if (issue) begin
        flush_pending <= new_request;
        back_pending <= 1'b0;
      end else if (new_request) begin
        flush_pending <= 1'b1;
      end

      if (issue && enable_pending) begin
        enable_in_force <= pending_value;
      end

      if (enable_write) begin
        enable_pending <= 1'b1;
      end else if (issue) begin
        enable_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable_write) begin
      pending_value <= enable_value;
    end
  end

  assign tx_enable = enable_in_force;

  // TRANSMIT FLUSH
  tx_state_t tx_state;
  logic [2:0] tx_settle;
  logic tx_quiet;
  logic tx_settled;

  always_comb begin
    case (tx_state)
      TX_WALK:  tx_quiet = !any_tx_clearing && !any_rx_clearing;
      TX_DRAIN: tx_quiet = tx_drained && !any_tx_busy;
      TX_CLEAR: tx_quiet = !any_tx_clearing;
      default:  tx_quiet = 1'b0;
    endcase
  end

  assign tx_settled = tx_quiet && tx_settle == 3'(SETTLE_CYCLES - 1);
  assign issue = tx_state == TX_DRAIN && tx_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_settle <= '0;
    end else if (tx_quiet && !tx_settled) begin
      tx_settle <= tx_settle + 3'd1;
    end else begin
      tx_settle <= '0;
    end
  end

  logic open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_state <= TX_WALK;
      open <= 1'b0;
      tx_hold <= 1'b1;
      flush_request <= 1'b0;
      flush_back <= 1'b0;
      tx_clear <= 1'b0;
    end else begin
      flush_request <= 1'b0;
      tx_clear <= 1'b0;
      case (tx_state)
        TX_WALK: begin
          if (tx_settled) begin
            open <= 1'b1;
            tx_state <= TX_DRAIN;
          end
        end
        TX_IDLE: begin
          if (flush_pending || new_request) begin
            tx_hold <= 1'b1;
            tx_state <= TX_DRAIN;
          end
        end
        TX_DRAIN: begin
          if (tx_settled) begin
            flush_request <= 1'b1;
            flush_back <= back_pending;
            tx_state <= TX_SEND;
          end
        end
        TX_SEND: begin
          if (flush_sent) begin
            tx_clear <= 1'b1;
            tx_state <= TX_CLEAR;
          end
        end
        TX_CLEAR: begin
          if (tx_settled) begin
            if (flush_pending || new_request) begin
              tx_state <= TX_DRAIN;
            end else begin
              tx_hold <= 1'b0;
              tx_state <= TX_IDLE;
            end
          end
        end
        default: tx_state <= TX_WALK;
      endcase
    end
  end

  // STATUS
  logic tx_flush_running;
  logic rx_flush_running;

  assign tx_flush_running = tx_state != TX_IDLE;
  assign rx_flush_running = rx_state != RX_IDLE;
  assign tx_open = open;
  assign rx_open = open;
  assign access_open = open;
  assign status = {rx_flush_running, synced, any_tx_clearing || any_rx_clearing, enable_pending, tx_flush_running};

endmodule
