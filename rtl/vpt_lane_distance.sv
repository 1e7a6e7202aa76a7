// Distance of a quad from its view origin, as the level before the bias (stage S2)
module vpt_lane_distance
  import vpt_pkg::*;
(
  input  logic [COORD_W-1:12] x,
  input  logic [COORD_W-1:12] y,
  input  logic [COORD_W-1:12] origin_x,
  input  logic [COORD_W-1:12] origin_y,
  input  logic                below_x,
  input  logic                above_x,
  input  logic                below_y,
  input  logic                above_y,
  output logic [3:0]          coarse
);

  logic [COORD_W-12:0]  forward_x;
  logic [COORD_W-12:0]  forward_y;
  logic [COORD_W-13:0]  backward_x;
  logic [COORD_W-13:0]  backward_y;
  logic [3:0][3:0]      candidate;

  // Synthesis maps a plain subtract here to a ripple of majority cells, which
  // does not fit the clock, so the carry is built as a prefix tree. The result
  // is the difference with its sign (the borrow out) on top.
  function automatic logic [COORD_W-12:0] subtract(input logic [COORD_W-13:0] a,
                                                   input logic [COORD_W-13:0] b,
                                                   input logic borrow);
    logic [COORD_W-13:0] half;
    logic [COORD_W-12:0] carry;
    logic [COORD_W-12:0] pass;
    half = a ^ ~b;
    carry = {a & ~b, ~borrow};
    pass = {half, 1'b0};
    for (int span = 1; span <= COORD_W - 12; span = span * 2) begin
      for (int i = COORD_W - 12; i >= span; i--) begin
        carry[i] = carry[i] | (pass[i] & carry[i-span]);
        pass[i] = pass[i] & pass[i-span];
      end
    end
    return {~carry[COORD_W-12], half ^ carry[COORD_W-13:0]};
  endfunction

  // Magnitudes above bit 12, both directions in parallel. The low 12 bits
  // enter only as a borrow: below means the low part of the position is under
  // the origin's, above means it is over it.
  assign forward_x = subtract(x, origin_x, below_x);
  assign forward_y = subtract(y, origin_y, below_y);
  assign backward_x = (COORD_W-12)'(subtract(origin_x, x, above_x));
  assign backward_y = (COORD_W-12)'(subtract(origin_y, y, above_y));

  // The bit length of the OR of both magnitudes equals the larger of their bit
  // lengths. Distances below 4,096 texels stay at level 0, so the bit length
  // above bit 12 is the level before the bias. Each pairing of the directions
  // is encoded, and the signs pick one afterwards, which keeps their fanout
  // off the encoders.
  function automatic logic [3:0] bit_length(input logic [COORD_W-13:0] value);
    bit_length = '0;
    for (int i = 0; i < COORD_W - 12; i++) begin
      if (value[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  endfunction

  assign candidate[0] = bit_length(forward_x[COORD_W-13:0] | forward_y[COORD_W-13:0]);
  assign candidate[1] = bit_length(backward_x | forward_y[COORD_W-13:0]);
  assign candidate[2] = bit_length(forward_x[COORD_W-13:0] | backward_y);
  assign candidate[3] = bit_length(backward_x | backward_y);
  assign coarse = candidate[{forward_y[COORD_W-12], forward_x[COORD_W-12]}];

endmodule
