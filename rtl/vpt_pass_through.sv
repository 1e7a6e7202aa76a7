// Color write bus pass-through, two core clocks from west to east
module vpt_pass_through (
  input  logic          clk,
  input  logic          test_en,
  input  logic          in_valid,
  input  logic [1023:0] in_data,
  output logic          out_valid,
  output logic [1023:0] out_data
);

  localparam int SLICES = 8;
  localparam int SLICE_W = 1024 / SLICES;

  logic west_valid;

  // The valid bits have no reset because a core reset must not drop color
  // writes in flight.
  always_ff @(posedge clk) begin
    west_valid <= in_valid;
    out_valid <= west_valid;
  end

  // One gate per slice keeps each gated net local to its part of the column.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic               west_clk;
    logic               east_clk;
    logic [SLICE_W-1:0] west_data;
    logic [SLICE_W-1:0] east_data;

    vpt_clock_gate u_west_gate (
      .clk     (clk),
      .enable  (in_valid),
      .test_en (test_en),
      .gclk    (west_clk)
    );

    always_ff @(posedge west_clk) begin
      west_data <= in_data[slice*SLICE_W +: SLICE_W];
    end

    vpt_clock_gate u_east_gate (
      .clk     (clk),
      .enable  (west_valid),
      .test_en (test_en),
      .gclk    (east_clk)
    );

    always_ff @(posedge east_clk) begin
      east_data <= west_data;
    end

    assign out_data[slice*SLICE_W +: SLICE_W] = east_data;
  end

endmodule
