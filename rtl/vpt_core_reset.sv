// Core reset synchronizer
module vpt_core_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic rst_sync;

  // Both edges of the reset pass through the two flops, which have no reset
  // of their own. The output is then ordinary data timed on the core clock.
  vpt_sync2 #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n_in),
    .q   (rst_sync)
  );

  // test bypass
  assign rst = scan_mode ? ~rst_n_in : rst_sync;

endmodule
