// Merging buffer of one column of eight dirty banks, holding up to 2*LANES pages.
// A record whose page is held ORs its bits into that entry, and a new page takes the free
// entry reserved for its record slot, so the merge clock needs no search. One entry a clock
// is written to its bank as a masked write (mask = data), which ORs it into the word.
module vpt_dirty_merge
  import vpt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           record_valid,
  input  logic [1:0][9:0]      record_key,
  input  logic [1:0][63:0]     record_bits,
  output logic                 accept,
  output logic                 accept_next,
  input  logic                 drain_enable,
  output logic                 empty,
  output logic                 write_valid,
  output logic [2:0]           write_bank,
  output logic [6:0]           write_word,
  output logic [63:0]          write_bits
);

  localparam int ENTRIES = 2 * LANES;
  localparam int TREE_LEVELS = $clog2(ENTRIES);
  localparam int TREE_SIZE = 1 << TREE_LEVELS;

  // entries, keyed by {word, bank}
  logic [ENTRIES-1:0]           entry_valid;
  logic [ENTRIES-1:0]           entry_waited;
  logic [ENTRIES-1:0][9:0]      entry_key;
  logic [ENTRIES-1:0][63:0]     entry_mask;

  // one reserved free entry per record slot
  logic [1:0]                   reserve_valid;
  logic [1:0][ENTRIES-1:0]      reserve_entry;

  logic [1:0][ENTRIES-1:0]      hit;
  logic [1:0]                   new_page;
  logic [1:0][ENTRIES-1:0]      target;
  logic [ENTRIES-1:0]           keep;
  logic [ENTRIES-1:0]           candidate;
  logic [ENTRIES-1:0]           urgent;
  logic [ENTRIES-1:0]           pool;
  logic [ENTRIES-1:0]           drain;
  logic [ENTRIES-1:0]           spare;
  logic [ENTRIES-1:0]           first_spare;
  logic [ENTRIES-1:0]           second_spare;
  logic [1:0]                   need;
  logic [1:0]                   claim;
  logic                         spare_one;
  logic                         spare_two;

  assign accept = &reserve_valid;

  // merge or place
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        hit[slot][entry] = entry_valid[entry] & (entry_key[entry] == record_key[slot]);
      end
      new_page[slot] = accept & record_valid[slot] & ~|hit[slot];
      if (!(accept & record_valid[slot])) begin
        target[slot] = '0;
      end else if (|hit[slot]) begin
        target[slot] = hit[slot];
      end else begin
        target[slot] = reserve_entry[slot];
      end
    end
  end

  // Drain one entry a clock. An entry that lost a round goes before a fresh one,
  // so a page that keeps being marked cannot hold off the others.
  assign candidate = drain_enable ? entry_valid : '0;
  assign urgent = candidate & entry_waited;
  assign pool = |urgent ? urgent : candidate;
  assign drain = pool & ~(pool - ENTRIES'(1));
  assign keep = entry_valid & ~drain;

  always_comb begin
    write_valid = |candidate;
    write_bank = '0;
    write_word = '0;
    write_bits = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_bank = write_bank | (drain[entry] ? entry_key[entry][2:0] : 3'd0);
      write_word = write_word | (drain[entry] ? entry_key[entry][9:3] : 7'd0);
      write_bits = write_bits | (drain[entry] ? entry_mask[entry] : 64'd0);
    end
  end

  // A record that meets its entry in the clock it drains starts it again with
  // only the new bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_waited <= '0;
    end else begin
      entry_valid <= target[0] | target[1] | keep;
      entry_waited <= keep;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_mask[entry] <= (target[0][entry] ? record_bits[0] : 64'd0) | (target[1][entry] ? record_bits[1] : 64'd0) | (keep[entry] ? entry_mask[entry] : 64'd0);
      if (!entry_valid[entry]) begin
        entry_key[entry] <= target[1][entry] ? record_key[1] : record_key[0];
      end
    end
  end

  // refill the reservations from the lowest spare entries
  assign spare = ~entry_valid & ~reserve_entry[0] & ~reserve_entry[1];
  assign first_spare = spare & ~(spare - ENTRIES'(1));
  assign second_spare = (spare & ~first_spare) & ~((spare & ~first_spare) - ENTRIES'(1));
  assign need = new_page | ~reserve_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_valid <= '0;
      reserve_entry <= '0;
    end else begin
      if (need[0]) begin
        reserve_valid[0] <= |first_spare;
        reserve_entry[0] <= first_spare;
      end
      if (need[1]) begin
        reserve_valid[1] <= need[0] ? |second_spare : |first_spare;
        reserve_entry[1] <= need[0] ? second_spare : first_spare;
      end
    end
  end

  // Room for the next clock counts every record as a new page, so it does not
  // wait for the compare. It may miss room that a merge would leave, but never
  // promises room that is not there.
  assign claim = (record_valid & {2{accept}}) | ~reserve_valid;

  // one or two spare entries, by a tree of pairs
  always_comb begin
    logic [TREE_LEVELS:0][TREE_SIZE-1:0] one;
    logic [TREE_LEVELS:0][TREE_SIZE-1:0] two;
    one = '0;
    two = '0;
    one[0][ENTRIES-1:0] = spare;
    for (int level = 1; level <= TREE_LEVELS; level++) begin
      for (int node = 0; node < (TREE_SIZE >> level); node++) begin
        one[level][node] = one[level-1][2*node] | one[level-1][2*node+1];
        two[level][node] = two[level-1][2*node] | two[level-1][2*node+1] | (one[level-1][2*node] & one[level-1][2*node+1]);
      end
    end
    spare_one = one[TREE_LEVELS][0];
    spare_two = two[TREE_LEVELS][0];
  end

  always_comb begin
    if (&claim) begin
      accept_next = spare_two;
    end else if (|claim) begin
      accept_next = spare_one;
    end else begin
      accept_next = 1'b1;
    end
  end

  assign empty = ~|entry_valid;

endmodule
