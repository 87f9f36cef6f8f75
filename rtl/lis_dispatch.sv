// Dispatch input registers, dispatch pipe and buffer with wakeup snooping, and credit return.
module lis_dispatch (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [3:0]   dsp_valid,
  input  logic [27:0]  dsp_lqi,
  input  logic [183:0] dsp_pc,
  input  logic [19:0]  dsp_base_arch,
  input  logic [31:0]  dsp_base_tag,
  input  logic [3:0]   dsp_base_ready,
  input  logic [47:0]  dsp_disp,
  input  logic [31:0]  dsp_dst_tag,
  input  logic [7:0]   dsp_size,
  input  logic [3:0]   dsp_signed,
  input  logic [5:0]   wakeup_valid,
  input  logic [47:0]  wakeup_tag,
  output logic [3:0]   s1_valid,
  output logic [183:0] s1_pc,
  output logic [19:0]  s1_base_arch,
  output logic [47:0]  s1_disp,
  input  logic [7:0]   s2_bank,
  input  logic [183:0] s2_context,
  input  logic [7:0]   resteer_inserts,   // 4 x 2, re-steers inserted into each bank
  input  logic [7:0]   dispatch_limit,    // 4 x 2
  output logic [7:0]   dispatch_take,     // 4 x 2, candidates that enter each bank
  output logic [671:0] dispatch_word,     // bank b, candidate k at [168*b + 84*k +: 84]
  output logic [7:0]   dispatch_ready,    // bank b, candidate k at [2*b + k]
  output logic [2:0]   crd_count,
  output logic [2:0]   event_dispatched,
  output logic         event_buffer_full
);
  localparam int ENTRIES = 24;
  localparam int CREDITS = 24;

  function automatic logic tag_match(input logic [7:0] tag, input logic [5:0] valid, input logic [47:0] tags);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < 6; k++) begin
      hit = hit | (valid[k] & (tags[8*k +: 8] == tag));
    end
    return hit;
  endfunction

  // INPUT REGISTERS
  logic [3:0]   in_valid;
  logic [6:0]   in_lqi [4];
  logic [45:0]  in_pc [4];
  logic [4:0]   in_base_arch [4];
  logic [7:0]   in_base_tag [4];
  logic [3:0]   in_base_ready;
  logic [11:0]  in_disp [4];
  logic [7:0]   in_dst_tag [4];
  logic [1:0]   in_size [4];
  logic [3:0]   in_signed;
  logic [5:0]   in_tag_valid;
  logic [47:0]  in_tag;
  logic [3:0]   in_clk;

  // PIPE
  logic [3:0]   ready1;
  logic [3:0]   mid_valid;
  logic [37:0]  mid_fields [4];
  logic [3:0]   mid_ready;
  logic [3:0]   mid_clk;
  logic [3:0]   ready2;
  logic [1:0]   arrival_bank [4];
  logic [83:0]  arrival_word [4];

  // BUFFER
  logic [ENTRIES-1:0] buffer_valid;
  logic [ENTRIES-1:0] buffer_ready;
  logic [ENTRIES-1:0] buffer_new;
  logic [1:0]         buffer_bank [ENTRIES];
  logic [4:0]         buffer_place [ENTRIES];    // place among the buffered loads of its bank
  logic [83:0]        buffer_word [ENTRIES];
  logic [ENTRIES-1:0] buffer_clk;
  logic [4:0]         bank_count [4];

  // ALLOCATION
  logic [ENTRIES-1:0] free_rank [4];
  logic [ENTRIES-1:0] allocated [4];
  logic [ENTRIES-1:0] written;
  logic [3:0]         write_slot [ENTRIES];
  logic [4:0]         arrival_place [4];
  logic [4:0]         arrivals [4];
  logic [1:0]         same_before [4];
  logic [4:0]         staying [4];

  // INSERTS
  logic [1:0]         take [4];
  logic [1:0]         offered [4];
  logic [1:0]         room [4];
  logic [ENTRIES-1:0] candidate [4][2];
  logic [3:0]         due;
  logic [4:0]         credit_pending;
  logic [4:0]         credit_total;
  logic [2:0]         credit_out;

  // CYCLE 0: INPUT REGISTERS
  // Tags of the dispatch cycle are kept for the compare in the next cycle, since dispatch
  // arrives too late to meet them in its own cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid     <= '0;
      in_tag_valid <= '0;
    end else begin
      in_valid     <= dsp_valid;
      in_tag_valid <= wakeup_valid;
    end
    in_tag <= wakeup_tag;
  end

  for (genvar s = 0; s < 4; s++) begin : g_input
    logic [6:0]  lqi;
    logic [45:0] pc;
    logic [4:0]  base_arch;
    logic [7:0]  base_tag;
    logic        base_ready;
    logic [11:0] disp;
    logic [7:0]  dst_tag;
    logic [1:0]  size;
    logic        sign;

    lis_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (dsp_valid[s]),
      .test_enable (test_enable),
      .gated_clk   (in_clk[s])
    );

    always_ff @(posedge in_clk[s]) begin
      lqi        <= dsp_lqi[7*s +: 7];
      pc         <= dsp_pc[46*s +: 46];
      base_arch  <= dsp_base_arch[5*s +: 5];
      base_tag   <= dsp_base_tag[8*s +: 8];
      base_ready <= dsp_base_ready[s];
      disp       <= dsp_disp[12*s +: 12];
      dst_tag    <= dsp_dst_tag[8*s +: 8];
      size       <= dsp_size[2*s +: 2];
      sign       <= dsp_signed[s];
    end

    assign in_lqi[s]        = lqi;
    assign in_pc[s]         = pc;
    assign in_base_arch[s]  = base_arch;
    assign in_base_tag[s]   = base_tag;
    assign in_base_ready[s] = base_ready;
    assign in_disp[s]       = disp;
    assign in_dst_tag[s]    = dst_tag;
    assign in_size[s]       = size;
    assign in_signed[s]     = sign;

    assign s1_pc[46*s +: 46]       = in_pc[s];
    assign s1_base_arch[5*s +: 5]  = in_base_arch[s];
    assign s1_disp[12*s +: 12]     = in_disp[s];
  end

  assign s1_valid = in_valid;

  // CYCLE 1: PREDICTION READ AND FIRST WAKEUP
  for (genvar s = 0; s < 4; s++) begin : g_middle
    assign ready1[s] = in_base_ready[s]
                     | tag_match(in_base_tag[s], in_tag_valid, in_tag)
                     | tag_match(in_base_tag[s], wakeup_valid, wakeup_tag);

    logic [37:0] fields;
    logic        ready;

    lis_clock_gate u_middle_gate (
      .clk         (clk),
      .enable      (in_valid[s]),
      .test_enable (test_enable),
      .gated_clk   (mid_clk[s])
    );

    always_ff @(posedge mid_clk[s]) begin
      fields <= {in_signed[s], in_size[s], in_dst_tag[s], in_disp[s], in_base_tag[s], in_lqi[s]};
      ready  <= ready1[s];
    end

    assign mid_fields[s] = fields;
    assign mid_ready[s]  = ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid <= '0;
    end else begin
      mid_valid <= in_valid;
    end
  end

  // CYCLE 2: BANK CHOICE AND BUFFER WRITE
  // Every load spends its insert cycle in the buffer, so the buffer also serves as the
  // insert stage of the pipe.
  for (genvar s = 0; s < 4; s++) begin : g_arrival
    assign ready2[s]       = mid_ready[s] | tag_match(mid_fields[s][14:7], wakeup_valid, wakeup_tag);
    assign arrival_bank[s] = s2_bank[2*s +: 2];
    assign arrival_word[s] = {s2_context[46*s +: 46], mid_fields[s]};
  end

  // The valid slots take free entries in rank order: the two lowest, then the highest and the
  // one below it. Both ends are searched in parallel, and the ranks that are used are distinct
  // because the credits never let more loads arrive than entries are free.
  always_comb begin
    logic [ENTRIES-1:0] low;
    logic [ENTRIES-1:0] high;
    logic [ENTRIES-1:0] high_first;
    logic [ENTRIES-1:0] high_second;
    low = ~buffer_valid;
    for (int i = 0; i < ENTRIES; i++) begin
      high[i] = ~buffer_valid[ENTRIES-1-i];
    end
    free_rank[0] = low & (~low + 1'b1);
    low          = low & ~free_rank[0];
    free_rank[1] = low & (~low + 1'b1);
    high_first   = high & (~high + 1'b1);
    high         = high & ~high_first;
    high_second  = high & (~high + 1'b1);
    for (int i = 0; i < ENTRIES; i++) begin
      free_rank[2][i] = high_first[ENTRIES-1-i];
      free_rank[3][i] = high_second[ENTRIES-1-i];
    end
  end

  always_comb begin
    logic [1:0] rank;
    rank = '0;
    for (int s = 0; s < 4; s++) begin
      allocated[s] = mid_valid[s] ? free_rank[rank] : '0;
      rank         = rank + 2'(mid_valid[s]);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_write
    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign write_slot[i][s] = allocated[s][i];
    end
    assign written[i] = |write_slot[i];
  end

  // Each arrival goes behind the loads of its bank that stay in the buffer and the earlier
  // slots of its own group. The bank choice arrives late, so it only selects and adds.
  for (genvar s = 0; s < 4; s++) begin : g_place
    always_comb begin
      same_before[s] = '0;
      for (int earlier = 0; earlier < s; earlier++) begin
        same_before[s] = same_before[s] + 2'(mid_valid[earlier] & (arrival_bank[earlier] == arrival_bank[s]));
      end
    end

    assign arrival_place[s] = staying[arrival_bank[s]] + 5'(same_before[s]);
  end

  for (genvar b = 0; b < 4; b++) begin : g_arrivals
    assign staying[b]  = take[b] == 2'd2 ? bank_count[b] - 5'd2 : take[b] == 2'd1 ? bank_count[b] - 5'd1 : bank_count[b];
    assign arrivals[b] = 5'(mid_valid[0] & (arrival_bank[0] == 2'(b)))
                       + 5'(mid_valid[1] & (arrival_bank[1] == 2'(b)))
                       + 5'(mid_valid[2] & (arrival_bank[2] == 2'(b)))
                       + 5'(mid_valid[3] & (arrival_bank[3] == 2'(b)));
  end

  // CYCLE 3: CANDIDATES AND INSERTS
  // Each bank is offered its two oldest buffered loads, and takes what its re-steers and
  // the dispatch limit leave of its two inserts.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar k = 0; k < 2; k++) begin : g_candidate
      for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        assign candidate[b][k][i] = buffer_valid[i] & (buffer_bank[i] == 2'(b)) & (buffer_place[i] == 5'(k));
      end

      always_comb begin
        logic [83:0] word;
        word = '0;
        for (int i = 0; i < ENTRIES; i++) begin
          word = word | ({84{candidate[b][k][i]}} & buffer_word[i]);
        end
        dispatch_word[168*b + 84*k +: 84] = word;
      end

      assign dispatch_ready[2*b + k] = |(candidate[b][k] & buffer_ready);
    end

    assign offered[b] = bank_count[b] >= 5'd2 ? 2'd2 : bank_count[b][1:0];

    assign room[b] = 2'd2 - resteer_inserts[2*b +: 2];

    always_comb begin
      take[b] = offered[b];
      if (room[b] < take[b]) begin
        take[b] = room[b];
      end
      if (dispatch_limit[2*b +: 2] < take[b]) begin
        take[b] = dispatch_limit[2*b +: 2];
      end
    end

    assign dispatch_take[2*b +: 2] = take[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_count[b] <= '0;
      end else begin
        bank_count[b] <= staying[b] + arrivals[b];
      end
    end
  end

  // BUFFER ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_buffer
    logic [83:0] word;
    logic [1:0]  bank;
    logic [1:0]  leaving;
    logic        removed;
    logic [83:0] word_in;
    logic [1:0]  bank_in;
    logic [4:0]  place_in;
    logic        ready_in;

    always_comb begin
      word_in  = '0;
      bank_in  = '0;
      place_in = '0;
      ready_in = 1'b0;
      for (int s = 0; s < 4; s++) begin
        word_in  = word_in | ({84{write_slot[i][s]}} & arrival_word[s]);
        bank_in  = bank_in | ({2{write_slot[i][s]}} & arrival_bank[s]);
        place_in = place_in | ({5{write_slot[i][s]}} & arrival_place[s]);
        ready_in = ready_in | (write_slot[i][s] & ready2[s]);
      end
    end

    assign leaving = take[buffer_bank[i]];
    assign removed = buffer_valid[i] & (((buffer_place[i] == 5'd0) & (leaving != 2'd0)) | ((buffer_place[i] == 5'd1) & (leaving == 2'd2)));

    lis_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (written[i]),
      .test_enable (test_enable),
      .gated_clk   (buffer_clk[i])
    );

    always_ff @(posedge buffer_clk[i]) begin
      word <= word_in;
      bank <= bank_in;
    end

    assign buffer_word[i] = word;
    assign buffer_bank[i] = bank;

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_valid[i] <= 1'b0;
        buffer_new[i]   <= 1'b0;
      end else begin
        buffer_valid[i] <= written[i] | (buffer_valid[i] & ~removed);
        buffer_new[i]   <= written[i];
      end
      if (written[i]) begin
        buffer_place[i]   <= place_in;
        buffer_ready[i] <= ready_in;
      end else begin
        buffer_place[i]   <= buffer_place[i] - 5'(leaving);
        buffer_ready[i] <= buffer_ready[i] | tag_match(buffer_word[i][14:7], wakeup_valid, wakeup_tag);
      end
    end
  end

  // CREDITS
  // A credit falls due when its load enters a bank and leaves in the next cycle, at most
  // four a cycle. The counter starts full, so the whole pool is returned after reset.
  assign due          = 4'(take[0]) + 4'(take[1]) + 4'(take[2]) + 4'(take[3]);
  assign credit_total = credit_pending + 5'(due);
  assign credit_out   = credit_total >= 5'd4 ? 3'd4 : credit_total[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pending <= 5'(CREDITS);
      crd_count      <= '0;
    end else begin
      credit_pending <= credit_total - 5'(credit_out);
      crd_count      <= credit_out;
    end
  end

  // EVENTS
  assign event_dispatched = 3'(in_valid[0]) + 3'(in_valid[1]) + 3'(in_valid[2]) + 3'(in_valid[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_buffer_full <= 1'b0;
    end else begin
      event_buffer_full <= (&buffer_valid) & ~|buffer_new;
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
    ($countones(mid_valid) <= $countones(~buffer_valid)));

  assert property (@(posedge clk) disable iff (rst || !$sampled(checks_armed))
    ($countones(written) == $countones(mid_valid)));
endmodule
