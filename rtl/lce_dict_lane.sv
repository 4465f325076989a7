// One dictionary lane: a two-way bank with its read, bypass, compare and update pipeline.
module lce_dict_lane
  import lce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // CLEAR WALK
  input  logic                clear_active,
  input  logic [SET_BITS-1:0] clear_set,

  // LOOKUP
  input  logic                lookup_valid,
  input  logic [31:0]         lookup_word,
  input  logic                lookup_by_code,   // the word is the content of code_way in code_set
  input  logic [SET_BITS-1:0] code_set,
  input  logic                code_way,

  // RESULT
  output logic                result_valid,
  output logic                result_hit,
  output logic                result_way,
  output logic [SET_BITS-1:0] result_set,
  output logic [31:0]         result_word
);

  // A result leaves this many cycles after its lookup, for both uses of the lane.
  localparam int LOOKUP_LATENCY = 2;

  // PIPELINE REGISTERS
  logic                read_valid;
  logic [31:0]         read_word;
  logic                read_by_code;
  logic                read_way;
  logic [SET_BITS-1:0] read_set;
  logic                read_from_update;  // the set matches the update that lands next
  logic                read_from_last;    // the set matches the update that landed last

  logic                update_valid;
  logic                update_write;
  logic [SET_BITS-1:0] update_set;
  logic [63:0]         update_row;

  logic [63:0]         last_row;

  // LOOKUP SET AND READ
  logic [SET_BITS-1:0] lookup_set;
  logic [63:0]         ram_row;

  assign lookup_set = lookup_by_code ? code_set : set_hash(lookup_word);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_active) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= lookup_word;
    read_by_code <= lookup_by_code;
    read_way <= code_way;
    read_set <= lookup_set;
    read_from_update <= read_valid && read_set == lookup_set;
    read_from_last <= update_valid && update_set == lookup_set;
  end

  // BYPASS
  // The read of a set issued while its previous update is written returns unknown data,
  // so both pending updates are taken from their registers instead of the bank.
  logic [63:0] row;
  logic [31:0] way0;
  logic [31:0] way1;

  always_comb begin
    if (read_from_update) begin
      row = update_row;
    end else if (read_from_last) begin
      row = last_row;
    end else begin
      row = ram_row;
    end
  end

  assign way0 = row[31:0];
  assign way1 = row[63:32];

  // COMPARE AND UPDATE RULE
  logic        hit_way0;
  logic        hit_way1;
  logic [31:0] word;

  always_comb begin
    if (read_by_code) begin
      hit_way0 = !read_way || way0 == way1;
      hit_way1 = read_way;
      word = read_way ? way1 : way0;
    end else begin
      hit_way0 = read_word == way0;
      hit_way1 = read_word == way1;
      word = read_word;
    end
  end

  // UPDATE AND RESULT
  // Way 0 of the new row always equals the looked-up word, so it doubles as the result word.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_active) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_write <= !hit_way0;
    update_set <= read_set;
    update_row <= hit_way0 ? row : {way0, word};
    last_row <= update_row;
    result_hit <= hit_way0 || hit_way1;
    result_way <= !hit_way0 && hit_way1;
  end

  assign result_valid = update_valid;
  assign result_set = update_set;
  assign result_word = update_row[31:0];

  // BANK
  logic                write_enable;
  logic [SET_BITS-1:0] write_set;
  logic [63:0]         write_data;

  assign write_enable = clear_active || (update_valid && update_write);
  assign write_set = clear_active ? clear_set : update_set;
  assign write_data = clear_active ? 64'd0 : update_row;

  lce_dict_ram u_ram (
    .clk          (clk),
    .read_enable  (lookup_valid),
    .read_set     (lookup_set),
    .read_data    (ram_row),
    .write_enable (write_enable),
    .write_set    (write_set),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}})
  );

  // LATENCY CHECK
  logic [3:0] reset_low;   // checks only

  // A gate-level run starts the reset registers at random, so a low that comes from their
  // start proves nothing. The checks start once rst_n has been low for eight cycles in a
  // row, the least that the specification allows, which only a real reset gives.
  initial reset_low = '0;

  always @(posedge clk)
    if (reset_low != 4'd8)
      reset_low <= rst_n === 1'b0 ? reset_low + 4'd1 : 4'd0;

  latency_fixed: assert property (@(posedge clk) disable iff (!rst_n || reset_low != 4'd8)
    $past(lookup_valid, LOOKUP_LATENCY) && $past(rst_n, LOOKUP_LATENCY) && !$past(clear_active, LOOKUP_LATENCY)
    && !$past(clear_active) |-> result_valid);

endmodule
