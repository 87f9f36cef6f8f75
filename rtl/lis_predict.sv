// Bank prediction from the stride-table replicas and the base-value table.
module lis_predict (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [3:0]   s1_valid,
  input  logic [183:0] s1_pc,
  input  logic [19:0]  s1_base_arch,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]  s1_disp,         // only bits 7:0 reach a bank choice
  // verilator lint_on UNUSEDSIGNAL
  input  logic         steer_enable,
  input  logic [1:0]   threshold,
  output logic [7:0]   s2_bank,
  output logic [183:0] s2_context,
  input  logic [1:0]   st_write_valid,
  input  logic [15:0]  st_write_index,
  input  logic [63:0]  st_write_entry,
  input  logic [3:0]   bv_write_valid,
  input  logic [19:0]  bv_write_arch,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  bv_write_value   // only bits 7:0 reach a bank choice
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int SLOTS = 4;
  localparam int REGISTERS = 32;

  // Entry fields in bits 31:0 of a stride-table row
  localparam int TAG_LSB = 0;
  localparam int LAST_LSB = 10;
  localparam int STRIDE_LSB = 20;
  localparam int CONF_LSB = 30;

  // TABLE STATE
  logic [255:0]                 entry_valid;
  logic [REGISTERS-1:0]         base_valid;
  logic [REGISTERS-1:0][7:0]    base_value;
  logic [REGISTERS-1:0]         base_clk;
  logic [REGISTERS-1:0]         base_write;
  logic [REGISTERS-1:0][7:0]    base_write_value;

  // CYCLE 1 SIGNALS
  logic [SLOTS-1:0][7:0]        read_index;
  logic [SLOTS-1:0][9:0]        read_tag;
  logic [SLOTS-1:0]             collide;
  logic [SLOTS-1:0]             read_low;
  logic [SLOTS-1:0]             read_high;
  logic [SLOTS-1:0][7:0]        base_sum;
  logic [SLOTS-1:0][31:0]       bypass_entry;
  logic [SLOTS-1:0][7:0]        bypass_sum;

  // CYCLE 2 REGISTERS
  logic [SLOTS-1:0][7:0]        index_q;
  logic [SLOTS-1:0][9:0]        tag_q;
  logic [SLOTS-1:0]             table_valid_q;
  logic [SLOTS-1:0]             use_low_q;
  logic [SLOTS-1:0]             use_high_q;
  logic [SLOTS-1:0]             use_bypass_q;
  logic [SLOTS-1:0]             bypass_hit_q;
  logic [SLOTS-1:0][1:0]        bypass_bank_q;
  logic [SLOTS-1:0][4:0]        base_arch_q;
  logic [SLOTS-1:0]             base_valid_q;
  logic [SLOTS-1:0][1:0]        base_bank_q;
  logic [1:0][31:0]             write_entry_q;
  logic                         steer_enable_q;
  logic [1:0]                   threshold_q;

  // CYCLE 2 SIGNALS
  // verilator lint_off UNUSEDSIGNAL
  logic [SLOTS-1:0][63:0]       low_data;     // bits 63:32 are never written
  logic [SLOTS-1:0][63:0]       high_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [SLOTS-1:0][31:0]       entry;
  logic [SLOTS-1:0]             hit;
  logic [SLOTS-1:0]             low_hit;
  logic [SLOTS-1:0]             high_hit;
  logic [SLOTS-1:0][7:0]        low_sum;
  logic [SLOTS-1:0][7:0]        high_sum;
  logic [SLOTS-1:0]             stride_choice;
  logic [SLOTS-1:0][1:0]        stride_bank;

  // INDEX, TAG AND COLLISION
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_index[s] = s1_pc[46*s +: 8] ^ s1_pc[46*s+8 +: 8];
      read_tag[s] = s1_pc[46*s+16 +: 10] ^ s1_pc[46*s+26 +: 10] ^ s1_pc[46*s+36 +: 10];
      collide[s] = 1'b0;
      for (int h = 0; h < 2; h++) begin
        collide[s] = collide[s] | (st_write_valid[h] & (st_write_index[8*h +: 8] == read_index[s]));
      end
      read_low[s] = s1_valid[s] & ~read_index[s][7] & ~collide[s];
      read_high[s] = s1_valid[s] & read_index[s][7] & ~collide[s];
    end
  end

  // BASE VALUE PLUS DISPLACEMENT
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      base_sum[s] = base_value[s1_base_arch[5*s +: 5]] + s1_disp[12*s +: 8];
    end
  end

  // BYPASS HIT AND SUM
  // The written entry is known in this cycle, so its tag compare and sum are
  // made here and kept off the macro data path.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      bypass_entry[s] = st_write_entry[32*read_index[s][7] +: 32];
      bypass_sum[s] = bypass_entry[s][LAST_LSB +: 8] + bypass_entry[s][STRIDE_LSB +: 8];
    end
  end

  // CYCLE 2 PIPELINE REGISTERS
  // A row written at the edge that would read it is not read from the macro.
  // The written entry is kept here and replaces the read data instead.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      index_q[s] <= read_index[s];
      tag_q[s] <= read_tag[s];
      table_valid_q[s] <= s1_valid[s] & (entry_valid[read_index[s]] | collide[s]);
      use_low_q[s] <= ~read_index[s][7] & ~collide[s];
      use_high_q[s] <= read_index[s][7] & ~collide[s];
      use_bypass_q[s] <= collide[s];
      bypass_hit_q[s] <= bypass_entry[s][TAG_LSB +: 10] == read_tag[s];
      bypass_bank_q[s] <= bypass_sum[s][7:6];
      base_arch_q[s] <= s1_base_arch[5*s +: 5];
      base_valid_q[s] <= s1_valid[s] & base_valid[s1_base_arch[5*s +: 5]];
      base_bank_q[s] <= base_sum[s][7:6];
    end
    for (int h = 0; h < 2; h++) begin
      if (st_write_valid[h]) begin
        write_entry_q[h] <= st_write_entry[32*h +: 32];
      end
    end
  end

  // Control copies sit here because the registers are at the far west end.
  always_ff @(posedge clk) begin
    steer_enable_q <= steer_enable;
    threshold_q <= threshold;
  end

  // STRIDE TABLE MACROS
  // Replica s serves slot s only. Macro pair member h holds the rows of
  // index bit 7 equal to h, and training port h writes that member.
  for (genvar s = 0; s < SLOTS; s++) begin : g_replica
    lis_sram_2p_128x64 u_low (
      .clk          (clk),
      .test_enable  (test_enable),
      .read_enable  (read_low[s]),
      .read_addr    (read_index[s][6:0]),
      .read_data    (low_data[s]),
      .write_enable (st_write_valid[0]),
      .write_addr   (st_write_index[6:0]),
      .write_data   ({32'd0, st_write_entry[31:0]})
    );

    lis_sram_2p_128x64 u_high (
      .clk          (clk),
      .test_enable  (test_enable),
      .read_enable  (read_high[s]),
      .read_addr    (read_index[s][6:0]),
      .read_data    (high_data[s]),
      .write_enable (st_write_valid[1]),
      .write_addr   (st_write_index[14:8]),
      .write_data   ({32'd0, st_write_entry[63:32]})
    );
  end

  // ENTRY VALID BITS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if ((st_write_valid[0] && st_write_index[7:0] == 8'(i)) ||
                   (st_write_valid[1] && st_write_index[15:8] == 8'(i))) begin
        entry_valid[i] <= 1'b1;
      end
    end
  end

  // BASE-VALUE TABLE
  // Training sends at most one update for each register in a cycle.
  always_comb begin
    for (int r = 0; r < REGISTERS; r++) begin
      base_write[r] = 1'b0;
      base_write_value[r] = 8'd0;
      for (int p = 0; p < 4; p++) begin
        if (bv_write_valid[p] && bv_write_arch[5*p +: 5] == 5'(r)) begin
          base_write[r] = 1'b1;
          base_write_value[r] = base_write_value[r] | bv_write_value[10*p +: 8];
        end
      end
    end
  end

  for (genvar r = 0; r < REGISTERS; r++) begin : g_base
    lis_clock_gate u_gate (
      .clk         (clk),
      .enable      (base_write[r] | rst),
      .test_enable (test_enable),
      .gated_clk   (base_clk[r])
    );

    logic       valid_bit;
    logic [7:0] value_bits;

    always_ff @(posedge base_clk[r]) begin
      if (rst) begin
        valid_bit <= 1'b0;
      end else if (base_write[r]) begin
        valid_bit <= 1'b1;
        value_bits <= base_write_value[r];
      end
    end

    assign base_valid[r] = valid_bit;
    assign base_value[r] = value_bits;
  end

  // CYCLE 2 HIT AND STRIDE BANK
  // Each macro's data is compared and summed before the select, so that the
  // select is the last step before the bank choice.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      low_hit[s] = low_data[s][TAG_LSB +: 10] == tag_q[s];
      high_hit[s] = high_data[s][TAG_LSB +: 10] == tag_q[s];
      low_sum[s] = low_data[s][LAST_LSB +: 8] + low_data[s][STRIDE_LSB +: 8];
      high_sum[s] = high_data[s][LAST_LSB +: 8] + high_data[s][STRIDE_LSB +: 8];
      entry[s] = ({32{use_low_q[s]}} & low_data[s][31:0]) |
                 ({32{use_high_q[s]}} & high_data[s][31:0]) |
                 ({32{use_bypass_q[s]}} & write_entry_q[index_q[s][7]]);
      hit[s] = table_valid_q[s] &
               ((use_low_q[s] & low_hit[s]) | (use_high_q[s] & high_hit[s]) | (use_bypass_q[s] & bypass_hit_q[s]));
      stride_choice[s] = hit[s] && entry[s][CONF_LSB +: 2] >= threshold_q;
      stride_bank[s] = ({2{use_low_q[s]}} & low_sum[s][7:6]) |
                       ({2{use_high_q[s]}} & high_sum[s][7:6]) |
                       ({2{use_bypass_q[s]}} & bypass_bank_q[s]);
    end
  end

  // BANK CHOICE
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!steer_enable_q) begin
        s2_bank[2*s +: 2] = 2'(s);
      end else if (stride_choice[s]) begin
        s2_bank[2*s +: 2] = stride_bank[s];
      end else if (base_valid_q[s]) begin
        s2_bank[2*s +: 2] = base_bank_q[s];
      end else begin
        s2_bank[2*s +: 2] = 2'(s);
      end
    end
  end

  // TRAINING CONTEXT
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      s2_context[46*s +: 8] = index_q[s];
      s2_context[46*s+8 +: 10] = tag_q[s];
      s2_context[46*s+18] = hit[s];
      s2_context[46*s+19 +: 10] = {10{hit[s]}} & entry[s][LAST_LSB +: 10];
      s2_context[46*s+29 +: 10] = {10{hit[s]}} & entry[s][STRIDE_LSB +: 10];
      s2_context[46*s+39 +: 2] = {2{hit[s]}} & entry[s][CONF_LSB +: 2];
      s2_context[46*s+41 +: 5] = base_arch_q[s];
    end
  end

endmodule
