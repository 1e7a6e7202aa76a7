// Lookup pipeline from the raster port to the translated writes
//
// Each lane runs S0 to S3 on its own quad. S4 merges lanes with equal pages and
// S5 sends one lookup per bank, S6 reads the bank and compares the page with the
// live miss entries, S7 decides hit, join, wait or allocation, S8 takes the
// hits and S9 forms the address and holds two rows for the output. Joined quads
// wait in the replay buffer until their fill arrives and then take free lanes of
// the output rows, one a clock.
module vpt_pipe
  import vpt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_next,
  input  logic                        test_en,

  input  logic [LANES-1:0]            rq_valid,
  output logic                        rq_ready,
  input  logic [LANES*COORD_W-1:0]    rq_x,
  input  logic [LANES*COORD_W-1:0]    rq_y,
  input  logic [LANES*VIEW_W-1:0]     rq_view,
  input  logic [LANES*4-1:0]          rq_coverage,
  input  logic [LANES*DEPTH_W-1:0]    rq_depth,

  output logic [LANES-1:0]            tw_valid,
  input  logic                        tw_ready,
  output logic [LANES*ADDR_W-1:0]     tw_addr,
  output logic [LANES*4-1:0]          tw_coverage,
  output logic [LANES*DEPTH_W-1:0]    tw_depth,

  output logic                        l2_req_valid,
  input  logic                        l2_req_ready,
  output logic [ADDR_W-1:0]           l2_req_addr,
  output logic [3:0]                  l2_req_id,
  input  logic                        l2_fill_valid,
  output logic                        l2_fill_ready,
  input  logic [3:0]                  l2_fill_id,
  input  logic [127:0]                l2_fill_data,

  input  core_cfg_t                   cfg,
  input  logic                        accept_open,
  input  logic                        mark_room,
  input  logic                        sweep_valid,
  input  logic [7:0]                  sweep_index,
  output logic                        idle,
  output logic [COUNT_W-1:0]          hit_count,
  output logic [COUNT_W-1:0]          miss_count,
  output logic [COUNT_W-1:0]          drop_count,
  output logic                        unexpected_fill
);

  localparam int USED_W = $clog2(REPLAY_DEPTH) + 2;

  logic                               stall;
  logic                               ready;
  logic                               advance;
  logic                               split;
  logic                               split_next;

  logic [LANES-1:0]                   front_busy;
  logic                               s4_busy;
  logic [LANES-1:0]                   s0_valid;
  logic                               s0_busy_next;
  logic [LANES-1:0]                   s3_valid;
  logic [LANES-1:0][VPAGE_W-1:0]      s3_vpage;
  logic [LANES-1:0][2:0]              s3_bank;
  logic [LANES-1:0][7:0]              s3_index;
  logic [LANES-1:0][7:0]              s3_tag;
  logic [LANES-1:0][11:0]             s3_offset;
  logic [LANES-1:0][3:0]              s3_coverage;
  logic [LANES-1:0][DEPTH_W-1:0]      s3_depth;

  logic [LANES-1:0]                   issue;
  logic [LANES-1:0][2:0]              s4_bank;
  logic [LANES-1:0][11:0]             s4_offset;
  logic [LANES-1:0][3:0]              s4_coverage;
  logic [LANES-1:0][DEPTH_W-1:0]      s4_depth;
  logic [BANKS-1:0]                   request_valid;
  logic [BANKS-1:0][VPAGE_W-1:0]      request_vpage;
  logic [BANKS-1:0][7:0]              request_index;
  logic [BANKS-1:0][7:0]              request_tag;
  logic [BANKS-1:0][LANES-1:0]        request_lanes;

  logic [LANES-1:0]                   s5_valid;
  logic [LANES-1:0][2:0]              s5_bank;
  logic [LANES-1:0][11:0]             s5_offset;
  logic [LANES-1:0][3:0]              s5_coverage;
  logic [LANES-1:0][DEPTH_W-1:0]      s5_depth;
  logic [LANES-1:0]                   s6_valid;
  logic [LANES-1:0][2:0]              s6_bank;
  logic [LANES-1:0][11:0]             s6_offset;
  logic [LANES-1:0][3:0]              s6_coverage;
  logic [LANES-1:0][DEPTH_W-1:0]      s6_depth;
  logic [LANES-1:0]                   s7_valid;
  logic [LANES-1:0][2:0]              s7_bank;
  logic [LANES-1:0][11:0]             s7_offset;
  logic [LANES-1:0][3:0]              s7_coverage;
  logic [LANES-1:0][DEPTH_W-1:0]      s7_depth;

  logic [BANKS-1:0][VPAGE_W-1:0]      bank_next_vpage;
  logic [BANKS-1:0]                   bank_s6_valid;
  logic [BANKS-1:0][VPAGE_W-1:0]      bank_s6_vpage;
  logic [BANKS-1:0][LANES-1:0]        bank_s6_lanes;
  logic [BANKS-1:0]                   bank_s6_hit;
  logic [BANKS-1:0]                   bank_s6_resident;
  logic [BANKS-1:0][PPAGE_W-1:0]      bank_s6_ppage;

  logic [MISS_ENTRIES-1:0]            entry_live;
  logic [MISS_ENTRIES-1:0]            entry_sent;
  logic [MISS_ENTRIES-1:0]            entry_filled;
  logic [MISS_ENTRIES-1:0]            entry_busy;
  logic [MISS_ENTRIES-1:0]            entry_free_now;
  logic [MISS_ENTRIES-1:0][VPAGE_W-1:0] entry_vpage;
  logic [MISS_ENTRIES-1:0][PPAGE_W-1:0] entry_ppage;
  logic [MISS_ENTRIES-1:0]            entry_resident;
  logic [BANKS-1:0]                   reserved_valid;
  logic [BANKS-1:0][MISS_ENTRIES-1:0] reserved_entry;
  logic [MISS_ENTRIES-1:0]            request_sent;

  logic [BANKS-1:0]                   bank_s7_valid;
  logic [BANKS-1:0]                   bank_exits;
  logic [BANKS-1:0]                   bank_exit_hit;
  logic [BANKS-1:0]                   bank_exit_join;
  logic [BANKS-1:0]                   bank_alloc;
  logic [BANKS-1:0][MISS_ENTRIES-1:0] bank_join_entry;
  logic [BANKS-1:0][3:0]              bank_join_id;
  logic [BANKS-1:0][3:0]              bank_quads;
  logic [BANKS-1:0][VPAGE_W-1:0]      bank_vpage;
  logic [BANKS-1:0][PPAGE_W-1:0]      bank_hit_ppage;
  logic [BANKS-1:0]                   bank_hit_resident;
  logic [BANKS-1:0]                   bank_s7_hold;
  logic [BANKS-1:0]                   bank_predict_hold;
  logic [BANKS-1:0]                   bank_s6_may_join;
  logic [BANKS-1:0]                   bank_s7_may_join;
  logic [BANKS-1:0]                   bank_may_allocate;
  logic                               join_ok;

  logic                               fill_beat;
  logic                               fill_write;
  logic [MISS_ENTRIES-1:0]            fill_entry;
  logic [PPAGE_W-1:0]                 fill_ppage;
  logic                               fill_resident;
  logic [2:0]                         fill_bank;
  logic [7:0]                         fill_index;
  logic [7:0]                         fill_tag;
  logic                               l2_busy;

  logic [LANES-1:0]                   exit_lane;
  logic [LANES-1:0]                   join_lane;
  logic [LANES-1:0][3:0]              join_lane_entry;
  logic [$clog2(LANES):0]             staged;
  logic                               stage_valid;
  logic [3:0]                         stage_entry;
  logic [11:0]                        stage_offset;
  logic [3:0]                         stage_coverage;
  logic [DEPTH_W-1:0]                 stage_depth;
  logic [$clog2(REPLAY_DEPTH):0]      stored;
  logic [USED_W-1:0]                  replay_used;
  logic                               replay_valid;
  logic [3:0]                         replay_entry;
  logic [PPAGE_W-1:0]                 replay_ppage;
  logic [11:0]                        replay_offset;
  logic [3:0]                         replay_coverage;
  logic [DEPTH_W-1:0]                 replay_depth;
  logic                               replay_starved;
  logic                               replay_drop;
  logic [3:0]                         replay_drop_entry;

  logic                               s7_busy;
  logic [LANES-1:0]                   s8_next_valid;
  logic [LANES-1:0]                   s8_next_drop;
  logic [LANES-1:0][PPAGE_W-1:0]      s8_next_ppage;
  logic                               s8_free;
  logic                               s8_busy;
  logic                               out_busy;
  logic                               skid_full;
  logic                               replay_taken;
  logic                               replay_left;
  logic [3:0]                         replay_left_entry;
  logic                               room_short;
  logic                               stall_cause;
  logic                               stall_hold;
  logic                               stall_predict;
  logic                               staged_single;
  logic                               staged_load;
  logic                               replay_pop;
  logic                               join_ok_next;
  logic                               busy;
  logic [LANES-1:0]                   counted_hit;
  logic [LANES-1:0]                   counted_drop;
  logic [LANES-1:0]                   counted_join;
  logic                               counted_replay_drop;
  logic [COUNT_W-1:0]                 hits;
  logic [COUNT_W-1:0]                 drops;
  logic [COUNT_W-1:0]                 misses;

  // front end, S0 to S3
  assign rq_ready = ready & accept_open;
  assign advance = ~stall & ~split;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_front
    vpt_front_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .test_en     (test_en),
      .accept      (rq_ready),
      .advance     (advance),
      .views       (cfg.view),
      .in_valid    (rq_valid[lane]),
      .in_x        (rq_x[lane*COORD_W +: COORD_W]),
      .in_y        (rq_y[lane*COORD_W +: COORD_W]),
      .in_view     (rq_view[lane*VIEW_W +: VIEW_W]),
      .in_coverage (rq_coverage[lane*4 +: 4]),
      .in_depth    (rq_depth[lane*DEPTH_W +: DEPTH_W]),
      .busy        (front_busy[lane]),
      .s0_valid    (s0_valid[lane]),
      .s3_valid    (s3_valid[lane]),
      .s3_vpage    (s3_vpage[lane]),
      .s3_bank     (s3_bank[lane]),
      .s3_index    (s3_index[lane]),
      .s3_tag      (s3_tag[lane]),
      .s3_offset   (s3_offset[lane]),
      .s3_coverage (s3_coverage[lane]),
      .s3_depth    (s3_depth[lane])
    );
  end

  always_comb begin
    if (rq_ready) begin
      s0_busy_next = |rq_valid;
    end else if (advance) begin
      s0_busy_next = 1'b0;
    end else begin
      s0_busy_next = |s0_valid;
    end
  end

  // coalescer and request crossbar, S4
  vpt_coalesce #(
    .LANES (LANES)
  ) u_coalesce (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .advance       (advance),
    .stall         (stall),
    .s3_valid      (s3_valid),
    .s3_vpage      (s3_vpage),
    .s3_bank       (s3_bank),
    .s3_index      (s3_index),
    .s3_tag        (s3_tag),
    .s3_offset     (s3_offset),
    .s3_coverage   (s3_coverage),
    .s3_depth      (s3_depth),
    .busy          (s4_busy),
    .split         (split),
    .split_next    (split_next),
    .issue         (issue),
    .s4_bank       (s4_bank),
    .s4_offset     (s4_offset),
    .s4_coverage   (s4_coverage),
    .s4_depth      (s4_depth),
    .request_valid (request_valid),
    .request_vpage (request_vpage),
    .request_index (request_index),
    .request_tag   (request_tag),
    .request_lanes (request_lanes)
  );

  // lane valid bits, S5 to S7
  // S7 lanes leave with their bank's lookup, and a lane whose lookup waits
  // stays. The stall guarantees that every S7 lookup leaves on an edge where
  // S6 moves up.
  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= '0;
      s6_valid <= '0;
      s7_valid <= '0;
    end else if (!stall) begin
      s5_valid <= issue;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end else begin
      s7_valid <= s7_valid & ~exit_lane;
    end
  end

  // lane data, S5 to S7
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vpt_stall_register #(
      .WIDTH (3 + 12 + 4 + DEPTH_W)
    ) u_s5 (
      .clk     (clk),
      .test_en (test_en),
      .enable  (~stall & issue[lane]),
      .d       ({s4_bank[lane], s4_offset[lane], s4_coverage[lane], s4_depth[lane]}),
      .q       ({s5_bank[lane], s5_offset[lane], s5_coverage[lane], s5_depth[lane]})
    );

    vpt_stall_register #(
      .WIDTH (3 + 12 + 4 + DEPTH_W)
    ) u_s6 (
      .clk     (clk),
      .test_en (test_en),
      .enable  (~stall & s5_valid[lane]),
      .d       ({s5_bank[lane], s5_offset[lane], s5_coverage[lane], s5_depth[lane]}),
      .q       ({s6_bank[lane], s6_offset[lane], s6_coverage[lane], s6_depth[lane]})
    );

    vpt_stall_register #(
      .WIDTH (3 + 12 + 4 + DEPTH_W)
    ) u_s7 (
      .clk     (clk),
      .test_en (test_en),
      .enable  (~stall & s6_valid[lane]),
      .d       ({s6_bank[lane], s6_offset[lane], s6_coverage[lane], s6_depth[lane]}),
      .q       ({s7_bank[lane], s7_offset[lane], s7_coverage[lane], s7_depth[lane]})
    );
  end

  // page-entry banks and their miss checks, S5 to S7
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    vpt_bank #(
      .LANES (LANES)
    ) u_bank (
      .clk           (clk),
      .rst           (rst),
      .test_en       (test_en),
      .stall         (stall),
      .request_valid (request_valid[bank]),
      .request_vpage (request_vpage[bank]),
      .request_index (request_index[bank]),
      .request_tag   (request_tag[bank]),
      .request_lanes (request_lanes[bank]),
      .sweep_valid   (sweep_valid),
      .sweep_index   (sweep_index),
      .fill_valid    (fill_write & (fill_bank == 3'(bank))),
      .fill_index    (fill_index),
      .fill_word     ({43'd0, 1'b1, fill_resident, fill_tag, fill_ppage}),
      .next_vpage    (bank_next_vpage[bank]),
      .s6_valid      (bank_s6_valid[bank]),
      .s6_vpage      (bank_s6_vpage[bank]),
      .s6_lanes      (bank_s6_lanes[bank]),
      .s6_hit        (bank_s6_hit[bank]),
      .s6_resident   (bank_s6_resident[bank]),
      .s6_ppage      (bank_s6_ppage[bank])
    );

    vpt_miss_check #(
      .LANES (LANES)
    ) u_check (
      .clk             (clk),
      .rst             (rst),
      .stall           (stall),
      .next_vpage      (bank_next_vpage[bank]),
      .s6_valid        (bank_s6_valid[bank]),
      .s6_vpage        (bank_s6_vpage[bank]),
      .s6_lanes        (bank_s6_lanes[bank]),
      .s6_hit          (bank_s6_hit[bank]),
      .s6_resident     (bank_s6_resident[bank]),
      .s6_ppage        (bank_s6_ppage[bank]),
      .live            (entry_live),
      .filled          (entry_filled),
      .count_busy      (entry_busy),
      .free_now        (entry_free_now),
      .entry_vpage     (entry_vpage),
      .entry_ppage     (entry_ppage),
      .entry_resident  (entry_resident),
      .reserved_valid  (reserved_valid[bank]),
      .reserved_entry  (reserved_entry[bank]),
      .join_ok         (join_ok),
      .s8_accepts      (s8_free),
      .s7_valid        (bank_s7_valid[bank]),
      .exits           (bank_exits[bank]),
      .exit_hit        (bank_exit_hit[bank]),
      .exit_join       (bank_exit_join[bank]),
      .alloc           (bank_alloc[bank]),
      .join_entry      (bank_join_entry[bank]),
      .quads           (bank_quads[bank]),
      .vpage           (bank_vpage[bank]),
      .hit_ppage       (bank_hit_ppage[bank]),
      .hit_resident    (bank_hit_resident[bank]),
      .s7_hold         (bank_s7_hold[bank]),
      .s6_predict_hold (bank_predict_hold[bank]),
      .s6_may_join     (bank_s6_may_join[bank]),
      .s7_may_join     (bank_s7_may_join[bank]),
      .may_allocate    (bank_may_allocate[bank])
    );

    always_comb begin
      bank_join_id[bank] = '0;
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (bank_join_entry[bank][entry]) begin
          bank_join_id[bank] = bank_join_id[bank] | 4'(entry);
        end
      end
    end
  end

  // miss table and L2 link
  vpt_miss_table #(
    .LANES (LANES)
  ) u_miss_table (
    .clk               (clk),
    .rst               (rst),
    .alloc             (bank_alloc),
    .may_allocate      (bank_may_allocate),
    .join_valid        (bank_exit_join),
    .join_entry        (bank_join_entry),
    .join_quads        (bank_quads),
    .alloc_vpage       (bank_vpage),
    .request_sent      (request_sent),
    .fill_write        (fill_write),
    .fill_entry        (fill_entry),
    .fill_ppage        (fill_ppage),
    .fill_resident     (fill_resident),
    .replay_left       (replay_left),
    .replay_left_entry (replay_left_entry),
    .replay_drop       (replay_drop),
    .replay_drop_entry (replay_drop_entry),
    .live              (entry_live),
    .sent              (entry_sent),
    .filled            (entry_filled),
    .count_busy        (entry_busy),
    .free_now          (entry_free_now),
    .vpage             (entry_vpage),
    .ppage             (entry_ppage),
    .resident          (entry_resident),
    .reserved_valid    (reserved_valid),
    .reserved_entry    (reserved_entry)
  );

  vpt_l2_link u_l2_link (
    .clk             (clk),
    .rst             (rst),
    .accept_open     (accept_open),
    .rst_next        (rst_next),
    .table_base      (cfg.table_base),
    .live            (entry_live),
    .sent            (entry_sent),
    .filled          (entry_filled),
    .entry_vpage     (entry_vpage),
    .request_sent    (request_sent),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_addr     (l2_req_addr),
    .l2_req_id       (l2_req_id),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_ready   (l2_fill_ready),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_data    (l2_fill_data),
    .fill_beat       (fill_beat),
    .fill_write      (fill_write),
    .fill_entry      (fill_entry),
    .fill_ppage      (fill_ppage),
    .fill_resident   (fill_resident),
    .fill_bank       (fill_bank),
    .fill_index      (fill_index),
    .fill_tag        (fill_tag),
    .busy            (l2_busy),
    .unexpected_fill (unexpected_fill)
  );

  // response crossbar, S7 to S8
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      exit_lane[lane] = s7_valid[lane] & bank_exits[s7_bank[lane]];
      s8_next_valid[lane] = s7_valid[lane] & bank_exit_hit[s7_bank[lane]] & bank_hit_resident[s7_bank[lane]];
      s8_next_drop[lane] = s7_valid[lane] & bank_exit_hit[s7_bank[lane]] & ~bank_hit_resident[s7_bank[lane]];
      s8_next_ppage[lane] = bank_hit_ppage[s7_bank[lane]];
      join_lane[lane] = s7_valid[lane] & bank_exit_join[s7_bank[lane]];
      join_lane_entry[lane] = bank_join_id[s7_bank[lane]];
    end
  end

  assign s7_busy = |s7_valid;

  // replay staging and buffer
  vpt_replay_staging #(
    .LANES (LANES)
  ) u_staging (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .load          (join_lane),
    .load_entry    (join_lane_entry),
    .load_offset   (s7_offset),
    .load_coverage (s7_coverage),
    .load_depth    (s7_depth),
    .count         (staged),
    .single_next   (staged_single),
    .loading       (staged_load),
    .out_valid     (stage_valid),
    .out_entry     (stage_entry),
    .out_offset    (stage_offset),
    .out_coverage  (stage_coverage),
    .out_depth     (stage_depth)
  );

  vpt_replay_buffer u_replay (
    .clk               (clk),
    .rst               (rst),
    .write_valid       (stage_valid),
    .write_entry       (stage_entry),
    .write_offset      (stage_offset),
    .write_coverage    (stage_coverage),
    .write_depth       (stage_depth),
    .filled            (entry_filled),
    .entry_ppage       (entry_ppage),
    .entry_resident    (entry_resident),
    .stored            (stored),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_ppage      (replay_ppage),
    .replay_offset     (replay_offset),
    .replay_coverage   (replay_coverage),
    .replay_depth      (replay_depth),
    .replay_taken      (replay_taken),
    .replay_pop        (replay_pop),
    .replay_starved    (replay_starved),
    .replay_drop       (replay_drop),
    .replay_drop_entry (replay_drop_entry)
  );

  // Joins need the staging row to be empty after this edge and room for a
  // full row in the buffer. Both are checked for all of S7 at once, which is
  // pessimistic but keeps the sum of quads off the decision path. The check is
  // registered from the occupancy after the edge. A staging row that takes more
  // than one quad fails it anyway, so the buffer sum moves by at most one up
  // and one down.
  assign replay_used = USED_W'(stored) + USED_W'(staged);

  always_comb begin
    case ({staged_load, replay_pop})
      2'b10: join_ok_next = replay_used <= USED_W'(REPLAY_DEPTH - LANES - 1);
      2'b01: join_ok_next = replay_used <= USED_W'(REPLAY_DEPTH - LANES + 1);
      default: join_ok_next = replay_used <= USED_W'(REPLAY_DEPTH - LANES);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      join_ok <= 1'b1;
    end else begin
      join_ok <= staged_single & join_ok_next;
    end
  end

  // S8 and output
  vpt_output #(
    .LANES (LANES)
  ) u_output (
    .clk               (clk),
    .rst               (rst),
    .test_en           (test_en),
    .pool_base         (cfg.pool_base),
    .mark_room         (mark_room),
    .s8_load           (|bank_exits),
    .s8_next_valid     (s8_next_valid),
    .s8_next_ppage     (s8_next_ppage),
    .s8_next_offset    (s7_offset),
    .s8_next_coverage  (s7_coverage),
    .s8_next_depth     (s7_depth),
    .s8_free           (s8_free),
    .s8_busy           (s8_busy),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_ppage      (replay_ppage),
    .replay_offset     (replay_offset),
    .replay_coverage   (replay_coverage),
    .replay_depth      (replay_depth),
    .replay_taken      (replay_taken),
    .out_busy          (out_busy),
    .skid_full         (skid_full),
    .replay_left       (replay_left),
    .replay_left_entry (replay_left_entry),
    .tw_valid          (tw_valid),
    .tw_ready          (tw_ready),
    .tw_addr           (tw_addr),
    .tw_coverage       (tw_coverage),
    .tw_depth          (tw_depth)
  );

  // stall causes
  // A lookup that may join needs room in the next clock, counting a full row
  // for whatever leaves S7 now.
  assign room_short = |bank_s6_may_join &
                      (|bank_s7_may_join | (staged > 2) | (replay_used > USED_W'(REPLAY_DEPTH - 2*LANES)));

  assign stall_cause = fill_beat | replay_starved;
  assign stall_hold = |bank_s7_hold;
  assign stall_predict = |bank_predict_hold | room_short;

  vpt_stall u_stall (
    .clk          (clk),
    .rst          (rst),
    .close        (rst_next),
    .cause        (stall_cause),
    .hold         (stall_hold),
    .predict      (stall_predict),
    .skid_full    (skid_full),
    .s0_busy_next (s0_busy_next),
    .split_next   (split_next),
    .stall        (stall),
    .ready        (ready)
  );

  // counts
  // A lookup that finds a translation that is not resident counts as a drop
  // only, so hits, misses and drops at lookup add up to the quads accepted.
  // The outcomes are registered by lane first and summed a clock later, which
  // keeps the adders off the S7 decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      counted_hit <= '0;
      counted_drop <= '0;
      counted_join <= '0;
      counted_replay_drop <= 1'b0;
    end else begin
      counted_hit <= s8_next_valid;
      counted_drop <= s8_next_drop;
      counted_join <= join_lane;
      counted_replay_drop <= replay_drop;
    end
  end

  always_comb begin
    hits = '0;
    drops = COUNT_W'(counted_replay_drop);
    misses = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      hits = hits + COUNT_W'(counted_hit[lane]);
      drops = drops + COUNT_W'(counted_drop[lane]);
      misses = misses + COUNT_W'(counted_join[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_count <= '0;
      drop_count <= '0;
      miss_count <= '0;
    end else begin
      hit_count <= hits;
      drop_count <= drops;
      miss_count <= misses;
    end
  end

  // Idle waits for the outcomes still on their way to the counts.
  assign busy = |front_busy | s4_busy | |s5_valid | |s6_valid | s7_busy | s8_busy | out_busy |
                (staged != '0) | (stored != '0) | replay_valid | |entry_live | l2_busy |
                |counted_hit | |counted_drop | |counted_join | counted_replay_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= ~busy;
    end
  end

endmodule
