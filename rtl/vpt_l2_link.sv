// L2 request and fill link of the miss table
// Requests go out one at a time, lowest entry first, and a fill whose id names no waiting entry
// is dropped and counted.
module vpt_l2_link
  import vpt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 accept_open,
  input  logic                                 rst_next,
  input  logic [17:0]                          table_base,

  input  logic [MISS_ENTRIES-1:0]              live,
  input  logic [MISS_ENTRIES-1:0]              sent,
  input  logic [MISS_ENTRIES-1:0]              filled,
  input  logic [MISS_ENTRIES-1:0][VPAGE_W-1:0] entry_vpage,
  output logic [MISS_ENTRIES-1:0]              request_sent,

  output logic                                 l2_req_valid,
  input  logic                                 l2_req_ready,
  output logic [ADDR_W-1:0]                    l2_req_addr,
  output logic [3:0]                           l2_req_id,
  input  logic                                 l2_fill_valid,
  output logic                                 l2_fill_ready,
  input  logic [3:0]                           l2_fill_id,
  input  logic [127:0]                         l2_fill_data,

  output logic                                 fill_beat,
  output logic                                 fill_write,
  output logic [MISS_ENTRIES-1:0]              fill_entry,
  output logic [PPAGE_W-1:0]                   fill_ppage,
  output logic                                 fill_resident,
  output logic [2:0]                           fill_bank,
  output logic [7:0]                           fill_index,
  output logic [7:0]                           fill_tag,
  output logic                                 busy,
  output logic                                 unexpected_fill
);

  logic [MISS_ENTRIES-1:0] unsent;
  logic [MISS_ENTRIES-1:0] next_request;
  logic [VPAGE_W-1:0]      next_vpage;
  logic [3:0]              next_id;
  logic                    request_load;
  logic                    fill_open;
  logic                    fill_accepted;
  logic [MISS_ENTRIES-1:0] waiting;
  logic [MISS_ENTRIES-1:0] beat_waiting;
  logic [3:0]              beat_id;
  logic [1:0][11:0]        beat_halves;
  logic [VPAGE_W-1:0]      beat_vpage;
  logic [11:0]             beat_half;
  logic [VPAGE_W-1:0]      beat_hash_vpage;
  logic [2:0]              beat_bank;
  logic [7:0]              beat_index;
  logic [7:0]              beat_tag;
  logic                    fill_pending;
  logic                    fill_expected;

  // request, lowest unsent entry
  assign unsent = live & ~sent;

  always_comb begin
    next_request = '0;
    next_id = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (unsent[entry]) begin
        next_request = '0;
        next_request[entry] = 1'b1;
        next_id = 4'(entry);
      end
    end
    next_vpage = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (next_request[entry]) begin
        next_vpage = next_vpage | entry_vpage[entry];
      end
    end
  end

  // The request register reloads only when empty. That costs a clock between requests but keeps
  // l2_req_ready at the valid flop alone.
  assign request_load = ~l2_req_valid & |unsent;
  assign request_sent = request_load ? next_request : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_req_valid <= 1'b0;
    end else if (request_load) begin
      l2_req_valid <= 1'b1;
    end else if (l2_req_ready) begin
      l2_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      l2_req_id <= next_id;
      l2_req_addr <= {table_base, next_vpage[VPAGE_W-1:1]};
    end
  end

  // The fill port opens once the input has opened after reset and then stays
  // open, because fills must still drain while a command holds the input shut.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_open <= 1'b0;
    end else if (accept_open) begin
      fill_open <= 1'b1;
    end
  end

  // l2_fill_ready is a flop of its own. It drops on the edge at which the
  // reset tree rises, so no fill is taken in a clock the core is in reset, and
  // for the clock in which the beat register is full.
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_fill_ready <= 1'b0;
    end else begin
      l2_fill_ready <= ~rst_next & (fill_open | accept_open) & ~fill_accepted;
    end
  end

  assign fill_accepted = l2_fill_valid & l2_fill_ready;

  // Entries waiting for their fill are taken on the accepting edge, with a
  // fill that is being written counted as done.
  assign waiting = live & sent & ~filled & (fill_write ? ~fill_entry : '1);

  // fill beat, a plain input register
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_beat <= 1'b0;
    end else begin
      fill_beat <= fill_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accepted) begin
      beat_id <= l2_fill_id;
      beat_waiting <= waiting;
      beat_halves[0] <= l2_fill_data[11:0];
      beat_halves[1] <= l2_fill_data[75:64];
    end
  end

  // Decode of the beat. A waiting entry keeps its page until it is filled, so
  // the page read here still holds in the write clock.
  assign beat_vpage = entry_vpage[beat_id];
  assign beat_half = beat_halves[beat_vpage[0]];

  vpt_page_hash u_hash (
    .view  (beat_vpage[18:16]),
    .level (beat_vpage[15:12]),
    .px    (beat_vpage[5:0]),
    .py    (beat_vpage[11:6]),
    .vpage (beat_hash_vpage),
    .bank  (beat_bank),
    .index (beat_index),
    .tag   (beat_tag)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= 1'b0;
      fill_expected <= 1'b0;
    end else begin
      fill_pending <= fill_beat;
      fill_expected <= fill_beat & beat_waiting[beat_id];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_beat) begin
      fill_entry <= MISS_ENTRIES'(1) << beat_id;
      fill_ppage <= beat_half[PPAGE_W-1:0];
      fill_resident <= beat_half[11];
      fill_bank <= beat_bank;
      fill_index <= beat_index;
      fill_tag <= beat_tag;
    end
  end

  assign fill_write = fill_pending & fill_expected;
  assign unexpected_fill = fill_pending & ~fill_expected;
  assign busy = l2_req_valid | fill_beat | fill_pending;

endmodule
