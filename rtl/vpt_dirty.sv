// Dirty masks of the 2,048 physical pages and the dirty scan.
// Every page has a 64-bit region mask in one of 16 register-file banks (bank ppage[3:0],
// word ppage[10:4]). Marks from the output lanes are grouped into page records and
// merged in two buffers, one for each column of eight banks, which write one merged
// word a clock per column through registers placed beside the column. A scan empties
// the buffers, then reads, reports and clears every word in page order.
module vpt_dirty
  import vpt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,
  input  logic [LANES-1:0]         mark_valid,
  input  logic [LANES*PPAGE_W-1:0] mark_page,
  input  logic [LANES*6-1:0]       mark_region,
  output logic                     mark_room,
  input  logic                     sweep_valid,
  input  logic [6:0]               sweep_index,
  input  logic                     scan_start,
  output logic                     scan_busy,
  output logic                     ds_valid,
  input  logic                     ds_ready,
  output logic [PPAGE_W-1:0]       ds_page,
  output logic [63:0]              ds_mask,
  output logic                     ds_last
);

  localparam int HALVES = 2;
  localparam int HALF_BANKS = DIRTY_BANKS / HALVES;

  logic [HALVES-1:0]            accept;
  logic [HALVES-1:0]            accept_next;
  logic [HALVES-1:0][1:0]       record_valid;
  logic [HALVES-1:0][1:0][9:0]  record_key;
  logic [HALVES-1:0][1:0][63:0] record_bits;
  logic                         records_empty;
  logic [HALVES-1:0]            buffer_empty;
  logic [HALVES-1:0]            drain_enable;
  logic [HALVES-1:0]            write_valid;
  logic [HALVES-1:0][2:0]       write_bank;
  logic [HALVES-1:0][6:0]       write_word;
  logic [HALVES-1:0][63:0]      write_bits;
  logic                         walking;
  logic                         read_enable;
  logic [6:0]                   scan_word;
  logic [DIRTY_BANKS-1:0][63:0] read_data;

  // bank inputs, registered per column
  logic [HALVES-1:0]                 bank_read;
  logic [HALVES-1:0][HALF_BANKS-1:0] bank_write;
  logic [HALVES-1:0][6:0]            bank_address;
  logic [HALVES-1:0][63:0]           bank_data;
  logic [HALVES-1:0][63:0]           bank_mask;

  // page records, two a clock for each column
  vpt_dirty_group #(
    .LANES (LANES)
  ) u_group (
    .clk          (clk),
    .rst          (rst),
    .mark_valid   (mark_valid),
    .mark_page    (mark_page),
    .mark_region  (mark_region),
    .mark_room    (mark_room),
    .accept       (accept),
    .accept_next  (accept_next),
    .record_valid (record_valid),
    .record_key   (record_key),
    .record_bits  (record_bits),
    .empty        (records_empty)
  );

  // merging buffers, west then east
  for (genvar half = 0; half < HALVES; half++) begin : g_half
    vpt_dirty_merge #(
      .LANES (LANES)
    ) u_merge (
      .clk          (clk),
      .rst          (rst),
      .record_valid (record_valid[half]),
      .record_key   (record_key[half]),
      .record_bits  (record_bits[half]),
      .accept       (accept[half]),
      .accept_next  (accept_next[half]),
      .drain_enable (drain_enable[half]),
      .empty        (buffer_empty[half]),
      .write_valid  (write_valid[half]),
      .write_bank   (write_bank[half]),
      .write_word   (write_word[half]),
      .write_bits   (write_bits[half])
    );
  end

  // bank port registers, west then east
  for (genvar half = 0; half < HALVES; half++) begin : g_port
    vpt_dirty_port u_port (
      .clk          (clk),
      .rst          (rst),
      .test_en      (test_en),
      .sweep_valid  (sweep_valid),
      .sweep_index  (sweep_index),
      .walking      (walking),
      .drain_enable (drain_enable[half]),
      .scan_read    (read_enable),
      .scan_word    (scan_word),
      .write_valid  (write_valid[half]),
      .write_bank   (write_bank[half]),
      .write_word   (write_word[half]),
      .write_bits   (write_bits[half]),
      .bank_read    (bank_read[half]),
      .bank_write   (bank_write[half]),
      .bank_address (bank_address[half]),
      .bank_data    (bank_data[half]),
      .bank_mask    (bank_mask[half])
    );
  end

  // mask banks
  for (genvar bank = 0; bank < DIRTY_BANKS; bank++) begin : g_bank
    localparam int HALF = bank / HALF_BANKS;

    vpt_rf128x64 u_bank (
      .clk   (clk),
      .ren   (bank_read[HALF]),
      .raddr (bank_address[HALF]),
      .rdata (read_data[bank]),
      .wen   (bank_write[HALF][bank % HALF_BANKS]),
      .waddr (bank_address[HALF]),
      .wdata (bank_data[HALF]),
      .wmask (bank_mask[HALF])
    );
  end

  // scan and ds_ stream
  vpt_dirty_scan u_scan (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .scan_start    (scan_start),
    .buffers_empty (records_empty & &buffer_empty),
    .scan_busy     (scan_busy),
    .walking       (walking),
    .read_enable   (read_enable),
    .scan_word     (scan_word),
    .read_data     (read_data),
    .ds_valid      (ds_valid),
    .ds_ready      (ds_ready),
    .ds_page       (ds_page),
    .ds_mask       (ds_mask),
    .ds_last       (ds_last)
  );

endmodule
