// Base-plus-delta decoder: rebuilds a zero, repeated or base-plus-delta line from its payload.
module lce_bdi_dec
  import lce_pkg::*;
(
  input  logic [3:0]           encoding,
  input  logic [287:0]         payload,      // first 36 payload bytes, the longest such payload
  output logic [LINE_BITS-1:0] line
);

  // BASE, REPLICATED PER ELEMENT
  logic [LINE_BITS-1:0] base;

  always_comb begin
    case (encoding)
      ENC_REPEAT, ENC_B8D1, ENC_B8D2, ENC_B8D4: base = {8{payload[63:0]}};
      ENC_B4D1, ENC_B4D2:                       base = {16{payload[31:0]}};
      ENC_B2D1:                                 base = {32{payload[15:0]}};
      default:                                  base = '0;
    endcase
  end

  // SIGN-EXTENDED DELTAS
  logic [LINE_BITS-1:0] delta_b8d1;
  logic [LINE_BITS-1:0] delta_b8d2;
  logic [LINE_BITS-1:0] delta_b8d4;
  logic [LINE_BITS-1:0] delta_b4d1;
  logic [LINE_BITS-1:0] delta_b4d2;
  logic [LINE_BITS-1:0] delta_b2d1;
  logic [LINE_BITS-1:0] delta;

  always_comb begin
    delta_b8d1 = '0;
    delta_b8d2 = '0;
    delta_b8d4 = '0;
    delta_b4d1 = '0;
    delta_b4d2 = '0;
    delta_b2d1 = '0;
    for (int j = 1; j < 8; j++) begin
      delta_b8d1[64*j +: 64] = 64'(signed'(payload[64 + 8*(j-1) +: 8]));
      delta_b8d2[64*j +: 64] = 64'(signed'(payload[64 + 16*(j-1) +: 16]));
      delta_b8d4[64*j +: 64] = 64'(signed'(payload[64 + 32*(j-1) +: 32]));
    end
    for (int j = 1; j < 16; j++) begin
      delta_b4d1[32*j +: 32] = 32'(signed'(payload[32 + 8*(j-1) +: 8]));
      delta_b4d2[32*j +: 32] = 32'(signed'(payload[32 + 16*(j-1) +: 16]));
    end
    for (int j = 1; j < 32; j++) begin
      delta_b2d1[16*j +: 16] = 16'(signed'(payload[16 + 8*(j-1) +: 8]));
    end
  end

  always_comb begin
    case (encoding)
      ENC_B8D1: delta = delta_b8d1;
      ENC_B8D2: delta = delta_b8d2;
      ENC_B8D4: delta = delta_b8d4;
      ENC_B4D1: delta = delta_b4d1;
      ENC_B4D2: delta = delta_b4d2;
      ENC_B2D1: delta = delta_b2d1;
      default:  delta = '0;
    endcase
  end

  // SEGMENTED ADDITION
  // Each 64-bit adder also serves 4- and 2-byte elements: the top bit of every element
  // is taken out of the add and put back by XOR, so no carry crosses an element boundary.
  logic [63:0] boundary;

  always_comb begin
    case (encoding)
      ENC_B4D1, ENC_B4D2: boundary = 64'h8000_0000_8000_0000;
      ENC_B2D1:           boundary = 64'h8000_8000_8000_8000;
      default:            boundary = 64'h0000_0000_0000_0000;
    endcase
  end

  for (genvar e = 0; e < 8; e++) begin : gen_add
    logic [63:0] augend;
    logic [63:0] addend;

    assign augend = base[64*e +: 64];
    assign addend = delta[64*e +: 64];
    assign line[64*e +: 64] = ((augend & ~boundary) + (addend & ~boundary)) ^ ((augend ^ addend) & boundary);
  end

endmodule
