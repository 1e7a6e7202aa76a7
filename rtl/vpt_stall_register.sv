// Pipeline data register behind its own clock gate, or with a hold mux where GATED is 0
module vpt_stall_register #(
  parameter int WIDTH = 1,
  parameter bit GATED = 1
) (
  input  logic             clk,
  input  logic             test_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A clock gate is clocked well ahead of its registers, so an enable that comes late in the
  // clock, such as one from a port's ready, holds its register with a mux instead.
  if (GATED) begin : g_gated
    logic gated_clk;

    vpt_clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .test_en (test_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end else begin : g_held
    always_ff @(posedge clk) begin
      if (enable) begin
        q <= d;
      end
    end
  end

endmodule
