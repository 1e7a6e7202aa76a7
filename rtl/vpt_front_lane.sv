// One lane of the front end, from the input register to the page hash (S0 to S3)
module vpt_front_lane
  import vpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 accept,
  input  logic                 advance,
  input  view_cfg_t [VIEWS-1:0] views,

  input  logic                 in_valid,
  input  logic [COORD_W-1:0]   in_x,
  input  logic [COORD_W-1:0]   in_y,
  input  logic [VIEW_W-1:0]    in_view,
  input  logic [3:0]           in_coverage,
  input  logic [DEPTH_W-1:0]   in_depth,

  output logic                 busy,
  output logic                 s0_valid,
  output logic                 s3_valid,
  output logic [VPAGE_W-1:0]   s3_vpage,
  output logic [2:0]           s3_bank,
  output logic [7:0]           s3_index,
  output logic [7:0]           s3_tag,
  output logic [11:0]          s3_offset,
  output logic [3:0]           s3_coverage,
  output logic [DEPTH_W-1:0]   s3_depth
);

  logic                 s1_valid;
  logic                 s2_valid;

  logic [COORD_W-1:0]   s0_x;
  logic [COORD_W-1:0]   s0_y;
  logic [VIEW_W-1:0]    s0_view;
  logic [COORD_W-1:0]   s0_origin_x;
  logic [COORD_W-1:0]   s0_origin_y;
  logic [3:0]           s0_bias;
  logic [3:0]           s0_coverage;
  logic [DEPTH_W-1:0]   s0_depth;

  logic [4:0]           bit_length;
  logic [4:0]           s1_bit_length;
  logic [COORD_W-1:0]   s1_x;
  logic [COORD_W-1:0]   s1_y;
  logic [VIEW_W-1:0]    s1_view;
  logic [3:0]           s1_bias;
  logic [3:0]           s1_coverage;
  logic [DEPTH_W-1:0]   s1_depth;

  logic [3:0]           level;
  logic [6:0]           u;
  logic [6:0]           v;
  logic [5:0]           px;
  logic [5:0]           py;
  logic [3:0]           s2_level;
  logic [6:1]           s2_u;
  logic [6:1]           s2_v;
  logic [5:0]           s2_px;
  logic [5:0]           s2_py;
  logic [VIEW_W-1:0]    s2_view;
  logic [3:0]           s2_coverage;
  logic [DEPTH_W-1:0]   s2_depth;

  logic [VPAGE_W-1:0]   vpage;
  logic [2:0]           bank;
  logic [7:0]           index;
  logic [7:0]           tag;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      if (accept) begin
        s0_valid <= in_valid;
      end else if (advance) begin
        s0_valid <= 1'b0;
      end
      if (advance) begin
        s1_valid <= s0_valid;
        s2_valid <= s1_valid;
        s3_valid <= s2_valid;
      end
    end
  end

  assign busy = s0_valid | s1_valid | s2_valid | s3_valid;

  // S0 input register
  // The view's origin and bias are picked ahead of the register, where the
  // input budget has room, because S1 is full with the subtract and the
  // leading-zero count.
  vpt_stall_register #(
    .WIDTH (2*COORD_W + VIEW_W + 4 + DEPTH_W + 2*COORD_W + 4)
  ) u_s0 (
    .clk     (clk),
    .test_en (test_en),
    .enable  (accept & in_valid),
    .d       ({in_x, in_y, in_view, in_coverage, in_depth,
               views[in_view].origin_x, views[in_view].origin_y, views[in_view].bias}),
    .q       ({s0_x, s0_y, s0_view, s0_coverage, s0_depth,
               s0_origin_x, s0_origin_y, s0_bias})
  );

  // S1 distance
  vpt_lane_distance u_distance (
    .x          (s0_x),
    .y          (s0_y),
    .origin_x   (s0_origin_x),
    .origin_y   (s0_origin_y),
    .bit_length (bit_length)
  );

  vpt_stall_register #(
    .WIDTH (5 + 2*COORD_W + VIEW_W + 4 + 4 + DEPTH_W)
  ) u_s1 (
    .clk     (clk),
    .test_en (test_en),
    .enable  (advance & s0_valid),
    .d       ({bit_length, s0_x, s0_y, s0_view, s0_bias, s0_coverage, s0_depth}),
    .q       ({s1_bit_length, s1_x, s1_y, s1_view, s1_bias, s1_coverage, s1_depth})
  );

  // S2 level
  vpt_lane_level u_level (
    .bit_length (s1_bit_length),
    .bias       (s1_bias),
    .x          (s1_x),
    .y          (s1_y),
    .level      (level),
    .u          (u),
    .v          (v),
    .px         (px),
    .py         (py)
  );

  // Texel bit 0 selects a pixel inside the quad and takes no part in the address.
  vpt_stall_register #(
    .WIDTH (4 + 6 + 6 + 6 + 6 + VIEW_W + 4 + DEPTH_W)
  ) u_s2 (
    .clk     (clk),
    .test_en (test_en),
    .enable  (advance & s1_valid),
    .d       ({level, u[6:1], v[6:1], px, py, s1_view, s1_coverage, s1_depth}),
    .q       ({s2_level, s2_u, s2_v, s2_px, s2_py, s2_view, s2_coverage, s2_depth})
  );

  // S3 page
  vpt_page_hash u_hash (
    .view  (s2_view),
    .level (s2_level),
    .px    (s2_px),
    .py    (s2_py),
    .vpage (vpage),
    .bank  (bank),
    .index (index),
    .tag   (tag)
  );

  vpt_stall_register #(
    .WIDTH (VPAGE_W + 3 + 8 + 8 + 12 + 4 + DEPTH_W)
  ) u_s3 (
    .clk     (clk),
    .test_en (test_en),
    .enable  (advance & s2_valid),
    .d       ({vpage, bank, index, tag, s2_v[6:4], s2_u[6:4], s2_v[3:1], s2_u[3:1],
               s2_coverage, s2_depth}),
    .q       ({s3_vpage, s3_bank, s3_index, s3_tag, s3_offset, s3_coverage, s3_depth})
  );

endmodule
