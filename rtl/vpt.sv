// Shadow-map virtual page table and residency addresser of one raster backend.
module vpt
  import vpt_pkg::*;
#(
  parameter int LANES = LANE_COUNT
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // raster requests, north
  input  logic [LANES-1:0]            rq_valid,
  output logic                        rq_ready,
  input  logic [LANES*COORD_W-1:0]    rq_x,
  input  logic [LANES*COORD_W-1:0]    rq_y,
  input  logic [LANES*VIEW_W-1:0]     rq_view,
  input  logic [LANES*4-1:0]          rq_coverage,
  input  logic [LANES*DEPTH_W-1:0]    rq_depth,

  // translated writes, south
  output logic [LANES-1:0]            tw_valid,
  input  logic                        tw_ready,
  output logic [LANES*ADDR_W-1:0]     tw_addr,
  output logic [LANES*4-1:0]          tw_coverage,
  output logic [LANES*DEPTH_W-1:0]    tw_depth,

  // L2 miss and fill, east
  output logic                        l2_req_valid,
  input  logic                        l2_req_ready,
  output logic [ADDR_W-1:0]           l2_req_addr,
  output logic [3:0]                  l2_req_id,
  input  logic                        l2_fill_valid,
  output logic                        l2_fill_ready,
  input  logic [3:0]                  l2_fill_id,
  input  logic [127:0]                l2_fill_data,

  // dirty scan, east
  output logic                        ds_valid,
  input  logic                        ds_ready,
  output logic [PPAGE_W-1:0]          ds_page,
  output logic [63:0]                 ds_mask,
  output logic                        ds_last,

  // color write pass-through, west to east
  input  logic                        pt_in_valid,
  input  logic [1023:0]               pt_in_data,
  output logic                        pt_out_valid,
  output logic [1023:0]               pt_out_data,

  // AHB-Lite slave, west
  input  logic                        ahb_hclk,
  input  logic                        ahb_hresetn,
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,

  // scan, west
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [16:0]                 scan_in,
  output logic [16:0]                 scan_out
);

  logic core_rst;
  logic core_rst_next;
  core_cfg_t cfg;
  logic accept_open;
  logic pipe_idle;
  logic sweep_valid;
  logic [7:0] sweep_index;
  logic sweep_dirty;
  logic scan_start;
  logic scan_busy;
  logic mark_room;
  logic [COUNT_W-1:0] hit_count;
  logic [COUNT_W-1:0] miss_count;
  logic [COUNT_W-1:0] drop_count;
  logic unexpected_fill;
  logic [LANES-1:0] mark_valid;
  logic [LANES*PPAGE_W-1:0] mark_page;
  logic [LANES*6-1:0] mark_region;

  // core reset
  vpt_core_reset u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_next  (core_rst_next),
    .rst       (core_rst)
  );

  // lookup pipeline, miss table and replay
  vpt_pipe #(
    .LANES (LANES)
  ) u_pipe (
    .clk             (core_clk),
    .rst             (core_rst),
    .rst_next        (core_rst_next),
    .test_en         (scan_en),
    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_x            (rq_x),
    .rq_y            (rq_y),
    .rq_view         (rq_view),
    .rq_coverage     (rq_coverage),
    .rq_depth        (rq_depth),
    .tw_valid        (tw_valid),
    .tw_ready        (tw_ready),
    .tw_addr         (tw_addr),
    .tw_coverage     (tw_coverage),
    .tw_depth        (tw_depth),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_addr     (l2_req_addr),
    .l2_req_id       (l2_req_id),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_ready   (l2_fill_ready),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_data    (l2_fill_data),
    .cfg             (cfg),
    .accept_open     (accept_open),
    .mark_room       (mark_room),
    .sweep_valid     (sweep_valid),
    .sweep_index     (sweep_index),
    .idle            (pipe_idle),
    .hit_count       (hit_count),
    .miss_count      (miss_count),
    .drop_count      (drop_count),
    .unexpected_fill (unexpected_fill)
  );

  // marks leave with their quads
  for (genvar lane = 0; lane < LANES; lane++) begin : g_mark
    assign mark_valid[lane] = tw_valid[lane] & tw_ready;
    assign mark_page[lane*PPAGE_W +: PPAGE_W] = tw_addr[lane*ADDR_W+12 +: PPAGE_W];
    assign mark_region[lane*6 +: 6] = tw_addr[lane*ADDR_W+6 +: 6];
  end

  // dirty masks and scan
  vpt_dirty #(
    .LANES (LANES)
  ) u_dirty (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_en     (scan_en),
    .mark_valid  (mark_valid),
    .mark_page   (mark_page),
    .mark_region (mark_region),
    .mark_room   (mark_room),
    .sweep_valid (sweep_valid & sweep_dirty),
    .sweep_index (sweep_index[6:0]),
    .scan_start  (scan_start),
    .scan_busy   (scan_busy),
    .ds_valid    (ds_valid),
    .ds_ready    (ds_ready),
    .ds_page     (ds_page),
    .ds_mask     (ds_mask),
    .ds_last     (ds_last)
  );

  // registers, crossings and core control
  vpt_registers u_registers (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .test_en         (scan_en),
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .cfg             (cfg),
    .accept_open     (accept_open),
    .pipe_idle       (pipe_idle),
    .sweep_valid     (sweep_valid),
    .sweep_index     (sweep_index),
    .sweep_dirty     (sweep_dirty),
    .scan_start      (scan_start),
    .scan_busy       (scan_busy),
    .hit_count       (hit_count),
    .miss_count      (miss_count),
    .drop_count      (drop_count),
    .unexpected_fill (unexpected_fill)
  );

  // color write pass-through
  vpt_pass_through u_pass_through (
    .clk       (core_clk),
    .test_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
