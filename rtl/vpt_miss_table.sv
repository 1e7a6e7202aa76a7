// Miss table with per-bank reservations and quad counts
//
// Each of the 16 entries is free, reserved for one bank, or live for one page.
// A bank allocates only the entry reserved for it, and the free list refills one
// reservation a clock from entries that were free before that edge, so a freed
// entry is reused two edges later at the earliest. When no entry is free, the
// refill moves a reservation from a bank with nothing to allocate to a bank that
// waits for one, so every entry can be used. A live entry counts the quads that
// joined it and have not left or been dropped, and it is freed at the edge after
// a clock in which it is filled and that count is zero.
module vpt_miss_table
  import vpt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic [BANKS-1:0]                       alloc,
  input  logic [BANKS-1:0]                       may_allocate,
  input  logic [BANKS-1:0]                       join_valid,
  input  logic [BANKS-1:0][MISS_ENTRIES-1:0]     join_entry,
  input  logic [BANKS-1:0][3:0]                  join_quads,
  input  logic [BANKS-1:0][VPAGE_W-1:0]          alloc_vpage,

  input  logic [MISS_ENTRIES-1:0]                request_sent,
  input  logic                                   fill_write,
  input  logic [MISS_ENTRIES-1:0]                fill_entry,
  input  logic [PPAGE_W-1:0]                     fill_ppage,
  input  logic                                   fill_resident,

  input  logic                                   replay_left,
  input  logic [3:0]                             replay_left_entry,
  input  logic                                   replay_drop,
  input  logic [3:0]                             replay_drop_entry,

  output logic [MISS_ENTRIES-1:0]                live,
  output logic [MISS_ENTRIES-1:0]                sent,
  output logic [MISS_ENTRIES-1:0]                filled,
  output logic [MISS_ENTRIES-1:0]                count_busy,
  output logic [MISS_ENTRIES-1:0]                free_now,
  output logic [MISS_ENTRIES-1:0][VPAGE_W-1:0]   vpage,
  output logic [MISS_ENTRIES-1:0][PPAGE_W-1:0]   ppage,
  output logic [MISS_ENTRIES-1:0]                resident,
  output logic [BANKS-1:0]                       reserved_valid,
  output logic [BANKS-1:0][MISS_ENTRIES-1:0]     reserved_entry
);

  localparam int COUNT_BITS = $clog2(REPLAY_DEPTH + 4) + 1;

  logic [MISS_ENTRIES-1:0]                 reserved;
  logic [MISS_ENTRIES-1:0][COUNT_BITS-1:0] count;
  logic [MISS_ENTRIES-1:0][3:0]            joined;
  logic [MISS_ENTRIES-1:0]                 left_one;
  logic [MISS_ENTRIES-1:0]                 dropped_one;
  logic [MISS_ENTRIES-1:0]                 allocated;
  logic [MISS_ENTRIES-1:0][VPAGE_W-1:0]    allocated_vpage;
  logic [MISS_ENTRIES-1:0][3:0]            joined_next;
  logic [MISS_ENTRIES-1:0][COUNT_BITS-1:0] count_next;
  logic [MISS_ENTRIES-1:0]                 free;
  logic [MISS_ENTRIES-1:0]                 refill_entry;
  logic [BANKS-1:0]                        refill_bank;
  logic                                    refill_free;
  logic [BANKS-1:0]                        waiting_bank;
  logic [BANKS-1:0]                        spare_bank;
  logic [BANKS-1:0]                        lowest_waiting;
  logic [BANKS-1:0]                        lowest_lacking;
  logic [BANKS-1:0]                        lowest_spare;
  logic [BANKS-1:0]                        donor_bank;
  logic [MISS_ENTRIES-1:0]                 moved_entry;

  // allocations and joins by entry
  always_comb begin
    allocated = '0;
    allocated_vpage = '0;
    joined_next = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (alloc[bank] && reserved_entry[bank][entry]) begin
          allocated[entry] = 1'b1;
          allocated_vpage[entry] = allocated_vpage[entry] | alloc_vpage[bank];
        end
        if (join_valid[bank] && join_entry[bank][entry]) begin
          joined_next[entry] = joined_next[entry] | join_quads[bank];
        end
      end
    end
  end

  // Joins and departures reach the count one clock late to keep them off the
  // S7 path. The pending join keeps the entry busy meanwhile, and a late
  // departure only delays the free. The busy flag is registered from the next
  // count, because the S7 decision reads it.
  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_entry
    assign count_next[entry] = count[entry] + COUNT_BITS'(joined[entry]) - COUNT_BITS'(left_one[entry])
                               - COUNT_BITS'(dropped_one[entry]);
    assign free_now[entry] = live[entry] & filled[entry] & ~count_busy[entry];
    assign free[entry] = ~live[entry] & ~reserved[entry];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      sent <= '0;
      filled <= '0;
      count <= '0;
      count_busy <= '0;
      joined <= '0;
      left_one <= '0;
      dropped_one <= '0;
    end else begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        count[entry] <= count_next[entry];
        count_busy[entry] <= (count_next[entry] != '0) | (joined_next[entry] != '0);
        joined[entry] <= joined_next[entry];
        left_one[entry] <= replay_left && replay_left_entry == 4'(entry);
        dropped_one[entry] <= replay_drop && replay_drop_entry == 4'(entry);
        if (allocated[entry]) begin
          live[entry] <= 1'b1;
          sent[entry] <= 1'b0;
          filled[entry] <= 1'b0;
        end else if (free_now[entry]) begin
          live[entry] <= 1'b0;
        end else begin
          if (request_sent[entry]) begin
            sent[entry] <= 1'b1;
          end
          if (fill_write && fill_entry[entry]) begin
            filled[entry] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (allocated[entry]) begin
        vpage[entry] <= allocated_vpage[entry];
      end
      if (fill_write && fill_entry[entry]) begin
        ppage[entry] <= fill_ppage;
        resident[entry] <= fill_resident;
      end
    end
  end

  // free list
  // A bank that waits for a reservation comes first. Without a free entry the
  // reservation of a bank that has nothing to allocate is moved to it instead.
  // Such an entry is not live, so the rule that a freed entry waits a clock
  // before it is reserved still holds, and the donor cannot be allocating on
  // the same edge.
  assign waiting_bank = ~reserved_valid & may_allocate;
  assign spare_bank = reserved_valid & ~may_allocate;

  always_comb begin
    refill_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        refill_entry = '0;
        refill_entry[entry] = 1'b1;
      end
    end
    refill_free = free != '0;

    lowest_waiting = '0;
    lowest_lacking = '0;
    lowest_spare = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (waiting_bank[bank]) begin
        lowest_waiting = '0;
        lowest_waiting[bank] = 1'b1;
      end
      if (!reserved_valid[bank]) begin
        lowest_lacking = '0;
        lowest_lacking[bank] = 1'b1;
      end
      if (spare_bank[bank]) begin
        lowest_spare = '0;
        lowest_spare[bank] = 1'b1;
      end
    end

    moved_entry = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (lowest_spare[bank]) begin
        moved_entry = moved_entry | reserved_entry[bank];
      end
    end

    refill_bank = '0;
    donor_bank = '0;
    if (refill_free) begin
      refill_bank = waiting_bank != '0 ? lowest_waiting : lowest_lacking;
    end else if (waiting_bank != '0 && spare_bank != '0) begin
      refill_bank = lowest_waiting;
      donor_bank = lowest_spare;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      reserved_valid <= '0;
      reserved_entry <= '0;
    end else begin
      reserved <= (reserved & ~allocated) | (refill_free && refill_bank != '0 ? refill_entry : '0);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (refill_bank[bank]) begin
          reserved_valid[bank] <= 1'b1;
          reserved_entry[bank] <= refill_free ? refill_entry : moved_entry;
        end else if (alloc[bank] || donor_bank[bank]) begin
          reserved_valid[bank] <= 1'b0;
          reserved_entry[bank] <= '0;
        end
      end
    end
  end

endmodule
