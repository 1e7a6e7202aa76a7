// Clipmap level and page position of a quad (stage S3)
module vpt_lane_level
  import vpt_pkg::*;
(
  input  logic [3:0]          coarse,
  input  logic [3:0]          bias,
  input  logic [COORD_W-1:1]  x,
  input  logic [COORD_W-1:1]  y,
  output logic [3:0]          level,
  output logic [6:1]          u,
  output logic [6:1]          v,
  output logic [5:0]          px,
  output logic [5:0]          py
);

  logic [4:0]  biased;
  logic [12:1] shifted_x;
  logic [12:1] shifted_y;

  // bias, clamped to the last level
  assign biased = {1'b0, coarse} + {1'b0, bias};
  assign level = biased[4] ? 4'd15 : biased[3:0];

  // One shift per axis gives both the in-page texel and the page position.
  // Texel bit 0 selects a pixel inside the quad and takes no part in the address.
  assign shifted_x = 12'(x >> level);
  assign shifted_y = 12'(y >> level);
  assign u = shifted_x[6:1];
  assign v = shifted_y[6:1];
  assign px = shifted_x[12:7];
  assign py = shifted_y[12:7];

endmodule
