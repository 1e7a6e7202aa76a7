// L2 request and fill link of the miss table
//
// Requests go out one per allocated entry, lowest entry first. The request
// register reloads only when it is empty, which costs a clock between requests
// but keeps l2_req_ready at the valid flop alone. An accepted fill is held for
// one clock, in which the registered stall keeps the front frozen and the fill
// writes the page-entry word through the bank's free port. A fill whose id
// names no entry waiting for its fill is dropped and counted.
module vpt_l2_link
  import vpt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 accept_open,
  input  logic                                 port_open,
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

  output logic                                 fill_accepted,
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
  logic                    fill_pending;
  logic                    fill_expected;
  logic [1:0][11:0]        fill_halves;
  logic [11:0]             fill_half;
  logic [VPAGE_W-1:0]      fill_vpage;
  logic [VPAGE_W-1:0]      fill_hash_vpage;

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

  assign l2_fill_ready = fill_open & ~fill_pending & port_open;
  assign fill_accepted = l2_fill_valid & l2_fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= 1'b0;
      fill_expected <= 1'b0;
    end else begin
      fill_pending <= fill_accepted;
      fill_expected <= fill_accepted & live[l2_fill_id] & sent[l2_fill_id] & ~filled[l2_fill_id];
    end
  end

  // Both page-table entries are kept and the page's lowest bit picks one in
  // the write clock, to keep the entry lookup off the input path.
  always_ff @(posedge clk) begin
    if (fill_accepted) begin
      fill_entry <= MISS_ENTRIES'(1) << l2_fill_id;
      fill_halves[0] <= l2_fill_data[11:0];
      fill_halves[1] <= l2_fill_data[75:64];
    end
  end

  // A live entry keeps its page until it is filled, so it is read in the
  // write clock.
  always_comb begin
    fill_vpage = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (fill_entry[entry]) begin
        fill_vpage = fill_vpage | entry_vpage[entry];
      end
    end
  end

  assign fill_half = fill_halves[fill_vpage[0]];
  assign fill_ppage = fill_half[PPAGE_W-1:0];
  assign fill_resident = fill_half[11];

  // word address of the filled page
  vpt_page_hash u_hash (
    .view  (fill_vpage[18:16]),
    .level (fill_vpage[15:12]),
    .px    (fill_vpage[5:0]),
    .py    (fill_vpage[11:6]),
    .vpage (fill_hash_vpage),
    .bank  (fill_bank),
    .index (fill_index),
    .tag   (fill_tag)
  );

  assign fill_write = fill_pending & fill_expected;
  assign unexpected_fill = fill_pending & ~fill_expected;
  assign busy = l2_req_valid | fill_pending;

endmodule
