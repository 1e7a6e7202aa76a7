// Pipeline data register behind its own clock gate
module vpt_stall_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             test_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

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

endmodule
