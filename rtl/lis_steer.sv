// Insert arbitration of one bank: direct re-steer, re-steer inserts, then dispatch.
module lis_steer #(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       resteer_direct,    // AGU port issued directly, one-hot
  input  logic [3:0]       resteer_first,     // AGU port inserted first
  input  logic [3:0]       resteer_second,    // AGU port inserted second
  input  logic [339:0]     resteer_word,      // 4 x 85, AGU result words
  input  logic [1:0]       dispatch_take,     // dispatch candidates that enter, 0 to 2
  input  logic [167:0]     dispatch_word,     // 2 x 84, issue word bits 83:0
  input  logic [1:0]       dispatch_ready,
  input  logic [DEPTH-1:0] free_entries,
  output logic             direct_valid,
  output logic [84:0]      direct_word,
  output logic [1:0]       insert_valid,
  output logic [1:0]       insert_oldest,
  output logic [1:0]       insert_ready,
  output logic [167:0]     insert_word,       // 2 x 84, issue word bits 83:0
  output logic [DEPTH-1:0] insert_entry0,
  output logic [DEPTH-1:0] insert_entry1
);
  logic             resteer_one;
  logic             resteer_two;
  logic             take_one;
  logic             take_two;
  logic [83:0]      direct_body;
  logic [83:0]      first_body;
  logic [83:0]      second_body;
  logic [DEPTH-1:0] free_reversed;
  logic [DEPTH-1:0] highest_reversed;

  // RE-STEER WORDS
  assign direct_valid = |resteer_direct;
  assign resteer_one  = |resteer_first;
  assign resteer_two  = |resteer_second;
  assign take_one     = |dispatch_take;
  assign take_two     = dispatch_take[1];

  always_comb begin
    direct_body = '0;
    first_body  = '0;
    second_body = '0;
    for (int a = 0; a < 4; a++) begin
      direct_body = direct_body | ({84{resteer_direct[a]}} & resteer_word[85*a +: 84]);
      first_body  = first_body  | ({84{resteer_first[a]}}  & resteer_word[85*a +: 84]);
      second_body = second_body | ({84{resteer_second[a]}} & resteer_word[85*a +: 84]);
    end
  end

  assign direct_word = {1'b1, direct_body};

  // INSERT PORT 0
  always_comb begin
    if (resteer_one) begin
      insert_word[83:0] = first_body;
      insert_ready[0]   = 1'b1;
    end else begin
      insert_word[83:0] = dispatch_word[83:0];
      insert_ready[0]   = dispatch_ready[0];
    end
  end

  assign insert_valid[0]  = resteer_one | take_one;
  assign insert_oldest[0] = resteer_one;

  // INSERT PORT 1
  always_comb begin
    if (resteer_two) begin
      insert_word[167:84] = second_body;
      insert_ready[1]     = 1'b1;
    end else if (resteer_one) begin
      insert_word[167:84] = dispatch_word[83:0];
      insert_ready[1]     = dispatch_ready[0];
    end else begin
      insert_word[167:84] = dispatch_word[167:84];
      insert_ready[1]     = dispatch_ready[1];
    end
  end

  assign insert_valid[1]  = resteer_two | (resteer_one & take_one) | take_two;
  assign insert_oldest[1] = resteer_two;

  // ENTRY CHOICE
  // Port 0 takes the lowest free entry and port 1 the highest, so both are found in parallel.
  assign insert_entry0 = free_entries & (~free_entries + 1'b1);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      free_reversed[e] = free_entries[DEPTH-1-e];
    end
  end

  assign highest_reversed = free_reversed & (~free_reversed + 1'b1);

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      insert_entry1[e] = highest_reversed[DEPTH-1-e];
    end
  end

  // CHECKS
  // The checks hold once reset has acted, since state is arbitrary before it.
  // This flop feeds only the checks, so synthesis drops it. It is a bit, which
  // starts at 0 in simulation from any start state, so only reset arms it. The
  // checks read its sampled value, since the edge that arms it still samples
  // the state from before reset.
  bit checks_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Re-steers never wait, so the reserve must leave an entry for each of them.
  assert property (@(posedge clk) disable iff (rst || !$sampled(checks_armed))
    (32'(resteer_one) + 32'(resteer_two) <= $countones(free_entries)));

  assert property (@(posedge clk) disable iff (rst || !$sampled(checks_armed))
    (32'(insert_valid[0]) + 32'(insert_valid[1]) <= $countones(free_entries)));

  assert property (@(posedge clk) disable iff (rst || !$sampled(checks_armed))
    (!(resteer_two && take_one) && !(resteer_one && take_two)));
endmodule
