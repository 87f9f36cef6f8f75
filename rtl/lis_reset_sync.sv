// Reset synchronizer with a distribution register and a test bypass.
module lis_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;
  logic reset_register;

  // No reset on these flops, since the kit has no scan flop with an
  // asynchronous reset. The chain fills with 0 within three edges of the port
  // going low, so the clock must run during reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    second_stage <= first_stage;
    reset_register <= ~second_stage;
  end

  assign rst = test_mode ? ~rst_n_async : reset_register;

endmodule
