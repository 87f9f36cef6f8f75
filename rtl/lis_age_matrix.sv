// Age matrix of one sub-queue: oldest-request pick with two insert ports.
module lis_age_matrix #(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic [DEPTH-1:0] request,
  input  logic [1:0]       insert_valid,
  input  logic [DEPTH-1:0] insert_entry0,
  input  logic [DEPTH-1:0] insert_entry1,
  input  logic [1:0]       insert_oldest,   // inserted as older than every entry
  output logic [DEPTH-1:0] grant
);
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // Bit (i, j) with i < j is set when entry j is older than entry i.
  logic [PAIRS-1:0] order;
  logic [PAIRS-1:0] order_next;
  logic             matrix_clk;

  logic [DEPTH-1:0] inserted;
  logic [DEPTH-1:0] inserted_oldest;
  logic [DEPTH-1:0] on_port0;
  logic [DEPTH-1:0] older [DEPTH];

  // INSERT PORTS PER ENTRY
  assign on_port0        = insert_entry0 & {DEPTH{insert_valid[0]}};
  assign inserted        = on_port0 | (insert_entry1 & {DEPTH{insert_valid[1]}});
  assign inserted_oldest = (on_port0 & {DEPTH{insert_oldest[0]}})
                         | (insert_entry1 & {DEPTH{insert_valid[1] & insert_oldest[1]}});

  // PAIR UPDATE AND RELATIONS
  // Of two entries inserted together, port 0 holds the older one.
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      localparam int P = i * DEPTH - i * (i + 1) / 2 + (j - i - 1);

      always_comb begin
        if (inserted[i] && inserted[j]) begin
          order_next[P] = on_port0[j];
        end else if (inserted[i]) begin
          order_next[P] = ~inserted_oldest[i];
        end else if (inserted[j]) begin
          order_next[P] = inserted_oldest[j];
        end else begin
          order_next[P] = order[P];
        end
      end

      assign older[i][j] = order[P];
      assign older[j][i] = ~order[P];
    end
  end

  // STORAGE
  lis_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (|insert_valid),
    .test_enable (test_enable),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    order <= order_next;
  end

  // PICK
  for (genvar i = 0; i < DEPTH; i++) begin : g_grant
    assign grant[i] = request[i] & ~|(request & older[i]);
  end
endmodule
