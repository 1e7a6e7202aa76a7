// Distance of a quad from its view origin, as a bit length (stage S1)
module vpt_lane_distance
  import vpt_pkg::*;
(
  input  logic [COORD_W-1:0] x,
  input  logic [COORD_W-1:0] y,
  input  logic [COORD_W-1:0] origin_x,
  input  logic [COORD_W-1:0] origin_y,
  output logic [4:0]         bit_length
);

  logic [COORD_W:0]   forward_x;
  logic [COORD_W:0]   forward_y;
  logic [COORD_W-1:0] backward_x;
  logic [COORD_W-1:0] backward_y;
  logic [COORD_W-1:0] distance_x;
  logic [COORD_W-1:0] distance_y;
  logic [COORD_W-1:0] spread;
  logic [COORD_W:0]   covered;

  // magnitudes, both directions in parallel
  assign forward_x = {1'b0, x} - {1'b0, origin_x};
  assign forward_y = {1'b0, y} - {1'b0, origin_y};
  assign backward_x = origin_x - x;
  assign backward_y = origin_y - y;
  assign distance_x = forward_x[COORD_W] ? backward_x : forward_x[COORD_W-1:0];
  assign distance_y = forward_y[COORD_W] ? backward_y : forward_y[COORD_W-1:0];

  // The bit length of the OR equals the larger of the two bit lengths.
  assign spread = distance_x | distance_y;

  // covered[i] is set when any bit at or above i is set
  always_comb begin
    covered[COORD_W] = 1'b0;
    for (int i = COORD_W - 1; i >= 0; i--) begin
      covered[i] = covered[i+1] | spread[i];
    end
  end

  // encode the highest set bit
  always_comb begin
    bit_length = '0;
    for (int i = 0; i < COORD_W; i++) begin
      if (covered[i] && !covered[i+1]) begin
        bit_length = bit_length | 5'(i + 1);
      end
    end
  end

endmodule
