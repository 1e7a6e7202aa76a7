// Replay buffer with one list of quads per miss entry
//
// Staged quads are written one a clock into a free slot of the three register
// files and linked at the tail of their entry's list. The links, heads and
// tails are flops. The next quad to drain is picked a clock ahead, from the
// head of the lowest filled entry with a waiting list, so the pop only reads
// registers. A popped quad is read into the replay register, where it waits
// for a free lane of the output row, or dropped when its entry is not
// resident.
module vpt_replay_buffer
  import vpt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 write_valid,
  input  logic [3:0]                           write_entry,
  input  logic [11:0]                          write_offset,
  input  logic [3:0]                           write_coverage,
  input  logic [DEPTH_W-1:0]                   write_depth,

  input  logic [MISS_ENTRIES-1:0]              filled,
  input  logic [MISS_ENTRIES-1:0][PPAGE_W-1:0] entry_ppage,
  input  logic [MISS_ENTRIES-1:0]              entry_resident,

  output logic [$clog2(REPLAY_DEPTH):0]        stored,
  output logic                                 replay_valid,
  output logic [3:0]                           replay_entry,
  output logic [PPAGE_W-1:0]                   replay_ppage,
  output logic [11:0]                          replay_offset,
  output logic [3:0]                           replay_coverage,
  output logic [DEPTH_W-1:0]                   replay_depth,
  input  logic                                 replay_taken,
  output logic                                 replay_pop,
  output logic                                 replay_starved,
  output logic                                 replay_drop,
  output logic [3:0]                           replay_drop_entry
);

  localparam int SLOT_W = $clog2(REPLAY_DEPTH);
  localparam int LENGTH_W = SLOT_W + 1;

  logic [REPLAY_DEPTH-1:0]                 free;
  logic [REPLAY_DEPTH-1:0][SLOT_W-1:0]     next;
  logic [MISS_ENTRIES-1:0][SLOT_W-1:0]     head;
  logic [MISS_ENTRIES-1:0][SLOT_W-1:0]     tail;
  logic [MISS_ENTRIES-1:0][LENGTH_W-1:0]   length;
  logic [MISS_ENTRIES-1:0][LENGTH_W-1:0]   length_next;
  logic [MISS_ENTRIES-1:0]                 listed;
  logic [MISS_ENTRIES-1:0]                 listed_two;

  logic [SLOT_W-1:0]                       write_slot;
  logic [MISS_ENTRIES-1:0]                 push;
  logic                                    pick_valid;
  logic [3:0]                              pick_entry;
  logic [SLOT_W-1:0]                       pick_slot;
  logic [MISS_ENTRIES-1:0]                 picked;
  logic [MISS_ENTRIES-1:0]                 waiting;
  logic [MISS_ENTRIES-1:0]                 choice;
  logic [3:0]                              choice_entry;
  logic [SLOT_W-1:0]                       choice_slot;
  logic [SLOT_W-1:0]                       pick_next;
  logic                                    pop;
  logic [MISS_ENTRIES-1:0]                 pop_list;
  logic                                    pop_resident;
  logic                                    read;
  logic [1:0]                              starve_clocks;
  logic [2:0][63:0]                        read_data;
  logic [2:0][63:0]                        write_data;

  // free slot for the write
  always_comb begin
    write_slot = '0;
    for (int slot = REPLAY_DEPTH - 1; slot >= 0; slot--) begin
      if (free[slot]) begin
        write_slot = SLOT_W'(slot);
      end
    end
  end

  assign push = write_valid ? (MISS_ENTRIES'(1) << write_entry) : '0;

  // pop of the picked quad
  assign pop = pick_valid & (~replay_valid | replay_taken);
  assign pop_list = pop ? picked : '0;
  assign pop_resident = entry_resident[pick_entry];
  assign read = pop & pop_resident;
  assign replay_pop = pop;
  assign replay_drop = pop & ~pop_resident;
  assign replay_drop_entry = pick_entry;
  assign pick_next = next[pick_slot];

  // Next pick, lowest filled entry with a quad behind the current pick. Quads
  // pushed on this edge are left for the next choice. The pick is also kept
  // one-hot, and the list flags are registered, so the choice starts at flops.
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      waiting[entry] = filled[entry] & (picked[entry] ? listed_two[entry] : listed[entry]);
    end
    choice = '0;
    choice_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (waiting[entry]) begin
        choice = '0;
        choice[entry] = 1'b1;
        choice_entry = 4'(entry);
      end
    end
    choice_slot = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (choice[entry]) begin
        choice_slot = choice_slot | head[entry];
      end
    end
    if (|(choice & picked)) begin
      choice_slot = pick_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      picked <= '0;
    end else if (pop || !pick_valid) begin
      pick_valid <= |waiting;
      picked <= choice;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !pick_valid) begin
      pick_entry <= choice_entry;
      pick_slot <= choice_slot;
    end
  end

  // lists
  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_length
    assign length_next[entry] = length[entry] + LENGTH_W'(push[entry]) - LENGTH_W'(pop_list[entry]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      length <= '0;
      listed <= '0;
      listed_two <= '0;
      stored <= '0;
    end else begin
      for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
        if (write_valid && write_slot == SLOT_W'(slot)) begin
          free[slot] <= 1'b0;
        end else if (pop && pick_slot == SLOT_W'(slot)) begin
          free[slot] <= 1'b1;
        end
      end
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        length[entry] <= length_next[entry];
        listed[entry] <= length_next[entry] != '0;
        listed_two[entry] <= length_next[entry] > LENGTH_W'(1);
      end
      stored <= stored + ($clog2(REPLAY_DEPTH)+1)'(write_valid) - ($clog2(REPLAY_DEPTH)+1)'(pop);
    end
  end

  // A push to a list of one that is popped on the same edge becomes the head
  // directly, because the link to it is only written on that edge.
  always_ff @(posedge clk) begin
    if (write_valid && listed[write_entry]) begin
      next[tail[write_entry]] <= write_slot;
    end
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (push[entry]) begin
        tail[entry] <= write_slot;
      end
      if (push[entry] && (!listed[entry] || (pop_list[entry] && !listed_two[entry]))) begin
        head[entry] <= write_slot;
      end else if (pop_list[entry]) begin
        head[entry] <= pick_next;
      end
    end
  end

  // register files: depth in two, coverage and offset in the third
  assign write_data[0] = write_depth[63:0];
  assign write_data[1] = write_depth[127:64];
  assign write_data[2] = {48'd0, write_coverage, write_offset};

  for (genvar part = 0; part < 3; part++) begin : g_part
    vpt_rf64x64 u_rf (
      .clk   (clk),
      .ren   (read),
      .raddr (pick_slot),
      .rdata (read_data[part]),
      .wen   (write_valid),
      .waddr (write_slot),
      .wdata (write_data[part]),
      .wmask ('1)
    );
  end

  // replay register, the SRAM output holds the quad until it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
      starve_clocks <= '0;
    end else begin
      if (read) begin
        replay_valid <= 1'b1;
      end else if (replay_taken) begin
        replay_valid <= 1'b0;
      end
      if (!replay_valid || replay_taken || replay_starved) begin
        starve_clocks <= '0;
      end else begin
        starve_clocks <= starve_clocks + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      replay_entry <= pick_entry;
      replay_ppage <= entry_ppage[pick_entry];
    end
  end

  assign replay_coverage = read_data[2][15:12];
  assign replay_offset = read_data[2][11:0];
  assign replay_depth = {read_data[1], read_data[0]};

  // A quad that found no free lane for four clocks asks for a stall of one clock.
  assign replay_starved = replay_valid & ~replay_taken & (starve_clocks == 2'd3);

endmodule
