// Page-entry bank with its request slot (S5), read (S6) and tag check
//
// The S5 register drives the SRAM pins, and the SRAM's own output register
// holds S6. While the front is stalled the SRAM is not read, so its output
// keeps the word of the lookup held in S6, and a fill writes through the idle
// port in such a clock. Sweep writes have the port to themselves because they
// only run while the pipe is idle.
module vpt_bank
  import vpt_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic                 stall,

  input  logic                 request_valid,
  input  logic [VPAGE_W-1:0]   request_vpage,
  input  logic [7:0]           request_index,
  input  logic [7:0]           request_tag,
  input  logic [LANES-1:0]     request_lanes,

  input  logic                 sweep_valid,
  input  logic [7:0]           sweep_index,

  input  logic                 fill_valid,
  input  logic [7:0]           fill_index,
  input  logic [63:0]          fill_word,

  output logic [VPAGE_W-1:0]   next_vpage,

  output logic                 s6_valid,
  output logic [VPAGE_W-1:0]   s6_vpage,
  output logic [LANES-1:0]     s6_lanes,
  output logic                 s6_hit,
  output logic                 s6_resident,
  output logic [PPAGE_W-1:0]   s6_ppage
);

  logic                s5_valid;
  logic [VPAGE_W-1:0]  s5_vpage;
  logic [LANES-1:0]    s5_lanes;
  logic [7:0]          s5_index;
  logic [7:0]          s5_tag;
  logic [7:0]          s6_tag;
  logic                ram_enable;
  logic                ram_write;
  logic [7:0]          ram_address;
  logic [63:0]         ram_write_data;
  logic [63:0]         word;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else if (!stall) begin
      s5_valid <= request_valid;
      s6_valid <= s5_valid;
    end
  end

  // S5 request slot
  vpt_stall_register #(
    .WIDTH (VPAGE_W + 8 + 8 + LANES)
  ) u_s5 (
    .clk     (clk),
    .test_en (test_en),
    .enable  (~stall & request_valid),
    .d       ({request_vpage, request_index, request_tag, request_lanes}),
    .q       ({s5_vpage, s5_index, s5_tag, s5_lanes})
  );

  // SRAM port
  always_comb begin
    if (sweep_valid) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = sweep_index;
      ram_write_data = '0;
    end else if (fill_valid) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = fill_index;
      ram_write_data = fill_word;
    end else begin
      ram_enable = s5_valid & ~stall;
      ram_write = 1'b0;
      ram_address = s5_index;
      ram_write_data = fill_word;
    end
  end

  vpt_sram_sp256x64 u_ram (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_write_data),
    .rdata (word)
  );

  // S6 lookup beside the SRAM output
  vpt_stall_register #(
    .WIDTH (VPAGE_W + 8 + LANES)
  ) u_s6 (
    .clk     (clk),
    .test_en (test_en),
    .enable  (~stall & s5_valid),
    .d       ({s5_vpage, s5_tag, s5_lanes}),
    .q       ({s6_vpage, s6_tag, s6_lanes})
  );

  // page that S6 holds in the next clock, for the registered miss compare
  assign next_vpage = stall ? s6_vpage : s5_vpage;

  // tag and residency check
  assign s6_hit = word[20] & (word[18:11] == s6_tag);
  assign s6_resident = word[19];
  assign s6_ppage = word[PPAGE_W-1:0];

endmodule
