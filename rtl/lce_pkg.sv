// Shared sizes, encodings and register map of the compression engine.
package lce_pkg;

  // SIZING
  localparam int LANES = 4;                     // word lanes per slice
  localparam int SLICES = 8;
  localparam int PORTS = 4;                     // mesh ports
  localparam int CHUNKS = 16 / LANES;           // chunks per line
  localparam int CHUNK_BITS = 32 * LANES;       // one chunk of line or frame words
  localparam int CHUNK_HDR_BITS = 64 / CHUNKS;  // message header bits beside each chunk
  localparam int FRAME_CHUNKS = (19 + LANES - 1) / LANES;  // chunks of the longest (raw) frame
  localparam int PAIR_BITS = 2 * CHUNK_BITS;   // two chunks of a frame, as a frame crosses the slice boundary
  localparam int FRAME_PAIRS = (FRAME_CHUNKS + 1) / 2;  // chunk pairs of the longest frame

  // LINE AND FLIT
  localparam int LINE_BITS = 512;
  localparam int BEAT_BITS = 256;
  localparam int MSG_HDR_BITS = 64;
  localparam int FLIT_BITS = 512;
  localparam int FLIT_WORDS = 16;
  localparam int CHAN_BITS = 600;

  // LINE HEADER ENCODINGS
  localparam logic [3:0] ENC_END = 4'd0;
  localparam logic [3:0] ENC_ZERO = 4'd1;
  localparam logic [3:0] ENC_REPEAT = 4'd2;
  localparam logic [3:0] ENC_B8D1 = 4'd3;
  localparam logic [3:0] ENC_B8D2 = 4'd4;
  localparam logic [3:0] ENC_B8D4 = 4'd5;
  localparam logic [3:0] ENC_B4D1 = 4'd6;
  localparam logic [3:0] ENC_B4D2 = 4'd7;
  localparam logic [3:0] ENC_B2D1 = 4'd8;
  localparam logic [3:0] ENC_DICT = 4'd9;
  localparam logic [3:0] ENC_RAW = 4'd10;
  localparam logic [3:0] ENC_FLUSH = 4'd15;

  // DICTIONARY
  localparam int SETS = 128;
  localparam int SET_BITS = 7;

  // CREDITS AND BUFFERS AT THE SLICE BOUNDARY
  localparam int TX_LINE_CREDITS = 4;           // lines a slice takes from the transmit crossbar
  // Pairs of a slice's input queue in the packer. A frame takes its credits as it starts in
  // cycle 0, and pair j is counted again in the slice from cycle j + 5 (the pins, the queue,
  // the packer's credit register, the slice's input register and its count). The queue's two
  // heads each hold a pair for three cycles, so from the third pair of a burst on a pair
  // waits one cycle more. The next line starts CHUNKS cycles later and needs its own frame's
  // pairs besides those still out: 3 + 3 at 4 lanes (back in cycles 5, 6 and 8 against 4),
  // 5 + 2 at 2 lanes (back in cycles 5, 6, 8, 9 and 10 against 8).
  localparam int PACK_PAIR_CREDITS = LANES == 2 ? 7 : 6;
  localparam int RX_LINE_CREDITS = 4;           // lines a slice takes from its receive buffer
  localparam int MERGE_LINE_CREDITS = 2;        // lines of a slice's queue in the receive crossbar
  localparam int MESH_CREDITS = 4;              // ingress line buffer entries per mesh port

  // REGISTER MAP (byte addresses)
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_ENABLE = 16'h0004;
  localparam logic [15:0] REG_FLUSH = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_RX_DISCARD = 16'h0010;
  localparam logic [15:0] REG_COUNTER_BASE = 16'h0100;  // + 16 * slice + 4 * counter
  localparam logic [31:0] ID_VALUE = 32'h4C43_4501 | (32'(LANES) << 4);

  // set index of a dictionary word
  function automatic logic [SET_BITS-1:0] set_hash(input logic [31:0] word);
    set_hash = word[6:0] ^ word[13:7] ^ word[20:14] ^ word[27:21] ^ {3'b000, word[31:28]};
  endfunction

  // frame length in words from the payload length in bytes
  function automatic logic [4:0] frame_words(input logic [6:0] length);
    logic [9:0] bits;
    bits = 10'd111 + {length, 3'b000};
    frame_words = bits[9:5];
  endfunction

endpackage
