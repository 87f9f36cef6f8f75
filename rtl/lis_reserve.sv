// Free-entry reserve for re-steers and the dispatch floor of each bank.
module lis_reserve #(
  parameter int FLOOR = 21   // free entries that dispatch leaves in a bank
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [23:0] free_count,      // 4 x 6, free entries of each bank
  input  logic [3:0]  issued_normal,   // non-replay loads selected last cycle, by bank
  input  logic [3:0]  taken_normal,    // non-replay AGU results taken this cycle, by port
  input  logic [3:0]  normal_ready,    // the pick of each bank is a non-replay load
  output logic [7:0]  dispatch_limit,  // 4 x 2, dispatch inserts allowed this cycle
  output logic [3:0]  issue_allowed,
  output logic        event_reserve_stall
);
  // PENDING LOADS
  // Bank c counts every non-replay load selected by another bank whose AGU result has not
  // been taken. Loads selected last cycle are added from their registered event.
  logic [5:0]        pending [4];
  logic [5:0]        pending_now [4];
  logic [5:0]        pending_next [4];
  logic [1:0]        others_issued [4];
  logic [1:0]        others_taken [4];
  logic signed [7:0] difference [4];
  logic [5:0]        at_least [4];       // free minus pending is at least 3 + j
  logic signed [7:0] above_floor [4];
  logic [1:0]        slack_limit [4];
  logic [1:0]        floor_limit [4];
  logic [3:0]        room;

  // CHECK ENABLE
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

  for (genvar c = 0; c < 4; c++) begin : g_bank
    always_comb begin
      others_issued[c] = '0;
      others_taken[c]  = '0;
      for (int a = 0; a < 4; a++) begin
        if (a != c) begin
          others_issued[c] = others_issued[c] + 2'(issued_normal[a]);
          others_taken[c]  = others_taken[c] + 2'(taken_normal[a]);
        end
      end
    end

    assign pending_now[c]  = pending[c] + 6'(others_issued[c]);
    assign pending_next[c] = pending_now[c] - 6'(others_taken[c]);

    always_ff @(posedge clk) begin
      if (rst) begin
        pending[c] <= '0;
      end else begin
        pending[c] <= pending_next[c];
      end
    end

    // ROOM
    // The other three banks may each select a non-replay load in this cycle, so room is
    // counted for three more loads than are pending. The compares are made on the registered
    // counts for each number of loads selected last cycle, which then only chooses.
    assign difference[c] = $signed({2'b00, free_count[6*c +: 6]}) - $signed({2'b00, pending[c]});

    for (genvar j = 0; j < 6; j++) begin : g_threshold
      assign at_least[c][j] = difference[c] >= $signed(8'(3 + j));
    end

    assign room[c]        = at_least[c][3'(others_issued[c])];
    assign slack_limit[c] = at_least[c][others_issued[c] + 3'd2] ? 2'd2 : at_least[c][others_issued[c] + 3'd1] ? 2'd1 : 2'd0;
    assign above_floor[c] = $signed({2'b00, free_count[6*c +: 6]}) - $signed(8'(FLOOR));
    assign floor_limit[c] = above_floor[c] >= 2 ? 2'd2 : above_floor[c] == 1 ? 2'd1 : 2'd0;

    // DISPATCH LIMIT
    // The slack term only binds when the load pipe takes longer than three cycles.
    assign dispatch_limit[2*c +: 2] = slack_limit[c] < floor_limit[c] ? slack_limit[c] : floor_limit[c];

    // CHECKS
    assert property (@(posedge clk) disable iff (rst || !$sampled(checks_armed))
      (pending_now[c] >= 6'(others_taken[c])));
  end

  // ISSUE PERMISSION
  for (genvar a = 0; a < 4; a++) begin : g_issue
    assign issue_allowed[a] = &(room | (4'b0001 << a));
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      event_reserve_stall <= 1'b0;
    end else begin
      event_reserve_stall <= |(normal_ready & ~issue_allowed);
    end
  end
endmodule
