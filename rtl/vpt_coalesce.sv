// Coalescer and request crossbar (S4 and the S5 request)
//
// S4 compares the pages of all lanes. The lowest lane of each page leads it,
// and the other lanes with that page follow the leader's lookup. Leaders that
// share a bank are ranked by lane, and rank r is sent to the banks in the r-th
// clock of the transfer, so a bank takes one lookup a clock. While ranks remain,
// S4 keeps its transfer and the lanes behind it wait.
module vpt_coalesce
  import vpt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,
  input  logic                              advance,
  input  logic                              stall,

  input  logic [LANES-1:0]                  s3_valid,
  input  logic [LANES-1:0][VPAGE_W-1:0]     s3_vpage,
  input  logic [LANES-1:0][2:0]             s3_bank,
  input  logic [LANES-1:0][7:0]             s3_index,
  input  logic [LANES-1:0][7:0]             s3_tag,
  input  logic [LANES-1:0][11:0]            s3_offset,
  input  logic [LANES-1:0][3:0]             s3_coverage,
  input  logic [LANES-1:0][DEPTH_W-1:0]     s3_depth,

  output logic                              busy,
  output logic                              split,
  output logic                              split_next,
  output logic [LANES-1:0]                  issue,
  output logic [LANES-1:0][2:0]             s4_bank,
  output logic [LANES-1:0][11:0]            s4_offset,
  output logic [LANES-1:0][3:0]             s4_coverage,
  output logic [LANES-1:0][DEPTH_W-1:0]     s4_depth,

  output logic [BANKS-1:0]                  request_valid,
  output logic [BANKS-1:0][VPAGE_W-1:0]     request_vpage,
  output logic [BANKS-1:0][7:0]             request_index,
  output logic [BANKS-1:0][7:0]             request_tag,
  output logic [BANKS-1:0][LANES-1:0]       request_lanes
);

  localparam int RANK_W = $clog2(LANES) + 1;

  logic [LANES-1:0][LANES-1:0]  same_page;
  logic [LANES-1:0][LANES-1:0]  same_bank;
  logic [LANES-1:0]             leader;
  logic [LANES-1:0][LANES-1:0]  follow;
  logic [LANES-1:0][RANK_W-1:0] rank;
  logic                         conflict;

  logic [LANES-1:0]             s4_leader;
  logic [LANES-1:0][LANES-1:0]  s4_follow;
  logic [LANES-1:0][RANK_W-1:0] s4_rank;
  logic [RANK_W-1:0]            round;
  logic [LANES-1:0][VPAGE_W-1:0] s4_vpage;
  logic [LANES-1:0][7:0]        s4_index;
  logic [LANES-1:0][7:0]        s4_tag;

  logic [LANES-1:0]             issue_leader;
  logic [LANES-1:0]             later_round;
  logic [LANES-1:0]             after_next_round;
  logic [BANKS-1:0][LANES-1:0]  select;

  // equal pages and banks, each lane against the lanes below it
  always_comb begin
    same_page = '0;
    same_bank = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int lower = 0; lower < lane; lower++) begin
        same_page[lane][lower] = s3_valid[lane] & s3_valid[lower] & (s3_vpage[lane] == s3_vpage[lower]);
        same_bank[lane][lower] = s3_bank[lane] == s3_bank[lower];
      end
    end
  end

  // leaders and their followers
  always_comb begin
    follow = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      leader[lane] = s3_valid[lane] & ~|same_page[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      follow[lane][lane] = leader[lane];
      for (int lower = 0; lower < lane; lower++) begin
        follow[lane][lower] = same_page[lane][lower] & leader[lower];
      end
    end
  end

  // rank of each leader among the leaders of its bank
  always_comb begin
    conflict = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int lower = 0; lower < lane; lower++) begin
        rank[lane] = rank[lane] + RANK_W'(leader[lower] & same_bank[lane][lower]);
        conflict = conflict | (leader[lane] & leader[lower] & same_bank[lane][lower]);
      end
    end
  end

  // S4 control
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_leader <= '0;
      round <= '0;
    end else if (advance) begin
      s4_leader <= leader;
      round <= '0;
    end else if (!stall) begin
      round <= round + 1'b1;
    end
  end

  vpt_stall_register #(
    .WIDTH (LANES*LANES + LANES*RANK_W)
  ) u_s4_control (
    .clk     (clk),
    .test_en (test_en),
    .enable  (advance),
    .d       ({follow, rank}),
    .q       ({s4_follow, s4_rank})
  );

  // S4 lane data
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vpt_stall_register #(
      .WIDTH (VPAGE_W + 3 + 8 + 8 + 12 + 4 + DEPTH_W)
    ) u_s4 (
      .clk     (clk),
      .test_en (test_en),
      .enable  (advance & s3_valid[lane]),
      .d       ({s3_vpage[lane], s3_bank[lane], s3_index[lane], s3_tag[lane],
                 s3_offset[lane], s3_coverage[lane], s3_depth[lane]}),
      .q       ({s4_vpage[lane], s4_bank[lane], s4_index[lane], s4_tag[lane],
                 s4_offset[lane], s4_coverage[lane], s4_depth[lane]})
    );
  end

  // this clock's round
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_leader[lane] = s4_leader[lane] & (s4_rank[lane] == round);
      later_round[lane] = s4_leader[lane] & (s4_rank[lane] > round);
      after_next_round[lane] = s4_leader[lane] & (s4_rank[lane] > RANK_W'(round + 1'b1));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      issue[lane] = |(s4_follow[lane] & issue_leader);
    end
  end

  assign busy = |s4_leader;
  assign split = |later_round;

  // S4 keeps a transfer while later ranks remain. The stall network needs the
  // next clock's value a clock early for rq_ready.
  always_comb begin
    if (advance) begin
      split_next = conflict;
    end else if (!stall) begin
      split_next = |after_next_round;
    end else begin
      split_next = split;
    end
  end

  // request crossbar, one leader per bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        select[bank][lane] = issue_leader[lane] & (s4_bank[lane] == 3'(bank));
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request_valid[bank] = |select[bank];
      request_vpage[bank] = '0;
      request_index[bank] = '0;
      request_tag[bank] = '0;
      request_lanes[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (select[bank][lane]) begin
          request_vpage[bank] = request_vpage[bank] | s4_vpage[lane];
          request_index[bank] = request_index[bank] | s4_index[lane];
          request_tag[bank] = request_tag[bank] | s4_tag[lane];
        end
        request_lanes[bank][lane] = |(select[bank] & s4_follow[lane]);
      end
    end
  end

endmodule
