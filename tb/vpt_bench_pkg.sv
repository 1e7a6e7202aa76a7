// Stimulus classes, page choice and the register map of the testbench.
package vpt_bench_pkg;
  import vpt_ref_pkg::*;

  localparam int MAX_LANES = 16;

  // register map
  localparam bit [11:0] CONTROL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] COMMIT = 12'h008;
  localparam bit [11:0] COMMAND = 12'h00c;
  localparam bit [11:0] SNAPSHOT = 12'h010;
  localparam bit [11:0] TABLE_BASE = 12'h014;
  localparam bit [11:0] POOL_BASE = 12'h018;
  localparam bit [11:0] VIEW_BASE = 12'h100;
  localparam bit [11:0] CNT_HITS = 12'h200;
  localparam bit [11:0] CNT_MISSES = 12'h204;
  localparam bit [11:0] CNT_DROPS = 12'h208;
  localparam bit [11:0] CNT_UNEXPECTED_FILLS = 12'h20c;
  localparam bit [11:0] CNT_REFUSED = 12'h210;

  typedef struct {
    bit valid;
    bit [2:0] view;
    bit [23:0] x;
    bit [23:0] y;
    bit [3:0] coverage;
    bit [127:0] depth;
  } lane_quad_t;

  // level-0 page near a view origin
  typedef struct {
    bit [2:0] view;
    bit [5:0] px;
    bit [5:0] py;
  } page_t;

  typedef class page_plan;

  // one transfer on the raster link, presented after an idle gap
  class raster_transfer;
    static int unsigned next_id = 1;
    lane_quad_t lanes[MAX_LANES];
    int gap;

    function new(int idle = 0);
      gap = idle;
      foreach (lanes[i]) begin
        lanes[i] = '{default: '0};
      end
    endfunction

    function int count();
      int total = 0;
      foreach (lanes[i]) begin
        if (lanes[i].valid) total++;
      end
      return total;
    endfunction

    // the quad id rides in the first depth, so the scoreboard can find every quad that leaves
    function void put(int lane, bit [2:0] view, bit [23:0] x, bit [23:0] y);
      lanes[lane].valid = 1;
      lanes[lane].view = view;
      lanes[lane].x = x;
      lanes[lane].y = y;
      lanes[lane].coverage = 4'($urandom_range(15, 1));
      lanes[lane].depth = {$urandom, $urandom, $urandom, next_id};
      next_id++;
    endfunction

    function void put_on_page(int lane, page_t page, bit [6:0] u, bit [6:0] v, vpt_settings settings);
      put(lane, page.view, page_plan::near(settings.views[page.view].origin_x, page.px, u),
          page_plan::near(settings.views[page.view].origin_y, page.py, v));
    endfunction

    function void put_anywhere_on_page(int lane, page_t page, vpt_settings settings);
      put_on_page(lane, page, 7'($urandom_range(127) & 7'h7e), 7'($urandom_range(127) & 7'h7e), settings);
    endfunction
  endclass

  // choice of pages and traffic over them
  class page_plan;

    // a coordinate within 4,095 texels of the origin, so its level is the view bias
    static function bit [23:0] near(bit [23:0] origin, bit [5:0] page, bit [6:0] texel);
      int target = int'(page) * 128 + int'(texel);
      int low = int'(origin) - 4095;
      int offset = ((target - low) % 8192 + 8192) % 8192;
      int value = low + offset;
      if (value > int'(origin) + 4095) value -= 8192;
      return 24'(value);
    endfunction

    static function translation_t translation(page_t page, vpt_settings settings);
      return page_of(page.view, settings.views[page.view].bias, page.px, page.py);
    endfunction

    static function bit reachable(page_t page, vpt_settings settings);
      bit [23:0] x = near(settings.views[page.view].origin_x, page.px, 64);
      bit [23:0] y = near(settings.views[page.view].origin_y, page.py, 64);
      translation_t where = translate(settings, page.view, x, y);
      return where.px == page.px && where.py == page.py && where.level == settings.views[page.view].bias;
    endfunction

    static function page_t random_page(bit [2:0] view);
      page_t page;
      page.view = view;
      page.px = 6'($urandom_range(63));
      page.py = 6'($urandom_range(63));
      return page;
    endfunction

    static function bit contains(page_t page, page_t pages[$]);
      foreach (pages[i]) begin
        if (pages[i] == page) return 1;
      end
      return 0;
    endfunction

    // 4 by 2 pages from an aligned corner fill all eight banks
    static function void bank_block(bit [2:0] view, bit [5:0] px, bit [5:0] py, ref page_t pages[$]);
      pages.delete();
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 4; column++) begin
          page_t page;
          page.view = view;
          page.px = {px[5:2], 2'(column)};
          page.py = {py[5:2], 1'b0, 1'(row)};
          pages.push_back(page);
        end
      end
    endfunction

    // eight pages of one bank with distinct words
    static function void same_bank(bit [2:0] view, bit [5:0] py, int bank_low, ref page_t pages[$]);
      pages.delete();
      for (int step = 0; step < 8; step++) begin
        page_t page;
        page.view = view;
        page.px = 6'(step * 4 + bank_low);
        page.py = py;
        pages.push_back(page);
      end
    endfunction

    // one quad a lane, taking the 4,096 quads of the page in raster order
    static function raster_transfer block(page_t page, int index, int lanes, vpt_settings settings);
      raster_transfer transfer = new();
      for (int lane = 0; lane < lanes; lane++) begin
        int quad = (index * lanes + lane) % 4096;
        transfer.put_on_page(lane, page, 7'(2 * (quad % 64)), 7'(2 * (quad / 64)), settings);
      end
      return transfer;
    endfunction

    // random transfers over a set of pages, most lanes on one page of the set
    static function void mixed(page_t pages[$], int transfers, int lane_percent, int gap_percent, int lanes,
                               vpt_settings settings, ref raster_transfer list[$]);
      list.delete();
      for (int count = 0; count < transfers; count++) begin
        raster_transfer transfer = new(($urandom_range(99) < gap_percent) ? $urandom_range(4, 1) : 0);
        int focus = $urandom_range(pages.size() - 1);
        for (int lane = 0; lane < lanes; lane++) begin
          if ($urandom_range(99) < lane_percent) begin
            int choice = ($urandom_range(99) < 60) ? focus : $urandom_range(pages.size() - 1);
            transfer.put_anywhere_on_page(lane, pages[choice], settings);
          end
        end
        if (transfer.count() == 0) transfer.put_anywhere_on_page(0, pages[focus], settings);
        list.push_back(transfer);
      end
    endfunction
  endclass

  // staged registers as software sees them
  class register_map;

    static function bit [31:0] staged_mask(bit [11:0] address);
      bit [11:0] word = {address[11:2], 2'b00};
      if (word == CONTROL) return 32'h1;
      if (word == TABLE_BASE) return 32'h3ffff;
      if (word == POOL_BASE) return 32'h1fff;
      if (word >= VIEW_BASE && word < VIEW_BASE + 12'h080) begin
        if (word[3:2] == 2'd0 || word[3:2] == 2'd1) return 32'hffffff;
        if (word[3:2] == 2'd2) return 32'hf;
      end
      return 0;
    endfunction

    static function bit [31:0] value(vpt_settings settings, bit [11:0] address);
      bit [11:0] word = {address[11:2], 2'b00};
      int view = (word - VIEW_BASE) >> 4;
      if (word == CONTROL) return 32'(settings.enable);
      if (word == TABLE_BASE) return 32'(settings.table_base);
      if (word == POOL_BASE) return 32'(settings.pool_base);
      if (word >= VIEW_BASE && word < VIEW_BASE + 12'h080) begin
        if (word[3:2] == 2'd0) return 32'(settings.views[view].origin_x);
        if (word[3:2] == 2'd1) return 32'(settings.views[view].origin_y);
        if (word[3:2] == 2'd2) return 32'(settings.views[view].bias);
      end
      return 0;
    endfunction

    static function void write(vpt_settings settings, bit [11:0] address, bit [31:0] data);
      bit [11:0] word = {address[11:2], 2'b00};
      int view = (word - VIEW_BASE) >> 4;
      if (word == CONTROL) settings.enable = data[0];
      else if (word == TABLE_BASE) settings.table_base = data[17:0];
      else if (word == POOL_BASE) settings.pool_base = data[12:0];
      else if (word >= VIEW_BASE && word < VIEW_BASE + 12'h080) begin
        if (word[3:2] == 2'd0) settings.views[view].origin_x = data[23:0];
        else if (word[3:2] == 2'd1) settings.views[view].origin_y = data[23:0];
        else if (word[3:2] == 2'd2) settings.views[view].bias = data[3:0];
      end
    endfunction

    // every staged register in address order
    static function void staged_addresses(ref bit [11:0] addresses[$]);
      addresses.delete();
      addresses.push_back(CONTROL);
      addresses.push_back(TABLE_BASE);
      addresses.push_back(POOL_BASE);
      for (int view = 0; view < VIEWS; view++) begin
        for (int field = 0; field < 3; field++) addresses.push_back(VIEW_BASE + 12'(16 * view + 4 * field));
      end
    endfunction

    static function vpt_settings defaults();
      vpt_settings settings = new();
      return settings;
    endfunction

    static function vpt_settings random_settings();
      vpt_settings settings = new();
      settings.enable = 1;
      settings.table_base = 18'($urandom_range(18'h3fffe, 1));
      settings.pool_base = 13'($urandom_range(13'h1ffe, 1));
      foreach (settings.views[view]) begin
        settings.views[view].origin_x = 24'($urandom_range(24'hffc000, 24'h4000));
        settings.views[view].origin_y = 24'($urandom_range(24'hffc000, 24'h4000));
        settings.views[view].bias = 0;
      end
      return settings;
    endfunction
  endclass

  // pending L2 fill
  class l2_fill;
    bit [3:0] id;
    bit [127:0] data;
    longint due_cycle;
  endclass

  // one AHB-Lite word transfer
  class ahb_transfer;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit selected;
    bit done;
    bit aborted;
    int wait_states;

    function new(bit is_write, bit [11:0] where, bit [31:0] value, bit select = 1);
      write = is_write;
      address = where;
      data = value;
      selected = select;
      done = 0;
      aborted = 0;
      wait_states = 0;
    endfunction
  endclass

endpackage
