// One bank sub-queue: entries, wakeup, age pick, payload macros and issue register.
module lis_bank #(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [5:0]   wakeup_valid,
  input  logic [47:0]  wakeup_tag,
  input  logic [3:0]   resteer_direct,    // AGU port issued directly, one-hot
  input  logic [3:0]   resteer_first,     // AGU port inserted first
  input  logic [3:0]   resteer_second,    // AGU port inserted second
  input  logic [339:0] resteer_word,
  input  logic [1:0]   dispatch_take,
  input  logic [167:0] dispatch_word,
  input  logic [1:0]   dispatch_ready,
  input  logic         issue_allowed,     // reserve lets a non-replay load issue
  output logic         issue_valid,
  output logic [84:0]  issue_word,
  output logic [5:0]   free_count,
  output logic         issued_normal,     // a non-replay load was selected last cycle
  output logic         normal_ready       // the pick is a non-replay load
);
  // ENTRY STATE
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_ready;
  logic [DEPTH-1:0] entry_replay;
  logic [DEPTH-1:0] entry_macro;      // payload macro holding the context
  logic [37:0]      entry_fields [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  // INSERT PORTS
  logic             direct_valid;
  logic [84:0]      direct_word;
  logic [1:0]       insert_valid;
  logic [1:0]       insert_oldest;
  logic [1:0]       insert_ready;
  logic [167:0]     insert_word;
  logic [DEPTH-1:0] insert_entry0;
  logic [DEPTH-1:0] insert_entry1;
  logic [DEPTH-1:0] written;
  logic [4:0]       write_index0;
  logic [4:0]       write_index1;

  // WAKEUP
  logic [DEPTH-1:0] wake_live;
  logic [DEPTH-1:0] wake_late;
  logic [5:0]       late_tag_valid;
  logic [47:0]      late_tag;
  logic [1:0]       late_insert_valid;
  logic [7:0]       late_base0;
  logic [7:0]       late_base1;
  logic [DEPTH-1:0] late_entry0;
  logic [DEPTH-1:0] late_entry1;
  logic             late_match0;
  logic             late_match1;

  // SELECT
  logic [DEPTH-1:0] request;
  logic [DEPTH-1:0] grant;
  logic             any_request;
  logic             any_replay;
  logic             issue_go;
  logic [4:0]       read_index;
  logic             read_enable0;
  logic             read_enable1;
  logic [45:0]      read_data0;
  logic [45:0]      read_data1;

  // ISSUE STAGE
  logic             select_go;
  logic             select_direct;
  logic [DEPTH-1:0] select_entry;
  logic             select_macro;
  logic [84:0]      direct_hold;
  logic             direct_clk;
  logic [37:0]      picked_fields;
  logic             picked_replay;
  logic [45:0]      picked_context;
  logic             issue_next_valid;
  logic [84:0]      issue_next_word;

  // FREE COUNT
  logic [5:0]       free_less2;
  logic [5:0]       free_less1;
  logic [5:0]       free_more1;
  logic [5:0]       free_next;

  function automatic logic tag_match(input logic [7:0] tag, input logic [5:0] valid, input logic [47:0] tags);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < 6; k++) begin
      hit = hit | (valid[k] & (tags[8*k +: 8] == tag));
    end
    return hit;
  endfunction

  function automatic logic [4:0] entry_index(input logic [DEPTH-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      index = index | ({5{onehot[e]}} & 5'(e));
    end
    return index;
  endfunction

  // INSERT ARBITRATION
  // Free entries are those invalid at the start of the cycle, so an entry freed by this
  // cycle's select is never written in the cycle in which its payload row is read.
  lis_steer #(
    .DEPTH (DEPTH)
  ) u_steer (
    .clk             (clk),
    .rst             (rst),
    .resteer_direct  (resteer_direct),
    .resteer_first   (resteer_first),
    .resteer_second  (resteer_second),
    .resteer_word    (resteer_word),
    .dispatch_take   (dispatch_take),
    .dispatch_word   (dispatch_word),
    .dispatch_ready  (dispatch_ready),
    .free_entries    (~entry_valid),
    .direct_valid    (direct_valid),
    .direct_word     (direct_word),
    .insert_valid    (insert_valid),
    .insert_oldest   (insert_oldest),
    .insert_ready    (insert_ready),
    .insert_word     (insert_word),
    .insert_entry0   (insert_entry0),
    .insert_entry1   (insert_entry1)
  );

  assign written      = (insert_entry0 & {DEPTH{insert_valid[0]}}) | (insert_entry1 & {DEPTH{insert_valid[1]}});
  assign write_index0 = entry_index(insert_entry0);
  assign write_index1 = entry_index(insert_entry1);

  // ENTRY FIELDS
  // An entry written through port 1 is never the lowest free entry, so the port is known early.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [37:0] fields;
    logic        replay;
    logic        macro;

    lis_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (written[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (insert_entry0[e]) begin
        fields <= insert_word[37:0];
        replay <= insert_oldest[0];
      end else begin
        fields <= insert_word[121:84];
        replay <= insert_oldest[1];
      end
      macro <= ~insert_entry0[e];
    end

    assign entry_fields[e] = fields;
    assign entry_replay[e] = replay;
    assign entry_macro[e]  = macro;

    assign wake_live[e] = tag_match(entry_fields[e][14:7], wakeup_valid, wakeup_tag);
    assign wake_late[e] = (late_entry0[e] & late_match0) | (late_entry1[e] & late_match1);

    always_ff @(posedge clk) begin
      if (written[e]) begin
        entry_ready[e] <= insert_entry0[e] ? insert_ready[0] : insert_ready[1];
      end else begin
        entry_ready[e] <= entry_ready[e] | wake_live[e] | wake_late[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= written | (entry_valid & ~(grant & {DEPTH{issue_go}}));
    end
  end

  // INSERT-CYCLE WAKEUP
  // An inserted load compares the tags of its insert cycle one cycle later, which keeps the
  // tag compare off the insert path.
  always_ff @(posedge clk) begin
    if (rst) begin
      late_tag_valid    <= '0;
      late_insert_valid <= '0;
    end else begin
      late_tag_valid    <= wakeup_valid;
      late_insert_valid <= insert_valid;
    end
    late_tag    <= wakeup_tag;
    late_base0  <= insert_word[14:7];
    late_base1  <= insert_word[98:91];
    late_entry0 <= insert_entry0;
    late_entry1 <= insert_entry1;
  end

  assign late_match0 = late_insert_valid[0] & tag_match(late_base0, late_tag_valid, late_tag);
  assign late_match1 = late_insert_valid[1] & tag_match(late_base1, late_tag_valid, late_tag);

  // SELECT
  // Replays are inserted as oldest and dispatched loads as youngest, so a ready replay is
  // always the pick and the reserve can be applied after the pick.
  assign request = entry_valid & entry_ready;

  lis_age_matrix #(
    .DEPTH (DEPTH)
  ) u_age (
    .clk           (clk),
    .test_enable   (test_enable),
    .request       (request),
    .insert_valid  (insert_valid),
    .insert_entry0 (insert_entry0),
    .insert_entry1 (insert_entry1),
    .insert_oldest (insert_oldest),
    .grant         (grant)
  );

  assign any_request  = |request;
  assign any_replay   = |(request & entry_replay);
  assign issue_go     = any_request & (any_replay | issue_allowed) & ~direct_valid;
  assign normal_ready = any_request & ~any_replay;
  assign read_index   = entry_index(grant);

  // A macro is read whenever it holds a ready entry, so that its clock gate does not wait
  // for the age pick. The pick's macro is always among them.
  assign read_enable0 = |(request & ~entry_macro);
  assign read_enable1 = |(request & entry_macro);

  // PAYLOAD MACROS
  lis_sram_2p_32x46 u_payload0 (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (read_enable0),
    .read_addr    (read_index),
    .read_data    (read_data0),
    .write_enable (insert_valid[0]),
    .write_addr   (write_index0),
    .write_data   (insert_word[83:38])
  );

  lis_sram_2p_32x46 u_payload1 (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (read_enable1),
    .read_addr    (read_index),
    .read_data    (read_data1),
    .write_enable (insert_valid[1]),
    .write_addr   (write_index1),
    .write_data   (insert_word[167:122])
  );

  // SELECT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      select_go     <= 1'b0;
      select_direct <= 1'b0;
      issued_normal <= 1'b0;
    end else begin
      select_go     <= issue_go;
      select_direct <= direct_valid;
      issued_normal <= issue_go & ~any_replay;
    end
    select_entry <= grant;
    select_macro <= |(grant & entry_macro);
  end

  lis_clock_gate u_direct_gate (
    .clk         (clk),
    .enable      (direct_valid),
    .test_enable (test_enable),
    .gated_clk   (direct_clk)
  );

  always_ff @(posedge direct_clk) begin
    direct_hold <= direct_word;
  end

  // ISSUE WORD
  always_comb begin
    picked_fields = '0;
    for (int e = 0; e < DEPTH; e++) begin
      picked_fields = picked_fields | ({38{select_entry[e]}} & entry_fields[e]);
    end
  end

  assign picked_replay    = |(select_entry & entry_replay);
  assign picked_context   = select_macro ? read_data1 : read_data0;
  assign issue_next_valid = select_direct | select_go;
  assign issue_next_word  = select_direct ? direct_hold : {picked_replay, picked_context, picked_fields};

  // ISSUE REGISTER
  // The word is 0 while no load issues. The register takes the ungated clock, because a
  // gated clock arrives later and the port's budget is short.
  always_ff @(posedge clk) begin
    if (rst || !issue_next_valid) begin
      issue_valid <= 1'b0;
      issue_word  <= '0;
    end else begin
      issue_valid <= 1'b1;
      issue_word  <= issue_next_word;
    end
  end

  // FREE ENTRIES
  // The four possible counts are formed from the register, and the late insert and issue
  // decisions only choose among them.
  assign free_less2 = free_count - 6'd2;
  assign free_less1 = free_count - 6'd1;
  assign free_more1 = free_count + 6'd1;

  always_comb begin
    case ({insert_valid, issue_go})
      3'b000:  free_next = free_count;
      3'b001:  free_next = free_more1;
      3'b010:  free_next = free_less1;
      3'b011:  free_next = free_count;
      3'b100:  free_next = free_less1;
      3'b101:  free_next = free_count;
      3'b110:  free_next = free_less2;
      default: free_next = free_less1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 6'(DEPTH);
    end else begin
      free_count <= free_next;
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

  assert property (@(posedge clk) disable iff (rst || !$sampled(checks_armed))
    (32'(free_count) == DEPTH - $countones(entry_valid)));

  assert property (@(posedge clk) disable iff (rst || !$sampled(checks_armed))
    (!any_replay || (|(grant & entry_replay))));
endmodule
