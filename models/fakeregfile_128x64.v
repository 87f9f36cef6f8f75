// Behavioural model of the 128x64 two-port register file macro.
module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output     [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input      [63:0] wdata_in;
  input      [6:0]  waddr_in;
  input             wen_in;
  input      [63:0] wmask_in;
  input             rclk;
  input             wclk;

  reg [63:0] mem [0:127];
  reg [63:0] read_word;

  // Port activity for the same-row check
  realtime   read_time;
  realtime   read_before;
  reg        read_known;
  reg [6:0]  read_row;
  integer    read_count;
  realtime   write_time;
  realtime   write_before;
  reg        write_known;
  reg [6:0]  write_row;
  integer    clash_count;
  reg        read_armed;
  reg        write_armed;

  initial begin
    read_time = 0.0;
    read_before = 0.0;
    read_known = 1'b0;
    read_count = 0;
    write_time = 0.0;
    write_before = 0.0;
    write_known = 1'b0;
    clash_count = -1;
    read_armed = 1'b0;
    write_armed = 1'b0;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    write_before = write_time;
    write_time = $realtime;
    write_known = wen_in === 1'b1 && ^waddr_in !== 1'bx;
    write_row = waddr_in;
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  always @(posedge rclk) begin
    read_before = read_time;
    read_time = $realtime;
    read_known = ren_in === 1'b1 && ^raddr_in !== 1'bx;
    read_row = raddr_in;
    if (ren_in) begin
      read_word <= mem[raddr_in];
      read_count = read_count + 1;
    end
  end

  // A read of the row written at the same edge gives unknown data until the next read.
  assign rdata_out = clash_count == read_count ? {64{1'bx}} : read_word;

  // SAME-ROW CHECK
  // The check waits for the falling edge of the read clock, when both ports have run whatever
  // their order at the rising edge. It reports only once both clock pins have been idle for
  // eight cycles together (16 high phases). Before the reset has acted the enables and
  // addresses are arbitrary, and in scan shift both clocks run in every cycle, so neither
  // case leaves such a gap.
  function idle_gap;
    input real gap;
    input real high;
    idle_gap = high > 0.0 && gap >= 16.0 * high;
  endfunction

  always @(negedge rclk) begin
    if (idle_gap(read_time - read_before, $realtime - read_time) &&
        idle_gap(read_time - (write_time < read_time ? write_time : write_before), $realtime - read_time))
      read_armed = 1'b1;
    if (read_known && write_known && write_time == read_time && write_row == read_row) begin
      clash_count = read_count;
      if (read_armed || write_armed)
        $error("%m: row %0d read and written at the same clock edge", read_row);
    end
  end

  always @(negedge wclk) begin
    if (idle_gap(write_time - write_before, $realtime - write_time) &&
        idle_gap(write_time - (read_time < write_time ? read_time : read_before), $realtime - write_time))
      write_armed = 1'b1;
  end

endmodule
