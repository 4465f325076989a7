// Dictionary decoder: walks the hit mask and picks each word's code out of the payload.
module lce_dict_dec
  import lce_pkg::*;
(
  input  logic                 clk,
  input  logic                 walk_enable,   // the hit mask is valid, take it
  input  logic [15:0]          walk_mask,
  input  logic [527:0]         payload,       // payload bytes 0 to 65
  output logic [15:0]          hit,
  output logic [LINE_BITS-1:0] words          // the literal, or the hit code in bits 7:0
);

  // CODE WALK
  // Word i starts at payload byte 2 + 4i - 3h, where h counts the hits before it,
  // so only the count is kept and each word has i + 1 candidate positions.
  logic [3:0] hits_before [16];
  logic [3:0] walk_count  [16];

  always_comb begin
    walk_count[0] = '0;
    for (int i = 1; i < 16; i++) begin
      walk_count[i] = walk_count[i-1] + 4'(walk_mask[i-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_enable) begin
      hit <= walk_mask;
      hits_before <= walk_count;
    end
  end

  // CODE EXTRACTION
  always_comb begin
    words = '0;
    for (int i = 0; i < 16; i++) begin
      for (int h = 0; h <= i; h++) begin
        if (hits_before[i] == 4'(h)) begin
          words[32*i +: 32] = payload[8*(2 + 4*i - 3*h) +: 32];
        end
      end
    end
  end

endmodule
