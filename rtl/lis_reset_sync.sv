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
  logic reset_request;
  logic bypass_reset;

  // No reset on these flops, since the kit has no scan flop with an
  // asynchronous reset. The chain fills with 0 within three edges of the port
  // going low, so the clock must run during reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    second_stage <= first_stage;
    reset_register <= ~second_stage;
  end

  // BYPASS
  // The bypass term sits in one kit cell, so that synthesis cannot merge the
  // raw port into the gates that read the reset. With test_mode at 0 the
  // cell's output is constant and the port ends there.
  assign reset_request = ~rst_n_async;

  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (reset_request),
    .Y (bypass_reset)
  );

  assign rst = bypass_reset | (~test_mode & reset_register);

endmodule
