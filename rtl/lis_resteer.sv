// AGU result registers under the banks and the re-steer choice of each bank.
module lis_resteer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [3:0]   agu_valid,
  input  logic [39:0]  agu_addr,
  input  logic [339:0] agu_word,
  output logic [3:0]   result_valid,      // non-replay results, for training and the reserve
  output logic [39:0]  result_addr,
  output logic [339:0] result_word,
  output logic [15:0]  resteer_direct,    // bank b at [4*b +: 4], port issued directly
  output logic [15:0]  resteer_first,     // port inserted first, as the oldest
  output logic [15:0]  resteer_second,    // port inserted second
  output logic [7:0]   resteer_inserts,   // bank b at [2*b +: 2], re-steers inserted, 0 to 2
  output logic [2:0]   event_resteered
);
  logic [3:0]  first_issue;
  logic [3:0]  moves;
  logic [3:0]  port_clk;
  logic [3:0]  port_resteered;
  logic [15:0] direct_next;
  logic [15:0] first_next;
  logic [15:0] second_next;
  logic [7:0]  inserts_next;

  // RESULT REGISTERS
  for (genvar a = 0; a < 4; a++) begin : g_port
    logic [9:0]  addr;
    logic [84:0] word;

    assign first_issue[a] = agu_valid[a] & ~agu_word[85*a + 84];
    assign moves[a]       = first_issue[a] & (agu_addr[10*a + 6 +: 2] != 2'(a));

    lis_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (first_issue[a]),
      .test_enable (test_enable),
      .gated_clk   (port_clk[a])
    );

    always_ff @(posedge port_clk[a]) begin
      addr <= agu_addr[10*a +: 10];
      word <= agu_word[85*a +: 85];
    end

    assign result_addr[10*a +: 10] = addr;
    assign result_word[85*a +: 85] = word;
  end

  // BANK COMPARE AND PORT CHOICE
  // Both are made ahead of the register, since the results arrive early in their cycle and
  // the next cycle carries the words to the far bank. Of the re-steers into one bank, the
  // lowest port is issued directly and the next two are inserted in port order.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0] request;
    logic [3:0] remaining;

    for (genvar a = 0; a < 4; a++) begin : g_request
      assign request[a] = moves[a] & (agu_addr[10*a + 6 +: 2] == 2'(b));
    end

    assign direct_next[4*b +: 4] = request & (~request + 4'd1);
    assign remaining             = request & ~direct_next[4*b +: 4];
    assign first_next[4*b +: 4]  = remaining & (~remaining + 4'd1);
    assign second_next[4*b +: 4] = remaining & ~first_next[4*b +: 4];
    assign inserts_next[2*b +: 2] = 2'(|first_next[4*b +: 4]) + 2'(|second_next[4*b +: 4]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid    <= '0;
      resteer_direct  <= '0;
      resteer_first   <= '0;
      resteer_second  <= '0;
      resteer_inserts <= '0;
      port_resteered  <= '0;
    end else begin
      result_valid    <= first_issue;
      resteer_direct  <= direct_next;
      resteer_first   <= first_next;
      resteer_second  <= second_next;
      resteer_inserts <= inserts_next;
      port_resteered  <= moves;
    end
  end

  // EVENTS
  assign event_resteered = 3'(port_resteered[0]) + 3'(port_resteered[1]) + 3'(port_resteered[2]) + 3'(port_resteered[3]);
endmodule
