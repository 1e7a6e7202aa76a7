// Replay staging, one row of joined quads on its way to the replay buffer
module vpt_replay_staging
  import vpt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,

  input  logic [LANES-1:0]                  load,
  input  logic [LANES-1:0][3:0]             load_entry,
  input  logic [LANES-1:0][11:0]            load_offset,
  input  logic [LANES-1:0][3:0]             load_coverage,
  input  logic [LANES-1:0][DEPTH_W-1:0]     load_depth,

  output logic [$clog2(LANES):0]            count,
  output logic                              single_next,
  output logic                              loading,
  output logic                              out_valid,
  output logic [3:0]                        out_entry,
  output logic [11:0]                       out_offset,
  output logic [3:0]                        out_coverage,
  output logic [DEPTH_W-1:0]                out_depth
);

  logic [LANES-1:0]              valid;
  logic [LANES-1:0]              valid_next;
  logic [LANES-1:0]              first;
  logic [LANES-1:0]              first_next;
  logic [LANES-1:0][3:0]         entry;
  logic [LANES-1:0][11:0]        offset;
  logic [LANES-1:0][3:0]         coverage;
  logic [LANES-1:0][DEPTH_W-1:0] depth;

  // The row is loaded only when at most its last quad is left, and that quad
  // leaves on the same edge, so lanes never mix two rows.
  assign valid_next = (valid & ~first) | load;

  // Lowest lane first, one quad a clock. The lane of the next quad is
  // registered, so the buffer's list update starts at flops.
  always_comb begin
    first_next = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (valid_next[lane]) begin
        first_next = '0;
        first_next[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= valid_next;
      first <= first_next;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vpt_stall_register #(
      .WIDTH (4 + 12 + 4 + DEPTH_W)
    ) u_quad (
      .clk     (clk),
      .test_en (test_en),
      .enable  (load[lane]),
      .d       ({load_entry[lane], load_offset[lane], load_coverage[lane], load_depth[lane]}),
      .q       ({entry[lane], offset[lane], coverage[lane], depth[lane]})
    );
  end

  always_comb begin
    count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count = count + ($clog2(LANES)+1)'(valid[lane]);
    end
  end

  always_comb begin
    out_entry = '0;
    out_offset = '0;
    out_coverage = '0;
    out_depth = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (first[lane]) begin
        out_entry = out_entry | entry[lane];
        out_offset = out_offset | offset[lane];
        out_coverage = out_coverage | coverage[lane];
        out_depth = out_depth | depth[lane];
      end
    end
  end

  assign out_valid = |valid;

  // at most one quad in the row after this edge
  always_comb begin
    single_next = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < lane; other++) begin
        if (valid_next[lane] && valid_next[other]) begin
          single_next = 1'b0;
        end
      end
    end
  end

  assign loading = |load;

endmodule
