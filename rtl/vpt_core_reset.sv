// Core reset synchronizer
module vpt_core_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_next,
  output logic rst
);

  logic rst_sync;
  logic rst_q;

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

  // The wide reset tree hangs on its own flop, one clock after the
  // synchronizer, so the port gates can drop on the same edge from a
  // register of their own instead of waiting for the tree.
  always_ff @(posedge clk) begin
    rst_q <= rst_sync;
  end

  // Test mode holds the reset off, so capture clocks never clear the core and
  // the pin reaches only the synchronizer in every mode. A bypass mux here was
  // built with a redundant term that case analysis could not cut.
  assign rst_next = rst_sync & ~scan_mode;
  assign rst = rst_q & ~scan_mode;

endmodule
