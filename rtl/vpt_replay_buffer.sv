// Replay buffer with one list of quads per miss entry
//
// Staged quads are written one a clock into a free slot of the three register
// files and linked at the tail of their entry's list. The links, heads and
// tails are flops. One quad a clock is taken from the head of the lowest filled
// entry with a waiting list and read into the replay register, where it waits
// for a free lane of the output row. A quad whose entry is not resident is
// dropped instead of read.
module vpt_replay_buffer
  import vpt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic                                 write_valid,
  input  logic [3:0]                           write_entry,
  input  logic [3:0]                           write_lane,
  input  logic [11:0]                          write_offset,
  input  logic [3:0]                           write_coverage,
  input  logic [DEPTH_W-1:0]                   write_depth,

  input  logic [MISS_ENTRIES-1:0]              filled,
  input  logic [MISS_ENTRIES-1:0][PPAGE_W-1:0] entry_ppage,
  input  logic [MISS_ENTRIES-1:0]              entry_resident,

  output logic [$clog2(REPLAY_DEPTH):0]        stored,
  output logic                                 replay_valid,
  output logic [3:0]                           replay_entry,
  output logic [$clog2(LANES)-1:0]             replay_lane,
  output logic [PPAGE_W-1:0]                   replay_ppage,
  output logic [11:0]                          replay_offset,
  output logic [3:0]                           replay_coverage,
  output logic [DEPTH_W-1:0]                   replay_depth,
  input  logic                                 replay_taken,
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

  logic [SLOT_W-1:0]                       write_slot;
  logic [MISS_ENTRIES-1:0]                 push;
  logic [MISS_ENTRIES-1:0]                 waiting;
  logic [MISS_ENTRIES-1:0]                 pop;
  logic [3:0]                              pop_entry;
  logic                                    pop_valid;
  logic                                    pop_resident;
  logic [SLOT_W-1:0]                       pop_slot;
  logic [SLOT_W-1:0]                       pop_next;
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

  // drain, lowest filled entry with a waiting list
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      waiting[entry] = filled[entry] & (length[entry] != '0);
    end
    pop_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (waiting[entry]) begin
        pop_entry = 4'(entry);
      end
    end
  end

  assign pop_valid = |waiting & (~replay_valid | replay_taken);
  assign pop = pop_valid ? (MISS_ENTRIES'(1) << pop_entry) : '0;
  assign pop_slot = head[pop_entry];
  assign pop_next = next[pop_slot];
  assign pop_resident = entry_resident[pop_entry];
  assign read = pop_valid & pop_resident;
  assign replay_drop = pop_valid & ~pop_resident;
  assign replay_drop_entry = pop_entry;

  // lists
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      length <= '0;
      stored <= '0;
    end else begin
      for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
        if (write_valid && write_slot == SLOT_W'(slot)) begin
          free[slot] <= 1'b0;
        end else if (pop_valid && pop_slot == SLOT_W'(slot)) begin
          free[slot] <= 1'b1;
        end
      end
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        length[entry] <= length[entry] + LENGTH_W'(push[entry]) - LENGTH_W'(pop[entry]);
      end
      stored <= stored + ($clog2(REPLAY_DEPTH)+1)'(write_valid) - ($clog2(REPLAY_DEPTH)+1)'(pop_valid);
    end
  end

  // A push to a list of one that is popped on the same edge becomes the head
  // directly, because the link to it is only written on that edge.
  always_ff @(posedge clk) begin
    if (write_valid && length[write_entry] != '0) begin
      next[tail[write_entry]] <= write_slot;
    end
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (push[entry]) begin
        tail[entry] <= write_slot;
      end
      if (push[entry] && (length[entry] == '0 || (pop[entry] && length[entry] == LENGTH_W'(1)))) begin
        head[entry] <= write_slot;
      end else if (pop[entry]) begin
        head[entry] <= pop_next;
      end
    end
  end

  // register files: depth in two, coverage, offset and lane in the third
  assign write_data[0] = write_depth[63:0];
  assign write_data[1] = write_depth[127:64];
  assign write_data[2] = {44'd0, write_lane, write_coverage, write_offset};

  for (genvar part = 0; part < 3; part++) begin : g_part
    vpt_rf64x64 u_rf (
      .clk   (clk),
      .ren   (read),
      .raddr (pop_slot),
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
      replay_entry <= pop_entry;
      replay_ppage <= entry_ppage[pop_entry];
    end
  end

  assign replay_lane = read_data[2][16 +: $clog2(LANES)];
  assign replay_coverage = read_data[2][15:12];
  assign replay_offset = read_data[2][11:0];
  assign replay_depth = {read_data[1], read_data[0]};

  // A quad that found no free lane for four clocks asks for a stall of one clock.
  assign replay_starved = replay_valid & ~replay_taken & (starve_clocks == 2'd3);

endmodule
