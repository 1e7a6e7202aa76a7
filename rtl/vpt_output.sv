// Response stage (S8) and output stage (S9) with replay merge
//
// S8 holds the lanes that found their translation. When S8 moves on, the
// replay quad waiting in front of the output takes the lowest free lane of the
// same row. The output holds two rows, the head on the port and a skid row
// behind it that absorbs the clock in which the registered stall is still
// open. A full skid row is itself a stall cause, and its flag goes to the
// stall as a register, so tw_ready only reaches the output rows.
module vpt_output
  import vpt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_en,
  input  logic [12:0]                     pool_base,
  input  logic                            mark_room,

  input  logic                            s8_load,
  input  logic [LANES-1:0]                s8_next_valid,
  input  logic [LANES-1:0][PPAGE_W-1:0]   s8_next_ppage,
  input  logic [LANES-1:0][11:0]          s8_next_offset,
  input  logic [LANES-1:0][3:0]           s8_next_coverage,
  input  logic [LANES-1:0][DEPTH_W-1:0]   s8_next_depth,
  output logic                            s8_free,
  output logic                            s8_busy,

  input  logic                            replay_valid,
  input  logic [3:0]                      replay_entry,
  input  logic [PPAGE_W-1:0]              replay_ppage,
  input  logic [11:0]                     replay_offset,
  input  logic [3:0]                      replay_coverage,
  input  logic [DEPTH_W-1:0]              replay_depth,
  output logic                            replay_taken,

  output logic                            out_busy,
  output logic                            skid_full,
  output logic                            replay_left,
  output logic [3:0]                      replay_left_entry,

  output logic [LANES-1:0]                tw_valid,
  input  logic                            tw_ready,
  output logic [LANES*ADDR_W-1:0]         tw_addr,
  output logic [LANES*4-1:0]              tw_coverage,
  output logic [LANES*DEPTH_W-1:0]        tw_depth
);

  logic [LANES-1:0]                s8_valid;
  logic [LANES-1:0][PPAGE_W-1:0]   s8_ppage;
  logic [LANES-1:0][11:0]          s8_offset;
  logic [LANES-1:0][3:0]           s8_coverage;
  logic [LANES-1:0][DEPTH_W-1:0]   s8_depth;

  logic                            s8_leave;
  logic [LANES-1:0]                free_lane;
  logic [LANES-1:0]                replay_place;
  logic [LANES-1:0]                row_valid;
  logic [LANES-1:0][PPAGE_W-1:0]   row_ppage;
  logic [LANES-1:0][11:0]          row_offset;
  logic [LANES-1:0][3:0]           row_coverage;
  logic [LANES-1:0][DEPTH_W-1:0]   row_depth;

  logic [LANES-1:0]                head_valid;
  logic                            head_replay;
  logic [3:0]                      head_entry;
  logic [LANES-1:0][PPAGE_W-1:0]   head_ppage;
  logic [LANES-1:0][11:0]          head_offset;
  logic [LANES-1:0][3:0]           head_coverage;
  logic [LANES-1:0][DEPTH_W-1:0]   head_depth;
  logic [LANES-1:0]                skid_valid;
  logic                            skid_replay;
  logic [3:0]                      skid_entry;
  logic [LANES-1:0][PPAGE_W-1:0]   skid_ppage;
  logic [LANES-1:0][11:0]          skid_offset;
  logic [LANES-1:0][3:0]           skid_coverage;
  logic [LANES-1:0][DEPTH_W-1:0]   skid_depth;
  logic                            head_full;
  logic                            head_load;
  logic                            skid_load;
  logic [LANES-1:0]                head_valid_next;
  logic [LANES-1:0][PPAGE_W-1:0]   head_next_ppage;
  logic [LANES-1:0][11:0]          head_next_offset;
  logic [LANES-1:0][3:0]           head_next_coverage;
  logic [LANES-1:0][DEPTH_W-1:0]   head_next_depth;
  logic [LANES-1:0]                skid_valid_next;
  logic                            out_room;
  logic                            tw_leave;

  // S8 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= '0;
    end else if (s8_load) begin
      s8_valid <= s8_next_valid;
    end else if (s8_leave) begin
      s8_valid <= '0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_s8
    vpt_stall_register #(
      .WIDTH (PPAGE_W + 12 + 4 + DEPTH_W),
      .GATED (0)
    ) u_s8 (
      .clk     (clk),
      .test_en (test_en),
      .enable  (s8_load & s8_next_valid[lane]),
      .d       ({s8_next_ppage[lane], s8_next_offset[lane], s8_next_coverage[lane],
                 s8_next_depth[lane]}),
      .q       ({s8_ppage[lane], s8_offset[lane], s8_coverage[lane], s8_depth[lane]})
    );
  end

  // S8 moves on when the skid row is free
  assign out_room = ~skid_full;
  assign s8_busy = |s8_valid;
  assign s8_leave = out_room & (s8_busy | replay_valid);
  assign s8_free = ~s8_busy | out_room;
  assign out_busy = head_full;

  // replay lane, the lowest free one
  assign free_lane = ~s8_valid;

  always_comb begin
    replay_place = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (free_lane[lane]) begin
        replay_place = '0;
        replay_place[lane] = 1'b1;
      end
    end
  end

  assign replay_taken = s8_leave & replay_valid & |free_lane;

  // S9 row
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (replay_valid && replay_place[lane]) begin
        row_valid[lane] = 1'b1;
        row_ppage[lane] = replay_ppage;
        row_offset[lane] = replay_offset;
        row_coverage[lane] = replay_coverage;
        row_depth[lane] = replay_depth;
      end else begin
        row_valid[lane] = s8_valid[lane];
        row_ppage[lane] = s8_ppage[lane];
        row_offset[lane] = s8_offset[lane];
        row_coverage[lane] = s8_coverage[lane];
        row_depth[lane] = s8_depth[lane];
      end
    end
  end

  // output rows
  // The head row drives the port. It takes the skid row, or the new row when
  // the skid is empty, so tw_ready only reaches clock-gate enables and the
  // valid bits. A row that moves on always holds a quad, so one flag per row
  // tells whether it is full.
  assign tw_leave = tw_ready & mark_room & head_full;
  assign head_load = tw_leave | ~head_full;
  assign skid_load = s8_leave & (tw_leave ? skid_full : head_full);

  always_comb begin
    if (!head_load) begin
      head_valid_next = head_valid;
    end else if (skid_full) begin
      head_valid_next = skid_valid;
    end else if (s8_leave) begin
      head_valid_next = row_valid;
    end else begin
      head_valid_next = '0;
    end
    if (skid_load) begin
      skid_valid_next = row_valid;
    end else if (tw_leave) begin
      skid_valid_next = '0;
    end else begin
      skid_valid_next = skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      head_full <= 1'b0;
      head_replay <= 1'b0;
      skid_valid <= '0;
      skid_full <= 1'b0;
      skid_replay <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      if (head_load) begin
        head_full <= skid_full | s8_leave;
        head_replay <= skid_full ? skid_replay : replay_taken;
      end
      if (skid_load) begin
        skid_full <= 1'b1;
        skid_replay <= replay_taken;
      end else if (tw_leave) begin
        skid_full <= 1'b0;
        skid_replay <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= skid_full ? skid_entry : replay_entry;
    end
    if (skid_load) begin
      skid_entry <= replay_entry;
    end
  end

  always_comb begin
    if (skid_full) begin
      head_next_ppage = skid_ppage;
      head_next_offset = skid_offset;
      head_next_coverage = skid_coverage;
      head_next_depth = skid_depth;
    end else begin
      head_next_ppage = row_ppage;
      head_next_offset = row_offset;
      head_next_coverage = row_coverage;
      head_next_depth = row_depth;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row
    vpt_stall_register #(
      .WIDTH (PPAGE_W + 12 + 4 + DEPTH_W),
      .GATED (0)
    ) u_head (
      .clk     (clk),
      .test_en (test_en),
      .enable  (head_load & head_valid_next[lane]),
      .d       ({head_next_ppage[lane], head_next_offset[lane], head_next_coverage[lane],
                 head_next_depth[lane]}),
      .q       ({head_ppage[lane], head_offset[lane], head_coverage[lane], head_depth[lane]})
    );

    vpt_stall_register #(
      .WIDTH (PPAGE_W + 12 + 4 + DEPTH_W),
      .GATED (0)
    ) u_skid (
      .clk     (clk),
      .test_en (test_en),
      .enable  (skid_load & row_valid[lane]),
      .d       ({row_ppage[lane], row_offset[lane], row_coverage[lane], row_depth[lane]}),
      .q       ({skid_ppage[lane], skid_offset[lane], skid_coverage[lane], skid_depth[lane]})
    );
  end

  // head row on the port
  // The pool base only changes at a commit, which waits until the pipe is
  // idle, so it is joined to the address here and not stored per quad.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    assign tw_valid[lane] = head_valid[lane] & mark_room;
    assign tw_addr[lane*ADDR_W +: ADDR_W] = {pool_base, head_ppage[lane], head_offset[lane]};
    assign tw_coverage[lane*4 +: 4] = head_coverage[lane];
    assign tw_depth[lane*DEPTH_W +: DEPTH_W] = head_depth[lane];
  end

  assign replay_left = tw_leave & head_replay;
  assign replay_left_entry = head_entry;

endmodule
