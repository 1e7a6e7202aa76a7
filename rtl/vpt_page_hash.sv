// Virtual page, bank, index and tag of a quad (stage S3)
module vpt_page_hash
  import vpt_pkg::*;
(
  input  logic [VIEW_W-1:0]  view,
  input  logic [LEVEL_W-1:0] level,
  input  logic [5:0]         px,
  input  logic [5:0]         py,
  output logic [VPAGE_W-1:0] vpage,
  output logic [2:0]         bank,
  output logic [7:0]         index,
  output logic [7:0]         tag
);

  assign vpage = {view, level, py, px};

  // The four pages around any position fall in four different banks, and
  // (bank, index, tag) maps back to exactly one page.
  assign bank = {px[1] ^ py[1] ^ level[0] ^ view[0], py[0], px[0]};
  assign index = {py[4:1] ^ level, px[5:2] ^ {view, py[5]}};
  assign tag = {view, level, py[5]};

endmodule
