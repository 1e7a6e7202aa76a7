// Miss check of one bank (S6 compare, S7 decision)
//
// The page that S6 holds in the next clock is compared with the live entries
// and the match is registered, and S6 adds the entry this bank allocated on
// the last edge with one more compare. S7 then joins an unfilled entry, waits
// on a filled one that still has quads out, hits with the entry's translation,
// a copied one or the bank word's, or allocates the bank's reserved entry, in
// that order. S6 also predicts whether its lookup will have to wait in S7, so
// that the registered stall closes the front in time.
module vpt_miss_check
  import vpt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 stall,

  input  logic [VPAGE_W-1:0]                   next_vpage,
  input  logic                                 s6_valid,
  input  logic [VPAGE_W-1:0]                   s6_vpage,
  input  logic [LANES-1:0]                     s6_lanes,
  input  logic                                 s6_hit,
  input  logic                                 s6_resident,
  input  logic [PPAGE_W-1:0]                   s6_ppage,

  input  logic [MISS_ENTRIES-1:0]              live,
  input  logic [MISS_ENTRIES-1:0]              filled,
  input  logic [MISS_ENTRIES-1:0]              count_busy,
  input  logic [MISS_ENTRIES-1:0]              free_now,
  input  logic [MISS_ENTRIES-1:0][VPAGE_W-1:0] entry_vpage,
  input  logic [MISS_ENTRIES-1:0][PPAGE_W-1:0] entry_ppage,
  input  logic [MISS_ENTRIES-1:0]              entry_resident,
  input  logic                                 reserved_valid,
  input  logic [MISS_ENTRIES-1:0]              reserved_entry,
  input  logic                                 join_ok,
  input  logic                                 s8_accepts,

  output logic                                 s7_valid,
  output logic                                 exits,
  output logic                                 exit_hit,
  output logic                                 exit_join,
  output logic                                 alloc,
  output logic [MISS_ENTRIES-1:0]              join_entry,
  output logic [3:0]                           quads,
  output logic [VPAGE_W-1:0]                   vpage,
  output logic [PPAGE_W-1:0]                   hit_ppage,
  output logic                                 hit_resident,

  output logic                                 s7_hold,
  output logic                                 s6_predict_hold,
  output logic                                 s6_may_join,
  output logic                                 s7_may_join,
  output logic                                 may_allocate
);

  logic [MISS_ENTRIES-1:0] compare;
  logic [MISS_ENTRIES-1:0] s6_match_old;
  logic                    s6_completion;
  logic                    s6_alloc_same;
  logic [MISS_ENTRIES-1:0] s6_match;
  logic                    s6_matched_old;
  logic                    s6_filled;
  logic                    s6_busy;
  logic [PPAGE_W-1:0]      s6_entry_ppage;
  logic                    s6_entry_resident;
  logic [3:0]              s6_quads;
  logic                    s6_copied;
  logic [PPAGE_W-1:0]      s6_copied_ppage;
  logic                    s6_copied_resident;
  logic                    s6_known;
  logic                    same_page;
  logic                    s7_may_alloc;
  logic                    s6_may_alloc;
  logic                    no_reservation;

  logic                    matched;
  logic [MISS_ENTRIES-1:0] match;
  logic                    has_translation;
  logic [PPAGE_W-1:0]      translation_ppage;
  logic                    translation_resident;
  logic                    word_hit;
  logic [PPAGE_W-1:0]      word_ppage;
  logic                    word_resident;
  logic                    last_valid;
  logic [MISS_ENTRIES-1:0] last_entry;
  logic [VPAGE_W-1:0]      last_vpage;

  logic                    match_filled;
  logic                    match_busy;
  logic                    match_freed;
  logic [PPAGE_W-1:0]      match_ppage;
  logic                    match_resident;
  logic                    decide_join;
  logic                    decide_alloc;
  logic                    decide_hit;

  // registered compare for the page S6 holds next clock
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      compare[entry] = live[entry] & ~free_now[entry] & (entry_vpage[entry] == next_vpage);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_match_old <= '0;
    end else begin
      s6_match_old <= compare;
    end
  end

  // S6 match against the current table
  assign s6_completion = last_valid & (last_vpage == s6_vpage);
  assign s6_match = s6_match_old | (s6_completion ? last_entry : '0);
  assign s6_matched_old = |s6_match_old;

  // An entry allocated on the last edge is never filled, so the old match
  // alone gives the filled state and the translation.
  assign s6_filled = |(s6_match_old & filled);
  assign s6_busy = |(s6_match_old & count_busy);

  always_comb begin
    s6_quads = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      s6_quads = s6_quads + 4'(s6_lanes[lane]);
    end
    s6_entry_ppage = '0;
    s6_entry_resident = 1'b0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (s6_match_old[entry]) begin
        s6_entry_ppage = s6_entry_ppage | entry_ppage[entry];
        s6_entry_resident = s6_entry_resident | entry_resident[entry];
      end
    end
  end

  // A lookup frozen in S6 keeps the translation of a filled entry it matched,
  // because its bank word may predate the fill and the entry can be freed
  // before S6 moves. Without it the lookup would miss a second time.
  always_ff @(posedge clk) begin
    if (rst) begin
      s6_copied <= 1'b0;
    end else if (!stall) begin
      s6_copied <= 1'b0;
    end else if (s6_valid && s6_filled) begin
      s6_copied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stall && s6_valid && s6_filled) begin
      s6_copied_ppage <= s6_entry_ppage;
      s6_copied_resident <= s6_entry_resident;
    end
  end

  // S7 decision
  assign match_filled = |(match & filled);
  assign match_busy = |(match & count_busy);
  assign match_freed = |(match & free_now);

  always_comb begin
    match_ppage = '0;
    match_resident = 1'b0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (match[entry]) begin
        match_ppage = match_ppage | entry_ppage[entry];
        match_resident = match_resident | entry_resident[entry];
      end
    end
  end

  always_comb begin
    decide_join = 1'b0;
    decide_alloc = 1'b0;
    decide_hit = 1'b0;
    hit_ppage = word_ppage;
    hit_resident = word_resident;
    if (matched && !match_filled) begin
      decide_join = join_ok;
    end else if (matched && match_busy) begin
      decide_hit = 1'b0;
    end else if (matched) begin
      decide_hit = 1'b1;
      hit_ppage = match_ppage;
      hit_resident = match_resident;
    end else if (has_translation) begin
      decide_hit = 1'b1;
      hit_ppage = translation_ppage;
      hit_resident = translation_resident;
    end else if (word_hit) begin
      decide_hit = 1'b1;
    end else begin
      decide_alloc = reserved_valid & join_ok;
    end
  end

  assign exits = s7_valid & (decide_join | decide_alloc | decide_hit) & s8_accepts;
  assign exit_hit = exits & decide_hit;
  assign exit_join = exits & (decide_join | decide_alloc);
  assign alloc = exits & decide_alloc;
  assign join_entry = decide_alloc ? reserved_entry : match;
  assign s7_hold = s7_valid & ~exits;

  // hold prediction for the lookup in S6
  // A lookup leaving S7 without a match or a translation is taken to allocate,
  // which keeps the S7 decision off this path. An unmatched lookup that will
  // not hit needs a reservation unless the lookup ahead allocates its page,
  // and a word hit may still join after an allocation in this bank because
  // its word can be newer than the one the allocating lookup read.
  assign same_page = vpage == s6_vpage;
  assign s7_may_alloc = s7_valid & ~matched & ~has_translation & ~word_hit;
  assign s6_alloc_same = alloc & same_page;
  assign s6_known = s6_hit | s6_copied;
  assign no_reservation = ~reserved_valid | (s7_may_alloc & ~same_page);
  assign s6_predict_hold = s6_valid &
                           ((s6_matched_old & s6_filled & s6_busy) |
                            (~s6_matched_old & ~s6_known & no_reservation));
  assign s6_may_join = s6_valid &
                       (s6_matched_old ? ~s6_filled : (~s6_known | last_valid | (s7_may_alloc & same_page)));

  // Lookups that may still need the reservation, from flops only. The miss
  // table moves a reservation only away from a bank where this is low, so a
  // lookup that S6 let through on its reservation still finds it in S7.
  assign s6_may_alloc = s6_valid & ~s6_matched_old & ~s6_copied;
  assign may_allocate = s6_may_alloc | s7_may_alloc;

  // S7 lookup
  // The match that enters S7 includes an allocation of the lookup ahead on the
  // same edge, so S7 needs no compare of its own. Only the S7 lookup itself
  // can allocate for its page while it waits.
  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
      matched <= 1'b0;
      match <= '0;
      has_translation <= 1'b0;
      s7_may_join <= 1'b0;
      last_valid <= 1'b0;
      last_entry <= '0;
    end else begin
      last_valid <= alloc;
      if (alloc) begin
        last_entry <= reserved_entry;
      end
      if (!stall) begin
        s7_valid <= s6_valid;
        if (s6_alloc_same) begin
          matched <= 1'b1;
          match <= reserved_entry;
        end else begin
          matched <= |(s6_match & ~free_now);
          match <= s6_match;
        end
        has_translation <= s6_filled | s6_copied;
        s7_may_join <= s6_may_join;
      end else if (exits) begin
        s7_valid <= 1'b0;
        s7_may_join <= 1'b0;
      end else if (s7_valid) begin
        matched <= matched & ~match_freed;
        if (matched && match_filled) begin
          has_translation <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      last_vpage <= vpage;
    end
    if (!stall) begin
      if (s6_valid) begin
        vpage <= s6_vpage;
        quads <= s6_quads;
        translation_ppage <= s6_filled ? s6_entry_ppage : s6_copied_ppage;
        translation_resident <= s6_filled ? s6_entry_resident : s6_copied_resident;
        word_hit <= s6_hit;
        word_ppage <= s6_ppage;
        word_resident <= s6_resident;
      end
    end else if (s7_valid && !exits) begin
      if (matched && match_filled) begin
        translation_ppage <= match_ppage;
        translation_resident <= match_resident;
      end
    end
  end

endmodule
