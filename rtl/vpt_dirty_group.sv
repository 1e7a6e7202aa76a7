// Grouping of dirty marks into page records, up to two pages a clock for each column.
// A transfer lands in the tail slot and moves on to the head slot, where each column takes
// its two lowest pages, each with the OR of the region bits of every lane on that page.
// A transfer with more pages stays in the head for further clocks while the tail holds the
// next one, and mark_room looks one clock ahead so that the tail is free when one arrives.
module vpt_dirty_group
  import vpt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [LANES-1:0]              mark_valid,
  input  logic [LANES*PPAGE_W-1:0]      mark_page,
  input  logic [LANES*6-1:0]            mark_region,
  output logic                          mark_room,
  input  logic [1:0]                    accept,
  input  logic [1:0]                    accept_next,
  output logic [1:0][1:0]               record_valid,
  output logic [1:0][1:0][9:0]          record_key,
  output logic [1:0][1:0][63:0]         record_bits,
  output logic                          empty
);

  localparam int PAGE_COUNT_W = $clog2(LANES + 1);

  // tail slot
  logic [LANES-1:0]              tail_valid;
  logic [LANES-1:0][PPAGE_W-1:0] tail_page;
  logic [LANES-1:0][5:0]         tail_region;
  logic [LANES-1:0][LANES-1:0]   tail_same;
  logic [LANES-1:0]              tail_first;
  logic                          tail_busy;
  logic                          tail_move;
  logic                          tail_hold;

  // head slot
  logic [LANES-1:0]              head_valid;
  logic [LANES-1:0][PPAGE_W-1:0] head_page;
  logic [LANES-1:0][5:0]         head_region;
  logic [LANES-1:0][LANES-1:0]   head_same;
  logic [LANES-1:0]              head_first;
  logic                          head_busy;
  logic                          head_done;
  logic [LANES-1:0]              consumed;

  // per column of banks
  logic [1:0]                       record_free;
  logic [1:0][LANES-1:0]            first_of_page;
  logic [1:0][1:0][LANES-1:0]       pick;
  logic [1:0][1:0][LANES-1:0]       member;
  logic [1:0][PAGE_COUNT_W-1:0]   page_count;
  logic [1:0][PAGE_COUNT_W-1:0]   tail_page_count;
  logic [1:0]                       column_done;
  logic [1:0]                       next_fits;
  logic [LANES-1:0][63:0]           region_bit;
  logic [1:0][1:0][9:0]             next_key;
  logic [1:0][1:0][63:0]            next_bits;

  // next clock
  logic                             tail_next_busy;
  logic                             head_next_busy;
  logic                             head_next_leaves;

  // landing
  assign tail_busy = |tail_valid;
  assign head_busy = |head_valid;
  assign tail_move = tail_busy & (~head_busy | head_done);
  assign tail_hold = tail_busy & ~tail_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= '0;
    end else if (!tail_hold) begin
      tail_valid <= mark_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!tail_hold) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tail_page[lane] <= mark_page[lane*PPAGE_W +: PPAGE_W];
        tail_region[lane] <= mark_region[lane*6 +: 6];
      end
    end
  end

  // lanes of the tail that share a page, and the first lane of each page
  always_comb begin
    tail_same = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < lane; other++) begin
        tail_same[lane][other] = tail_valid[other] & (tail_page[other] == tail_page[lane]);
      end
      tail_first[lane] = tail_valid[lane] & ~|tail_same[lane];
    end
  end

  // head
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
    end else if (tail_move) begin
      head_valid <= tail_valid;
    end else begin
      head_valid <= head_valid & ~consumed;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_move) begin
      head_page <= tail_page;
      head_region <= tail_region;
      head_same <= tail_same;
      head_first <= tail_first;
    end
  end

  // Each column takes the two lowest remaining pages and every lane that
  // carries them. A page leaves the head whole, so the first lanes stay valid.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      region_bit[lane] = 64'd1 << head_region[lane];
    end
    consumed = '0;
    for (int half = 0; half < 2; half++) begin
      record_free[half] = ~|record_valid[half] | accept[half];
      for (int lane = 0; lane < LANES; lane++) begin
        first_of_page[half][lane] = head_valid[lane] & head_first[lane] & (head_page[lane][3] == 1'(half));
      end
      pick[half][0] = first_of_page[half] & ~(first_of_page[half] - LANES'(1));
      pick[half][1] = (first_of_page[half] & ~pick[half][0]) & ~((first_of_page[half] & ~pick[half][0]) - LANES'(1));
      for (int slot = 0; slot < 2; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          member[half][slot][lane] = pick[half][slot][lane];
          for (int other = 0; other < lane; other++) begin
            member[half][slot][lane] = member[half][slot][lane] | (pick[half][slot][other] & head_same[lane][other]);
          end
          member[half][slot][lane] = member[half][slot][lane] & head_valid[lane];
        end
        if (record_free[half]) begin
          consumed = consumed | member[half][slot];
        end
      end
    end
  end

  // records
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (record_free[half]) begin
          record_valid[half][0] <= |pick[half][0];
          record_valid[half][1] <= |pick[half][1];
        end
      end
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < 2; slot++) begin
        next_key[half][slot] = '0;
        next_bits[half][slot] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          next_key[half][slot] = next_key[half][slot] | (pick[half][slot][lane] ? {head_page[lane][10:4], head_page[lane][2:0]} : 10'd0);
          next_bits[half][slot] = next_bits[half][slot] | (member[half][slot][lane] ? region_bit[lane] : 64'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (record_free[half]) begin
        record_key[half] <= next_key[half];
        record_bits[half] <= next_bits[half];
      end
    end
  end

  // pages left per column, now and in the next clock
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      page_count[half] = '0;
      tail_page_count[half] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        page_count[half] = page_count[half] + PAGE_COUNT_W'(first_of_page[half][lane]);
        tail_page_count[half] = tail_page_count[half] + PAGE_COUNT_W'(tail_first[lane] & (tail_page[lane][3] == 1'(half)));
      end
      column_done[half] = (page_count[half] == '0) | (record_free[half] & (page_count[half] <= PAGE_COUNT_W'(2)));
      if (tail_move) begin
        next_fits[half] = tail_page_count[half] <= PAGE_COUNT_W'(2);
      end else if (record_free[half]) begin
        next_fits[half] = page_count[half] <= PAGE_COUNT_W'(4);
      end else begin
        next_fits[half] = page_count[half] <= PAGE_COUNT_W'(2);
      end
    end
    head_done = column_done[0] & column_done[1];
  end

  // A transfer may come in the next clock when the tail will be free at its end.
  // The tail is taken to be busy whenever room is given now, because the marks
  // themselves arrive too late in the clock to be counted. Room that was given and
  // not used stays, since tw_valid must not fall while a transfer waits.
  assign tail_next_busy = mark_room | tail_hold;
  assign head_next_busy = tail_move | (head_busy & ~head_done);
  assign head_next_leaves = &next_fits & &accept_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_room <= 1'b0;
    end else begin
      mark_room <= (mark_room & ~|mark_valid) | ~tail_next_busy | ~head_next_busy | head_next_leaves;
    end
  end

  assign empty = ~tail_busy & ~head_busy & ~|record_valid;

endmodule
