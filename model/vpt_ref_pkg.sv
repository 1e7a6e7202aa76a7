// Transaction-level reference model of the page table addresser.
package vpt_ref_pkg;

  localparam int VIEWS = 8;

  // register set
  typedef struct {
    bit [23:0] origin_x;
    bit [23:0] origin_y;
    bit [3:0] bias;
  } view_setting_t;

  class vpt_settings;
    bit enable;
    bit [17:0] table_base;
    bit [12:0] pool_base;
    view_setting_t views[VIEWS];

    function new();
      enable = 0;
      table_base = '0;
      pool_base = '0;
      foreach (views[v]) begin
        views[v].origin_x = '0;
        views[v].origin_y = '0;
        views[v].bias = '0;
      end
    endfunction

    function vpt_settings copy();
      vpt_settings other = new();
      other.enable = enable;
      other.table_base = table_base;
      other.pool_base = pool_base;
      other.views = views;
      return other;
    endfunction

    function bit same_lookup(vpt_settings other);
      if (table_base != other.table_base) return 0;
      foreach (views[v]) begin
        if (views[v] != other.views[v]) return 0;
      end
      return 1;
    endfunction
  endclass

  // translation of one quad
  typedef struct {
    bit [4:0] bit_length;
    bit [3:0] level;
    bit [6:0] u;
    bit [6:0] v;
    bit [5:0] px;
    bit [5:0] py;
    bit [18:0] vpage;
    bit [2:0] bank;
    bit [7:0] index;
    bit [7:0] tag;
    bit [5:0] region;
    bit [11:0] offset;
  } translation_t;

  function automatic bit [4:0] bit_length(bit [23:0] value);
    for (int i = 23; i >= 0; i--) begin
      if (value[i]) return 5'(i + 1);
    end
    return 0;
  endfunction

  function automatic bit [23:0] distance(bit [23:0] position, bit [23:0] origin);
    return (position >= origin) ? position - origin : origin - position;
  endfunction

  function automatic bit [3:0] level_of(bit [4:0] length, bit [3:0] bias);
    int level = (length > 12) ? int'(length) - 12 : 0;
    level = level + int'(bias);
    return (level > 15) ? 4'd15 : 4'(level);
  endfunction

  function automatic translation_t page_of(bit [2:0] view, bit [3:0] level, bit [5:0] px, bit [5:0] py);
    translation_t t;
    t = '{default: '0};
    t.level = level;
    t.px = px;
    t.py = py;
    t.vpage = {view, level, py, px};
    t.bank = {px[1] ^ py[1] ^ level[0] ^ view[0], py[0], px[0]};
    t.index = {py[4:1] ^ level, px[5:2] ^ {view, py[5]}};
    t.tag = {view, level, py[5]};
    return t;
  endfunction

  function automatic translation_t translate(vpt_settings settings, bit [2:0] view, bit [23:0] x, bit [23:0] y);
    translation_t t;
    bit [4:0] length_x = bit_length(distance(x, settings.views[view].origin_x));
    bit [4:0] length_y = bit_length(distance(y, settings.views[view].origin_y));
    bit [4:0] length = (length_x > length_y) ? length_x : length_y;
    bit [3:0] level = level_of(length, settings.views[view].bias);
    bit [23:0] x_level = x >> level;
    bit [23:0] y_level = y >> level;

    t = page_of(view, level, x_level[12:7], y_level[12:7]);
    t.bit_length = length;
    t.u = x_level[6:0];
    t.v = y_level[6:0];
    t.region = {t.v[6:4], t.u[6:4]};
    t.offset = {t.v[6:4], t.u[6:4], t.v[3:1], t.u[3:1]};
    return t;
  endfunction

  function automatic bit [35:0] write_address(bit [12:0] pool_base, bit [10:0] ppage, bit [11:0] offset);
    return {pool_base, ppage, offset};
  endfunction

  function automatic bit [35:0] table_address(bit [17:0] table_base, bit [18:0] vpage);
    return {table_base, vpage[18:1]};
  endfunction

  // page table in L2
  class page_table;
    bit nonresident[bit [18:0]];
    bit [10:0] ppage_choice[bit [18:0]];

    local function bit [31:0] mix(bit [18:0] vpage, bit [31:0] salt);
      bit [31:0] h = {13'd0, vpage} ^ salt;
      h = h * 32'h9e3779b1;
      h = h ^ (h >> 15);
      h = h * 32'h85ebca6b;
      h = h ^ (h >> 13);
      return h;
    endfunction

    function bit [10:0] ppage(bit [18:0] vpage);
      bit [31:0] h;
      if (ppage_choice.exists(vpage)) return ppage_choice[vpage];
      h = mix(vpage, 32'h5a17_c3e1);
      return h[26:16];
    endfunction

    function bit resident(bit [18:0] vpage);
      return !nonresident.exists(vpage);
    endfunction

    function void set_resident(bit [18:0] vpage, bit value);
      if (value) nonresident.delete(vpage);
      else nonresident[vpage] = 1;
    endfunction

    function void set_ppage(bit [18:0] vpage, bit [10:0] value);
      ppage_choice[vpage] = value;
    endfunction

    // bits 63:12 are not part of the entry, so they carry junk
    function bit [63:0] entry(bit [18:0] vpage);
      bit [31:0] junk_low = mix(vpage, 32'h0bad_f00d);
      bit [31:0] junk_high = mix(vpage, 32'h7e57_1234);
      return {junk_high, junk_low[31:12], resident(vpage), ppage(vpage)};
    endfunction

    function bit [127:0] fill_data(bit [17:0] pair);
      return {entry({pair, 1'b1}), entry({pair, 1'b0})};
    endfunction
  endclass

  // one accepted quad
  class quad_record;
    int unsigned id;
    int lane;
    bit [2:0] view;
    bit [23:0] x;
    bit [23:0] y;
    bit [3:0] coverage;
    bit [127:0] depth;
    translation_t where;
    bit resident;
    bit [10:0] ppage;
    bit [12:0] pool_base;
    longint accept_cycle;
    bit measured;
    bit conflict;

    function bit [35:0] address();
      return write_address(pool_base, ppage, where.offset);
    endfunction

    function string describe();
      return $sformatf("quad %0d (lane %0d view %0d x %0d y %0d, level %0d page %05h)",
                       id, lane, view, x, y, where.level, where.vpage);
    endfunction
  endclass

  // acceptance order of each virtual page
  class page_order;
    int unsigned waiting[bit [18:0]][$];

    function void accept(bit [18:0] vpage, int unsigned id);
      waiting[vpage].push_back(id);
    endfunction

    function bit is_next(bit [18:0] vpage, int unsigned id);
      if (!waiting.exists(vpage)) return 0;
      if (waiting[vpage].size() == 0) return 0;
      return waiting[vpage][0] == id;
    endfunction

    function int unsigned next_of(bit [18:0] vpage);
      if (!waiting.exists(vpage) || waiting[vpage].size() == 0) return 0;
      return waiting[vpage][0];
    endfunction

    function int unsigned count(bit [18:0] vpage);
      if (!waiting.exists(vpage)) return 0;
      return waiting[vpage].size();
    endfunction

    function void remove(bit [18:0] vpage, int unsigned id);
      int unsigned ids[$];
      if (!waiting.exists(vpage)) return;
      ids = waiting[vpage];
      foreach (ids[i]) begin
        if (ids[i] == id) begin
          ids.delete(i);
          break;
        end
      end
      if (ids.size() == 0) waiting.delete(vpage);
      else waiting[vpage] = ids;
    endfunction

    function void clear();
      waiting.delete();
    endfunction
  endclass

  // dirty masks and the scan stream
  typedef struct {
    bit [10:0] page;
    bit [63:0] mask;
    bit last;
  } scan_beat_t;

  class dirty_model;
    bit [63:0] masks[bit [10:0]];

    function void mark(bit [10:0] ppage, bit [5:0] region);
      bit [63:0] bit_of_region = 64'd1 << region;
      if (masks.exists(ppage)) masks[ppage] |= bit_of_region;
      else masks[ppage] = bit_of_region;
    endfunction

    function int pages();
      return masks.num();
    endfunction

    function void clear();
      masks.delete();
    endfunction

    // ascending pages, last flag on the final beat, one empty beat when clean
    function void expected_scan(ref scan_beat_t beats[$]);
      scan_beat_t beat;
      beats.delete();
      foreach (masks[page]) begin
        beat.page = page;
        beat.mask = masks[page];
        beat.last = 0;
        beats.push_back(beat);
      end
      if (beats.size() == 0) begin
        beat.page = 0;
        beat.mask = 0;
        beat.last = 1;
        beats.push_back(beat);
      end
      else begin
        beats[beats.size() - 1].last = 1;
      end
    endfunction
  endclass

endpackage
