// Register-ring station and its side of the crossing to the registers.
module lis_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_kind,
  input  logic [6:0]  ring_in_station,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_kind,
  output logic [6:0]  ring_out_station,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        core_reset_async,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_data,
  input  logic        acknowledge_async,
  input  logic        reply_error,
  input  logic [31:0] reply_data
);

  // Message kinds
  localparam logic [1:0] KIND_REPLY = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT,
    REPLY
  } state_t;

  state_t      state;
  logic        core_in_reset;
  logic        acknowledge;
  logic        claim;
  logic        forward;
  logic        held_error;

  // SYNCHRONIZERS
  // Both are kept out of the ring reset so that they show the true levels
  // of the other domain from the first cycle after it.
  lis_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (core_reset_async),
    .sync_out (core_in_reset)
  );

  lis_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (acknowledge_async),
    .sync_out (acknowledge)
  );

  // ARRIVING MESSAGE
  assign claim = ring_in_valid && !ring_in_kind[1] && ring_in_station == 7'd0;
  assign forward = ring_in_valid && !claim;

  // OUTPUT REGISTER
  // A forwarded message goes first, and a waiting reply takes the next free cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_kind <= 2'd0;
      ring_out_station <= 7'd0;
      ring_out_addr <= 8'd0;
      ring_out_data <= 32'd0;
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_kind <= ring_in_kind;
      ring_out_station <= ring_in_kind[1] ? ring_in_station : ring_in_station - 7'd1;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end else if (state == REPLY) begin
      ring_out_valid <= 1'b1;
      ring_out_kind <= held_error ? KIND_ERROR : KIND_REPLY;
      ring_out_station <= 7'd0;
      ring_out_addr <= request_addr;
      ring_out_data <= request_data;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // HELD REQUEST
  // A request waits in HOLD until the acknowledge of the last one has fallen,
  // and a request that arrives while one is held is dropped. The data register
  // carries the write data out and the reply data back.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (claim) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (core_in_reset) begin
            state <= REPLY;
          end else if (!acknowledge) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge || core_in_reset) begin
            state <= REPLY;
            request <= 1'b0;
          end
        end
        default: begin
          if (!forward) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && claim) begin
      request_write <= ring_in_kind[0];
      request_addr <= ring_in_addr;
      request_data <= ring_in_data;
    end else if (state == WAIT && acknowledge) begin
      request_data <= reply_data;
    end
  end

  // A core reset while the request waits abandons it with an error reply.
  always_ff @(posedge clk) begin
    if (state == WAIT && acknowledge) begin
      held_error <= reply_error;
    end else if (state == HOLD || state == WAIT) begin
      held_error <= 1'b1;
    end
  end

endmodule
