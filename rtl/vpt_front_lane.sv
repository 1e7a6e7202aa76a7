// One lane of the front end, from the input register to the page hash (S0 to S3)
//
// S0 holds the port pins. S1 picks the view's origin and forms the borrows of
// the low 12 bits, S2 subtracts above bit 12 and encodes the distance as the
// level before the bias, and S3 adds the bias, shifts to the level and hashes
// the page.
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
  logic [3:0]           s0_coverage;
  logic [DEPTH_W-1:0]   s0_depth;

  logic [COORD_W-1:0]   origin_x;
  logic [COORD_W-1:0]   origin_y;
  logic                 below_x;
  logic                 above_x;
  logic                 below_y;
  logic                 above_y;
  logic [COORD_W-1:12]  s1_origin_x;
  logic [COORD_W-1:12]  s1_origin_y;
  logic                 s1_below_x;
  logic                 s1_above_x;
  logic                 s1_below_y;
  logic                 s1_above_y;
  logic [COORD_W-1:1]   s1_x;
  logic [COORD_W-1:1]   s1_y;
  logic [VIEW_W-1:0]    s1_view;
  logic [3:0]           s1_coverage;
  logic [DEPTH_W-1:0]   s1_depth;

  logic [3:0]           coarse;
  logic [3:0]           s2_coarse;
  logic [3:0]           s2_bias;
  logic [COORD_W-1:1]   s2_x;
  logic [COORD_W-1:1]   s2_y;
  logic [VIEW_W-1:0]    s2_view;
  logic [3:0]           s2_coverage;
  logic [DEPTH_W-1:0]   s2_depth;

  logic [3:0]           level;
  logic [6:1]           u;
  logic [6:1]           v;
  logic [5:0]           px;
  logic [5:0]           py;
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
  vpt_stall_register #(
    .WIDTH (2*COORD_W + VIEW_W + 4 + DEPTH_W)
  ) u_s0 (
    .clk     (clk),
    .test_en (test_en),
    .enable  (accept & in_valid),
    .d       ({in_x, in_y, in_view, in_coverage, in_depth}),
    .q       ({s0_x, s0_y, s0_view, s0_coverage, s0_depth})
  );

  // S1 origin
  // The view's origin select fills most of the clock, so only the borrows of
  // the low 12 bits are formed here and the subtract above them waits for S2.
  assign origin_x = views[s0_view].origin_x;
  assign origin_y = views[s0_view].origin_y;
  assign below_x = s0_x[11:0] < origin_x[11:0];
  assign above_x = origin_x[11:0] < s0_x[11:0];
  assign below_y = s0_y[11:0] < origin_y[11:0];
  assign above_y = origin_y[11:0] < s0_y[11:0];

  // Texel bit 0 takes no part in the address and is dropped here.
  vpt_stall_register #(
    .WIDTH (2*(COORD_W - 12) + 4 + 2*(COORD_W - 1) + VIEW_W + 4 + DEPTH_W)
  ) u_s1 (
    .clk     (clk),
    .test_en (test_en),
    .enable  (advance & s0_valid),
    .d       ({origin_x[COORD_W-1:12], origin_y[COORD_W-1:12], below_x, above_x, below_y, above_y,
               s0_x[COORD_W-1:1], s0_y[COORD_W-1:1], s0_view, s0_coverage, s0_depth}),
    .q       ({s1_origin_x, s1_origin_y, s1_below_x, s1_above_x, s1_below_y, s1_above_y,
               s1_x, s1_y, s1_view, s1_coverage, s1_depth})
  );

  // S2 distance
  vpt_lane_distance u_distance (
    .x        (s1_x[COORD_W-1:12]),
    .y        (s1_y[COORD_W-1:12]),
    .origin_x (s1_origin_x),
    .origin_y (s1_origin_y),
    .below_x  (s1_below_x),
    .above_x  (s1_above_x),
    .below_y  (s1_below_y),
    .above_y  (s1_above_y),
    .coarse   (coarse)
  );

  // The bias is picked here, beside the subtract, to keep its select out of S3.
  vpt_stall_register #(
    .WIDTH (4 + 4 + 2*(COORD_W - 1) + VIEW_W + 4 + DEPTH_W)
  ) u_s2 (
    .clk     (clk),
    .test_en (test_en),
    .enable  (advance & s1_valid),
    .d       ({coarse, views[s1_view].bias, s1_x, s1_y, s1_view, s1_coverage, s1_depth}),
    .q       ({s2_coarse, s2_bias, s2_x, s2_y, s2_view, s2_coverage, s2_depth})
  );

  // S3 level and page
  vpt_lane_level u_level (
    .coarse (s2_coarse),
    .bias   (s2_bias),
    .x      (s2_x),
    .y      (s2_y),
    .level  (level),
    .u      (u),
    .v      (v),
    .px     (px),
    .py     (py)
  );

  vpt_page_hash u_hash (
    .view  (s2_view),
    .level (level),
    .px    (px),
    .py    (py),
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
    .d       ({vpage, bank, index, tag, v[6:4], u[6:4], v[3:1], u[3:1], s2_coverage, s2_depth}),
    .q       ({s3_vpage, s3_bank, s3_index, s3_tag, s3_offset, s3_coverage, s3_depth})
  );

endmodule
