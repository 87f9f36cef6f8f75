// Payload macro of a bank with its read and write clocks gated.
module lis_sram_2p_32x46 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data
);
  logic read_clk;
  logic write_clk;

  // CLOCK GATES
  lis_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  lis_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // MACRO
  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_addr),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );
endmodule
