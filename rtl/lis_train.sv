// Predictor updates chosen from the four AGU results of a cycle.
module lis_train (
  input  logic         clk,
  input  logic         rst,
  input  logic         predict_enable,
  input  logic [3:0]   result_valid,
  input  logic [39:0]  result_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [339:0] result_word,       // dispatch fields other than disp are not needed
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   st_write_valid,
  output logic [15:0]  st_write_index,
  output logic [63:0]  st_write_entry,
  output logic [3:0]   bv_write_valid,
  output logic [19:0]  bv_write_arch,
  output logic [39:0]  bv_write_value,
  output logic [2:0]   train_dropped
);

  localparam int PORTS = 4;
  localparam int WORD = 85;

  // Issue word fields
  localparam int DISP_LSB = 15;
  localparam int INDEX_LSB = 38;
  localparam int TAG_LSB = 46;
  localparam int HIT_BIT = 56;
  localparam int LAST_LSB = 57;
  localparam int STRIDE_LSB = 67;
  localparam int CONF_LSB = 77;
  localparam int ARCH_LSB = 79;
  localparam int REPLAY_BIT = 84;

  logic [PORTS-1:0]            take;
  logic [PORTS-1:0][9:0]       address;
  logic [PORTS-1:0][7:0]       index;
  logic [PORTS-1:0][4:0]       arch;
  logic [PORTS-1:0][9:0]       new_stride;
  logic [PORTS-1:0][1:0]       new_conf;
  logic [PORTS-1:0][31:0]      entry;
  logic [PORTS-1:0][9:0]       base_value;
  logic [PORTS-1:0]            base_keep;
  logic [1:0]                  half_valid;
  logic [1:0][7:0]             half_index;
  logic [1:0][31:0]            half_entry;
  logic [2:0]                  taken;
  logic [2:0]                  dropped;

  // NEW ENTRIES
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      take[p] = predict_enable & result_valid[p] & ~result_word[WORD*p+REPLAY_BIT];
      address[p] = result_addr[10*p +: 10];
      index[p] = result_word[WORD*p+INDEX_LSB +: 8];
      arch[p] = result_word[WORD*p+ARCH_LSB +: 5];
      new_stride[p] = address[p] - result_word[WORD*p+LAST_LSB +: 10];
      if (!result_word[WORD*p+HIT_BIT]) begin
        new_stride[p] = 10'd0;
        new_conf[p] = 2'd0;
      end else if (new_stride[p] != result_word[WORD*p+STRIDE_LSB +: 10]) begin
        new_conf[p] = 2'd0;
      end else if (result_word[WORD*p+CONF_LSB +: 2] == 2'd3) begin
        new_conf[p] = 2'd3;
      end else begin
        new_conf[p] = result_word[WORD*p+CONF_LSB +: 2] + 2'd1;
      end
      entry[p] = {new_conf[p], new_stride[p], address[p], result_word[WORD*p+TAG_LSB +: 10]};
      base_value[p] = address[p] - result_word[WORD*p+DISP_LSB +: 10];
    end
  end

  // STRIDE UPDATE PER HALF
  // Lowest port wins, so the loop runs from the highest port down.
  always_comb begin
    half_valid = 2'b00;
    half_index = '0;
    half_entry = '0;
    for (int p = PORTS-1; p >= 0; p--) begin
      if (take[p]) begin
        half_valid[index[p][7]] = 1'b1;
        half_index[index[p][7]] = index[p];
        half_entry[index[p][7]] = entry[p];
      end
    end
  end

  always_comb begin
    taken = 3'd0;
    for (int p = 0; p < PORTS; p++) begin
      taken = taken + 3'(take[p]);
    end
    dropped = taken - 3'(half_valid[0]) - 3'(half_valid[1]);
  end

  // BASE-VALUE UPDATES
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      base_keep[p] = take[p];
      for (int q = 0; q < p; q++) begin
        if (take[q] && arch[q] == arch[p]) begin
          base_keep[p] = 1'b0;
        end
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      st_write_valid <= 2'b00;
      bv_write_valid <= 4'b0000;
      train_dropped <= 3'd0;
    end else begin
      st_write_valid <= half_valid;
      bv_write_valid <= base_keep;
      train_dropped <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    st_write_index <= half_index;
    st_write_entry <= half_entry;
    bv_write_arch <= arch;
    bv_write_value <= base_value;
  end

endmodule
