// Scoreboard of quads, L2 traffic and dirty scans, checked against the reference model.
module vpt_tb_scoreboard
  import vpt_ref_pkg::*;
#(
  parameter int LANES = 8
) (
  input logic                   core_clk,
  input logic                   core_rst_n,

  input logic [LANES-1:0]       rq_valid,
  input logic                   rq_ready,
  input logic [LANES*24-1:0]    rq_x,
  input logic [LANES*24-1:0]    rq_y,
  input logic [LANES*3-1:0]     rq_view,
  input logic [LANES*4-1:0]     rq_coverage,
  input logic [LANES*128-1:0]   rq_depth,

  input logic [LANES-1:0]       tw_valid,
  input logic                   tw_ready,
  input logic [LANES*36-1:0]    tw_addr,
  input logic [LANES*4-1:0]     tw_coverage,
  input logic [LANES*128-1:0]   tw_depth,

  input logic                   l2_req_valid,
  input logic                   l2_req_ready,
  input logic [35:0]            l2_req_addr,
  input logic [3:0]             l2_req_id,
  input logic                   l2_fill_valid,
  input logic                   l2_fill_ready,
  input logic [3:0]             l2_fill_id,

  input logic                   ds_valid,
  input logic                   ds_ready,
  input logic [10:0]            ds_page,
  input logic [63:0]            ds_mask,
  input logic                   ds_last,

  output logic                  block_in_reset,
  output logic                  judging
);

  localparam int SWEEP_CLOCKS = 256;

  // model state
  vpt_settings live;
  vpt_settings committed;
  vpt_settings pending_settings;
  page_table table_model;
  page_order order;
  dirty_model dirty;
  quad_record records[int unsigned];
  bit dropped_ids[int unsigned];
  bit [12:0] pool_alternative;
  bit pool_ambiguous;

  // block reset: two synchronizer flops, then the flop that resets the core
  bit reset_sync1;
  bit reset_sync2;
  bit reset_core;
  int edges;
  longint cycle;
  int cycles_since_reset;
  int resets_seen;
  int first_open_delay;
  bit first_open_took;
  bit reload_pending;
  bit fill_waiting_in_reset;

  // counts since the last core reset
  int unsigned accepted;
  int unsigned expected_drops;
  int unsigned expected_unexpected_fills;
  int unsigned expected_refused;
  int outstanding;
  int lost_quads;

  // counts over the run
  int unsigned accepted_total;
  int unsigned left_total;
  int unsigned drops_total;
  int unsigned requests_total;
  int unsigned fills_total;
  int unsigned scans_done;
  int unsigned requests_since_reset;
  longint last_fill_cycle;
  longint last_accept_cycle;
  int unsigned accepts_at[longint];

  // L2 requests
  bit [35:0] l2_outstanding[int];
  int unsigned requests_in_epoch[bit [17:0]];
  bit touched[bit [18:0]];
  bit [7:0] word_tag[bit [10:0]];
  bit aliasing;
  // epochs with at least one page to judge
  int unsigned epochs_checked;

  // barriers of commit and invalidate
  typedef enum int {BARRIER_NONE, BARRIER_COMMIT, BARRIER_INVALIDATE} barrier_t;
  barrier_t barrier_pending;
  int unsigned barriers_seen;

  // dirty scan
  int scan_credit;
  bit scan_active;
  scan_beat_t scan_expected[$];
  int scan_position;
  int unsigned scan_beats;

  // measurement window
  bit measuring;
  int unsigned window_accepts;
  longint window_first_cycle;
  longint window_last_cycle;
  int max_latency;
  int unsigned measured_leaves;
  int unsigned measured_conflicts;

  // errors
  int errors;

  initial begin
    live = new();
    committed = new();
    pending_settings = new();
    table_model = new();
    order = new();
    dirty = new();
    pool_alternative = '0;
    pool_ambiguous = 0;
    reset_sync1 = 1;
    reset_sync2 = 1;
    reset_core = 1;
    edges = 0;
    cycle = 0;
    cycles_since_reset = 0;
    resets_seen = 0;
    first_open_delay = -1;
    first_open_took = 0;
    reload_pending = 0;
    fill_waiting_in_reset = 0;
    requests_since_reset = 0;
    last_fill_cycle = -1;
    last_accept_cycle = 0;
    accepted = 0;
    expected_drops = 0;
    expected_unexpected_fills = 0;
    expected_refused = 0;
    outstanding = 0;
    lost_quads = 0;
    accepted_total = 0;
    left_total = 0;
    drops_total = 0;
    requests_total = 0;
    fills_total = 0;
    scans_done = 0;
    aliasing = 0;
    epochs_checked = 0;
    barrier_pending = BARRIER_NONE;
    barriers_seen = 0;
    scan_credit = 0;
    scan_active = 0;
    scan_position = 0;
    scan_beats = 0;
    measuring = 0;
    window_accepts = 0;
    window_first_cycle = -1;
    window_last_cycle = -1;
    max_latency = 0;
    measured_leaves = 0;
    measured_conflicts = 0;
    errors = 0;
  end

  // other bench processes read these on the same edge, so they change only after it
  initial begin
    block_in_reset = 1'b1;
    judging = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $error("[%0t] %s", $realtime, message);
  endfunction

  // test hooks
  function automatic void expect_commit(vpt_settings settings);
    committed = settings.copy();
    pending_settings = settings.copy();
    barrier_pending = BARRIER_COMMIT;
  endfunction

  function automatic void expect_invalidate();
    barrier_pending = BARRIER_INVALIDATE;
  endfunction

  // used where a fabric reset may or may not have cut a commit short
  function automatic void expect_either_pool(bit [12:0] other);
    if (other != live.pool_base) begin
      pool_alternative = other;
      pool_ambiguous = 1;
    end
  endfunction

  // the capture waits until the block is idle, so every quad still inside came after it
  function automatic void pool_committed(bit [12:0] pool_base);
    live.pool_base = pool_base;
    pool_ambiguous = 0;
    foreach (records[id]) begin
      records[id].pool_base = pool_base;
    end
  endfunction

  function automatic void set_committed(vpt_settings settings);
    committed = settings.copy();
  endfunction

  function automatic void expect_scan();
    scan_credit++;
  endfunction

  function automatic void expect_refused();
    expected_refused++;
  endfunction

  function automatic void start_window();
    measuring = 1;
    window_accepts = 0;
    window_first_cycle = -1;
    window_last_cycle = -1;
    max_latency = 0;
    measured_leaves = 0;
    measured_conflicts = 0;
  endfunction

  function automatic void stop_window();
    measuring = 0;
  endfunction

  function automatic bit commit_seen();
    return barrier_pending == BARRIER_NONE;
  endfunction

  function automatic void drop_barrier(vpt_settings settings);
    barrier_pending = BARRIER_NONE;
    live = settings.copy();
  endfunction

  function automatic int unsigned accepts_between(longint first, longint last);
    int unsigned total = 0;
    for (longint at = first; at <= last; at++) begin
      if (accepts_at.exists(at)) total += accepts_at[at];
    end
    return total;
  endfunction

  function automatic bit quiet();
    return outstanding == 0 && l2_outstanding.num() == 0 && !scan_active;
  endfunction

  // one request per page and epoch unless two pages share a bank word
  function automatic void check_epoch(string where);
    int unsigned wanted[bit [17:0]];
    foreach (touched[vpage]) begin
      bit [17:0] pair = vpage[18:1];
      if (wanted.exists(pair)) wanted[pair]++;
      else wanted[pair] = 1;
    end
    foreach (wanted[pair]) begin
      int unsigned seen = requests_in_epoch.exists(pair) ? requests_in_epoch[pair] : 0;
      if (seen < wanted[pair]) begin
        fail($sformatf("%s: table pair %05h fetched %0d times for %0d pages", where, pair, seen, wanted[pair]));
      end
      else if (!aliasing && seen != wanted[pair]) begin
        fail($sformatf("%s: table pair %05h fetched %0d times for %0d pages (duplicate miss entries)",
                       where, pair, seen, wanted[pair]));
      end
    end
    foreach (requests_in_epoch[pair]) begin
      if (!wanted.exists(pair)) fail($sformatf("%s: table pair %05h fetched with no quad on it", where, pair));
    end
    if (touched.num() != 0) epochs_checked++;
  endfunction

  function automatic void new_epoch();
    requests_in_epoch.delete();
    touched.delete();
    word_tag.delete();
    aliasing = 0;
  endfunction

  function automatic void block_reset();
    lost_quads += outstanding;
    records.delete();
    dropped_ids.delete();
    order.clear();
    dirty.clear();
    l2_outstanding.delete();
    new_epoch();
    outstanding = 0;
    accepted = 0;
    expected_drops = 0;
    expected_unexpected_fills = 0;
    expected_refused = 0;
    requests_since_reset = 0;
    barrier_pending = BARRIER_NONE;
    scan_active = 0;
    scan_credit = 0;
    pool_ambiguous = 0;
    reload_pending = 1;
  endfunction

  function automatic void resolve_pool(bit [12:0] seen);
    pool_ambiguous = 0;
    if (seen == pool_alternative) begin
      live.pool_base = pool_alternative;
      foreach (records[id]) begin
        records[id].pool_base = pool_alternative;
      end
    end
  endfunction

  // accepted quads
  function automatic void take_transfer();
    bit [18:0] pages[$];
    bit [2:0] banks[$];
    bit conflict = 0;
    translation_t where[LANES];

    if (!live.enable) fail("raster transfer accepted while the block is disabled");
    for (int lane = 0; lane < LANES; lane++) begin
      if (rq_valid[lane]) begin
        where[lane] = translate(live, rq_view[lane*3 +: 3], rq_x[lane*24 +: 24], rq_y[lane*24 +: 24]);
        if (!(where[lane].vpage inside {pages})) begin
          if (where[lane].bank inside {banks}) conflict = 1;
          pages.push_back(where[lane].vpage);
          banks.push_back(where[lane].bank);
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (rq_valid[lane]) begin
        quad_record record = new();
        bit [10:0] word;
        record.id = rq_depth[lane*128 +: 32];
        record.lane = lane;
        record.view = rq_view[lane*3 +: 3];
        record.x = rq_x[lane*24 +: 24];
        record.y = rq_y[lane*24 +: 24];
        record.coverage = rq_coverage[lane*4 +: 4];
        record.depth = rq_depth[lane*128 +: 128];
        record.where = where[lane];
        record.ppage = table_model.ppage(record.where.vpage);
        record.resident = table_model.resident(record.where.vpage);
        record.pool_base = live.pool_base;
        record.accept_cycle = cycle;
        record.measured = measuring;
        record.conflict = conflict;
        if (records.exists(record.id) || dropped_ids.exists(record.id)) begin
          fail($sformatf("bench reused quad id %0d", record.id));
        end
        accepted++;
        accepted_total++;
        touched[record.where.vpage] = 1;
        word = {record.where.bank, record.where.index};
        if (word_tag.exists(word) && word_tag[word] != record.where.tag) aliasing = 1;
        word_tag[word] = record.where.tag;
        last_accept_cycle = cycle;
        if (accepts_at.exists(cycle)) accepts_at[cycle]++;
        else accepts_at[cycle] = 1;
        if (record.resident) begin
          records[record.id] = record;
          order.accept(record.where.vpage, record.id);
          outstanding++;
        end
        else begin
          dropped_ids[record.id] = 1;
          expected_drops++;
          drops_total++;
        end
        if (measuring) begin
          window_accepts++;
          if (window_first_cycle < 0) window_first_cycle = cycle;
          window_last_cycle = cycle;
          if (conflict) measured_conflicts++;
        end
      end
    end
  endfunction

  // quads written out
  function automatic void take_writes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (tw_valid[lane]) begin
        int unsigned id = tw_depth[lane*128 +: 32];
        quad_record record;
        bit [35:0] address = tw_addr[lane*36 +: 36];
        int latency;

        if ($isunknown(tw_addr[lane*36 +: 36]) || $isunknown(tw_depth[lane*128 +: 128])) begin
          fail($sformatf("lane %0d writes an unknown address or depth", lane));
          continue;
        end
        if (scan_active) fail($sformatf("quad %0d written during a dirty scan", id));
        if (!records.exists(id)) begin
          if (dropped_ids.exists(id)) begin
            fail($sformatf("quad %0d of a non-resident page was written on lane %0d", id, lane));
          end
          else fail($sformatf("lane %0d wrote an unknown quad (id %0d, address %09h)", lane, id, address));
          continue;
        end
        record = records[id];

        if (pool_ambiguous && address[35:23] != record.pool_base) resolve_pool(address[35:23]);
        if (address !== record.address()) begin
          fail($sformatf("%s left on lane %0d with address %09h, expected %09h", record.describe(), lane,
                         address, record.address()));
        end
        if (tw_coverage[lane*4 +: 4] !== record.coverage) begin
          fail($sformatf("%s left with coverage %h, expected %h", record.describe(), tw_coverage[lane*4 +: 4],
                         record.coverage));
        end
        if (tw_depth[lane*128 +: 128] !== record.depth) begin
          fail($sformatf("%s left with depth %h, expected %h", record.describe(), tw_depth[lane*128 +: 128],
                         record.depth));
        end
        if (!order.is_next(record.where.vpage, id)) begin
          fail($sformatf("%s left before quad %0d of the same page", record.describe(),
                         order.next_of(record.where.vpage)));
        end

        latency = int'(cycle - record.accept_cycle);
        if (record.measured && !record.conflict) begin
          measured_leaves++;
          if (latency > max_latency) max_latency = latency;
        end

        dirty.mark(record.ppage, record.where.region);
        order.remove(record.where.vpage, id);
        records.delete(id);
        outstanding--;
        left_total++;
      end
    end
  endfunction

  // L2 requests and fills
  function automatic void take_request();
    int id = l2_req_id;
    bit [17:0] pair = l2_req_addr[17:0];
    requests_total++;
    requests_since_reset++;
    if ($isunknown(l2_req_addr) || $isunknown(l2_req_id)) begin
      fail("L2 request with an unknown address or id");
      return;
    end
    if (l2_outstanding.exists(id)) fail($sformatf("L2 request id %0d reused before its fill", id));
    l2_outstanding[id] = l2_req_addr;
    if (l2_req_addr[35:18] != live.table_base) begin
      fail($sformatf("L2 request %09h outside the page table at %05h", l2_req_addr, live.table_base));
    end
    if (!touched.exists({pair, 1'b0}) && !touched.exists({pair, 1'b1})) begin
      fail($sformatf("L2 request for table pair %05h, which no accepted quad uses", pair));
    end
    if (requests_in_epoch.exists(pair)) requests_in_epoch[pair]++;
    else requests_in_epoch[pair] = 1;
  endfunction

  function automatic void take_fill();
    int id = l2_fill_id;
    fills_total++;
    last_fill_cycle = cycle;
    if (l2_outstanding.exists(id)) l2_outstanding.delete(id);
    else expected_unexpected_fills++;
  endfunction

  // dirty scan beats
  function automatic void take_scan_beat();
    scan_beat_t beat;
    if (!scan_active) begin
      if (scan_credit == 0) fail("dirty scan beat with no scan requested");
      else scan_credit--;
      scan_active = 1;
      dirty.expected_scan(scan_expected);
      scan_position = 0;
    end
    scan_beats++;
    if (scan_position >= scan_expected.size()) begin
      fail($sformatf("dirty scan sent page %0d mask %h after its expected end", ds_page, ds_mask));
    end
    else begin
      beat = scan_expected[scan_position];
      if (ds_page !== beat.page || ds_mask !== beat.mask || ds_last !== beat.last) begin
        fail($sformatf("dirty scan beat %0d is page %0d mask %h last %b, expected page %0d mask %h last %b",
                       scan_position, ds_page, ds_mask, ds_last, beat.page, beat.mask, beat.last));
      end
    end
    scan_position++;
    if (ds_last === 1'b1) begin
      if (scan_position < scan_expected.size()) begin
        fail($sformatf("dirty scan ended after %0d beats, expected %0d", scan_position, scan_expected.size()));
      end
      dirty.clear();
      scan_active = 0;
      scans_done++;
    end
  endfunction

  // per clock, from the values just before the edge
  always @(posedge core_clk) begin
    bit in_reset;

    in_reset = reset_core;
    cycle++;
    if (edges >= 3) begin
      if ($isunknown({rq_ready, tw_valid, l2_req_valid, l2_fill_ready, ds_valid}) && !in_reset &&
          cycles_since_reset > 1) begin
        fail("unknown value on a handshake output of the block");
      end

      if (in_reset) begin
        if (rq_ready !== 1'b0) fail($sformatf("rq_ready is %b while the block is in reset", rq_ready));
        if (l2_fill_ready !== 1'b0) fail($sformatf("l2_fill_ready is %b while the block is in reset", l2_fill_ready));
        if (cycles_since_reset != 0) resets_seen++;
        if (l2_fill_valid === 1'b1) fill_waiting_in_reset = 1;
        cycles_since_reset = 0;
        first_open_delay = -1;
        block_reset();
      end
      else begin
        cycles_since_reset++;
        if (cycles_since_reset <= SWEEP_CLOCKS) begin
          if (rq_ready !== 1'b0) begin
            fail($sformatf("rq_ready is %b %0d clocks after reset, during the sweep", rq_ready, cycles_since_reset));
          end
          if (l2_fill_ready !== 1'b0) begin
            fail($sformatf("l2_fill_ready is %b %0d clocks after reset, during the sweep", l2_fill_ready,
                           cycles_since_reset));
          end
          if (ds_valid !== 1'b0) fail("ds_valid is high during the sweep");
        end
        // the reload takes whatever was committed by the time the input opens
        if (rq_ready === 1'b1 && first_open_delay < 0) begin
          first_open_delay = cycles_since_reset;
          first_open_took = (rq_valid != '0);
        end
        if (reload_pending && (rq_ready === 1'b1 || l2_fill_ready === 1'b1)) begin
          live = committed.copy();
          reload_pending = 0;
        end

        if (rq_ready === 1'b1 && rq_valid != '0) take_transfer();
        if (tw_ready === 1'b1 && tw_valid != '0) take_writes();
        if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) take_request();
        if (l2_fill_valid === 1'b1 && l2_fill_ready === 1'b1) take_fill();
        if (ds_valid === 1'b1 && ds_ready === 1'b1) take_scan_beat();
        else if (ds_valid === 1'b1 && !scan_active && scan_credit == 0) fail("ds_valid is high with no scan requested");

        if (barrier_pending == BARRIER_COMMIT && rq_ready === 1'b0 && outstanding == 0) begin
          live = pending_settings.copy();
          pool_ambiguous = 0;
          barrier_pending = BARRIER_NONE;
          barriers_seen++;
        end

        // dropped quads are not seen to leave, so the new epoch waits until their requests are out
        if (barrier_pending == BARRIER_INVALIDATE && rq_ready === 1'b0 && outstanding == 0 &&
            l2_outstanding.num() == 0 && l2_req_valid !== 1'b1 && cycle - last_accept_cycle >= 16) begin
          check_epoch("invalidate");
          new_epoch();
          barrier_pending = BARRIER_NONE;
          barriers_seen++;
        end
      end
    end

    reset_core = reset_sync2;
    reset_sync2 = reset_sync1;
    reset_sync1 = !core_rst_n;
    edges++;
    block_in_reset <= reset_core;
    judging <= (edges >= 3);
  end

endmodule
