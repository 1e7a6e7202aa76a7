// Clipmap level and page position of a quad (stage S2)
module vpt_lane_level
  import vpt_pkg::*;
(
  input  logic [4:0]         bit_length,
  input  logic [3:0]         bias,
  input  logic [COORD_W-1:0] x,
  input  logic [COORD_W-1:0] y,
  output logic [3:0]         level,
  output logic [6:0]         u,
  output logic [6:0]         v,
  output logic [5:0]         px,
  output logic [5:0]         py
);

  logic [3:0]  coarse;
  logic [4:0]  biased;
  logic [12:0] shifted_x;
  logic [12:0] shifted_y;

  // level from distance and bias, clamped to the last level
  assign coarse = (bit_length > 5'd12) ? 4'(bit_length - 5'd12) : 4'd0;
  assign biased = {1'b0, coarse} + {1'b0, bias};
  assign level = biased[4] ? 4'd15 : biased[3:0];

  // One shift per axis gives both the in-page texel and the page position.
  assign shifted_x = 13'(x >> level);
  assign shifted_y = 13'(y >> level);
  assign u = shifted_x[6:0];
  assign v = shifted_y[6:0];
  assign px = shifted_x[12:7];
  assign py = shifted_y[12:7];

endmodule
