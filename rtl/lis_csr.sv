// Control registers and event counters behind the ring crossing.
module lis_csr (
  input  logic        clk,
  input  logic        rst,
  input  logic        request_async,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        reply_error,
  output logic [31:0] reply_data,
  output logic        predict_enable,
  output logic        steer_enable,
  output logic [1:0]  threshold,
  input  logic [2:0]  event_dispatched,
  input  logic [3:0]  event_issued,
  input  logic [2:0]  event_resteered,
  input  logic [2:0]  event_train_dropped,
  input  logic        event_buffer_full,
  input  logic        event_reserve_stall
);

  localparam int COUNTERS = 9;

  // Register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h02;
  localparam logic [7:0] ADDR_COUNTER = 8'h10;   // first of the counters

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t                      state;
  logic                        request_sync;
  logic                        armed;
  logic                        access_stale;
  logic                        access_write;
  logic [7:0]                  access_addr;
  logic [31:0]                 access_data;
  logic                        counter_addr;
  logic                        known_addr;
  logic                        access_error;
  logic                        register_write;
  logic [31:0]                 read_value;
  logic                        snapshot;
  logic                        snapshot_clear;
  logic [COUNTERS-1:0][2:0]    events;
  logic [COUNTERS-1:0][31:0]   counter;
  logic [COUNTERS-1:0][31:0]   counter_snapshot;

  // REQUEST SYNCHRONIZER
  // This synchronizer is kept out of reset so that it shows the true request
  // level as soon as the core reset ends. A request that is still high from
  // before the reset is then not mistaken for a new one.
  lis_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (request_async),
    .sync_out (request_sync)
  );

  // HANDSHAKE
  // A request that is still high when the core reset ends may have been
  // carried out before the reset. It is answered with an error and no write,
  // so that it is neither repeated nor left waiting.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | ~request_sync;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= ACKNOWLEDGE;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Address and data are stable while the request is high, and are captured
  // here once the synchronized request has risen.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      access_stale <= ~armed;
      access_write <= request_write;
      access_addr <= request_addr;
      access_data <= request_data;
    end
  end

  // DECODE
  always_comb begin
    counter_addr = access_addr >= ADDR_COUNTER && access_addr < ADDR_COUNTER + 8'(COUNTERS);
    known_addr = counter_addr || access_addr == ADDR_CTRL || access_addr == ADDR_THRESHOLD ||
                 access_addr == ADDR_SNAPSHOT;
    access_error = access_stale || !known_addr || (access_write && counter_addr);
    register_write = state == ACCESS && access_write && !access_stale;
    snapshot = register_write && access_addr == ADDR_SNAPSHOT;
    snapshot_clear = snapshot && access_data[0];
  end

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDR_CTRL: read_value = {30'd0, steer_enable, predict_enable};
      ADDR_THRESHOLD: read_value = {30'd0, threshold};
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (access_addr == ADDR_COUNTER + 8'(c)) begin
            read_value = counter_snapshot[c];
          end
        end
      end
    endcase
  end

  // REPLY
  // The reply is not reset. It stays stable while the station may still be
  // sampling it after a core reset has dropped the acknowledge.
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      reply_error <= access_error;
      reply_data <= (access_write || access_error) ? access_data : read_value;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      predict_enable <= 1'b1;
      steer_enable <= 1'b1;
      threshold <= 2'd2;
    end else if (register_write) begin
      if (access_addr == ADDR_CTRL) begin
        predict_enable <= access_data[0];
        steer_enable <= access_data[1];
      end
      if (access_addr == ADDR_THRESHOLD) begin
        threshold <= access_data[1:0];
      end
    end
  end

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events[0] <= event_dispatched;
      for (int b = 0; b < 4; b++) begin
        events[1+b] <= {2'd0, event_issued[b]};
      end
      events[5] <= event_resteered;
      events[6] <= event_train_dropped;
      events[7] <= {2'd0, event_buffer_full};
      events[8] <= {2'd0, event_reserve_stall};
    end
  end

  // COUNTERS AND SNAPSHOTS
  // A snapshot takes the count before this cycle's events, and a clear
  // restarts the count at them, so no event is lost.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (rst) begin
        counter[c] <= 32'd0;
      end else if (snapshot_clear) begin
        counter[c] <= 32'(events[c]);
      end else if (events[c] != 3'd0) begin
        counter[c] <= counter[c] + 32'(events[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (rst) begin
        counter_snapshot[c] <= 32'd0;
      end else if (snapshot) begin
        counter_snapshot[c] <= counter[c];
      end
    end
  end

endmodule
