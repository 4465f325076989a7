// Unit testbench of the dictionary lane against a behavioural model of the update rule.
module lce_dict_lane_tb;
  import lce_pkg::*;

  localparam int LOOKUPS = 20000;
  localparam int LATENCY = 2;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                clear_active = 1'b0;
  logic [SET_BITS-1:0] clear_set = '0;
  logic                lookup_valid = 1'b0;
  logic [31:0]         lookup_word = '0;
  logic                lookup_by_code = 1'b0;
  logic [SET_BITS-1:0] code_set = '0;
  logic                code_way = 1'b0;
  logic                result_valid;
  logic                result_hit;
  logic                result_way;
  logic [SET_BITS-1:0] result_set;
  logic [31:0]         result_word;

  lce_dict_lane dut (.*);

  always #1 clk = !clk;

  // MODEL
  typedef struct packed {
    logic                hit;
    logic                way;
    logic [SET_BITS-1:0] set;
    logic [31:0]         word;
    int                  cycle;
  } expect_t;

  logic [31:0] way0_model [SETS];
  logic [31:0] way1_model [SETS];
  expect_t     expected [$];
  int          cycle = 0;
  int          errors = 0;
  int          checked = 0;
  int          hits_way0 = 0;
  int          hits_way1 = 0;
  int          misses = 0;
  int          collisions = 0;
  logic [SET_BITS-1:0] recent_sets [2];

  function automatic expect_t apply(input logic [31:0] word, input logic [SET_BITS-1:0] set);
    expect_t result;
    result.set = set;
    result.word = word;
    result.cycle = cycle + LATENCY;
    if (word == way0_model[set]) begin
      result.hit = 1'b1;
      result.way = 1'b0;
    end else begin
      result.hit = word == way1_model[set];
      result.way = result.hit;
      way1_model[set] = way0_model[set];
      way0_model[set] = word;
    end
    return result;
  endfunction

  // STIMULUS HELPERS
  logic [SET_BITS-1:0] hot_sets [3];
  logic [31:0]         hot_words [3][4];

  function automatic logic [31:0] word_in_set(input logic [SET_BITS-1:0] set);
    logic [31:0] word;
    word = $urandom;
    word[6:0] = set ^ word[13:7] ^ word[20:14] ^ word[27:21] ^ {3'b000, word[31:28]};
    return word;
  endfunction

  task automatic pick_hot_sets();
    for (int s = 0; s < 3; s++) begin
      hot_sets[s] = 7'($urandom);
      for (int w = 0; w < 4; w++) begin
        hot_words[s][w] = word_in_set(hot_sets[s]);
      end
    end
  endtask

  task automatic idle();
    lookup_valid = 1'b0;
    lookup_word = 32'($urandom);
    @(negedge clk);
  endtask

  task automatic lookup(input logic by_code);
    logic [SET_BITS-1:0] set;
    logic [31:0]         word;
    logic                way;
    int                  choice;
    choice = $urandom_range(0, 9);
    set = hot_sets[$urandom_range(0, 2)];
    if (by_code) begin
      way = 1'($urandom);
      word = way ? way1_model[set] : way0_model[set];
    end else begin
      way = 1'b0;
      if (choice == 0) begin
        word = 32'($urandom);
        set = set_hash(word);
      end else if (choice == 1) begin
        word = '0;
        set = set_hash(word);
      end else begin
        word = hot_words[set == hot_sets[0] ? 0 : set == hot_sets[1] ? 1 : 2][$urandom_range(0, 3)];
      end
    end
    if (set == recent_sets[0] || set == recent_sets[1]) begin
      collisions++;
    end
    lookup_valid = 1'b1;
    lookup_by_code = by_code;
    lookup_word = by_code ? 32'($urandom) : word;
    code_set = by_code ? set : 7'($urandom);
    code_way = way;
    expected.push_back(apply(word, set));
    @(negedge clk);
  endtask

  task automatic clear_walk();
    lookup_valid = 1'b0;
    repeat (LATENCY + 1) @(negedge clk);
    for (int s = 0; s < SETS; s++) begin
      clear_active = 1'b1;
      clear_set = 7'(s);
      way0_model[s] = '0;
      way1_model[s] = '0;
      @(negedge clk);
    end
    clear_active = 1'b0;

    // the set of the walk's last write, in the first cycle after the walk
    lookup_valid = 1'b1;
    lookup_by_code = 1'b0;
    lookup_word = word_in_set(7'(SETS - 1));
    expected.push_back(apply(lookup_word, 7'(SETS - 1)));
    @(negedge clk);
    lookup_valid = 1'b0;
  endtask

  // CHECK
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (lookup_valid) begin
      recent_sets[1] <= recent_sets[0];
      recent_sets[0] <= lookup_by_code ? code_set : set_hash(lookup_word);
    end
    if (rst_n && result_valid) begin
      if (expected.size() == 0) begin
        $error("result without a lookup at cycle %0d", cycle);
        errors++;
      end else begin
        expect_t want;
        want = expected.pop_front();
        checked++;
        if (!want.hit) misses++;
        else if (want.way) hits_way1++;
        else hits_way0++;
        if (result_hit !== want.hit || (want.hit && result_way !== want.way) || result_set !== want.set
            || result_word !== want.word || cycle != want.cycle) begin
          $error("lookup %0d: got hit %b way %b set %0d word %h at %0d, want %b %b %0d %h at %0d",
                 checked, result_hit, result_way, result_set, result_word, cycle,
                 want.hit, want.way, want.set, want.word, want.cycle);
          errors++;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    clear_walk();

    for (int round = 0; round < 4; round++) begin
      pick_hot_sets();
      for (int n = 0; n < LOOKUPS / 4; n++) begin
        if ($urandom_range(0, 4) == 0) begin
          idle();
        end else begin
          lookup(round == 1 ? 1'b1 : round == 3 ? 1'($urandom_range(0, 2) == 0) : 1'b0);
        end
      end
      clear_walk();
    end

    // cleared sets hold zeros, so a zero word hits way 0
    lookup_valid = 1'b1;
    lookup_by_code = 1'b0;
    lookup_word = '0;
    expected.push_back(apply('0, set_hash('0)));
    @(negedge clk);
    idle();
    repeat (LATENCY + 2) @(negedge clk);

    if (expected.size() != 0) begin
      $error("%0d lookups gave no result", expected.size());
      errors++;
    end
    if (hits_way0 == 0 || hits_way1 == 0 || misses == 0 || collisions < LOOKUPS / 4) begin
      $error("weak stimulus: %0d way-0 hits, %0d way-1 hits, %0d misses, %0d collisions",
             hits_way0, hits_way1, misses, collisions);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "lce_dict_lane_tb FAIL: %0d errors in %0d lookups", errors, checked);
    end
    $display("lce_dict_lane_tb PASS: %0d lookups (%0d way-0 hits, %0d way-1 hits, %0d misses, %0d same-set within two)",
             checked, hits_way0, hits_way1, misses, collisions);
    $finish;
  end

endmodule
