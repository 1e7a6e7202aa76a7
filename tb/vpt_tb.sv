// Self-checking testbench of vpt. Pick a run with +test=NAME, and optionally +seed=N.
module vpt_tb;
  import vpt_ref_pkg::*;
  import vpt_bench_pkg::*;

  // lane count of the block
  localparam int LANES = vpt_pkg::LANE_COUNT;

  localparam int STATUS_COMMIT_BUSY = 0;
  localparam int STATUS_COMMAND_BUSY = 1;
  localparam int STATUS_SNAPSHOT_BUSY = 2;
  localparam int STATUS_RUNNING = 3;
  localparam int STATUS_SCAN_ACTIVE = 4;

  localparam int COMMAND_INVALIDATE = 1;
  localparam int COMMAND_SCAN = 2;

  localparam int HIT_LATENCY_LIMIT = 10;
  localparam int HOT_PAGE_FLOOR_PCT = 80;
  localparam int HOT_PAGE_WINDOW = 512;

  // clocks and resets
  real core_period_ns;
  real fabric_period_ns;
  logic core_clk;
  logic ahb_hclk;
  logic core_rst_n;
  logic ahb_hresetn;

  // block ports
  logic [LANES-1:0]          rq_valid;
  logic                      rq_ready;
  logic [LANES*24-1:0]       rq_x;
  logic [LANES*24-1:0]       rq_y;
  logic [LANES*3-1:0]        rq_view;
  logic [LANES*4-1:0]        rq_coverage;
  logic [LANES*128-1:0]      rq_depth;
  logic [LANES-1:0]          tw_valid;
  logic                      tw_ready;
  logic [LANES*36-1:0]       tw_addr;
  logic [LANES*4-1:0]        tw_coverage;
  logic [LANES*128-1:0]      tw_depth;
  logic                      l2_req_valid;
  logic                      l2_req_ready;
  logic [35:0]               l2_req_addr;
  logic [3:0]                l2_req_id;
  logic                      l2_fill_valid;
  logic                      l2_fill_ready;
  logic [3:0]                l2_fill_id;
  logic [127:0]              l2_fill_data;
  logic                      ds_valid;
  logic                      ds_ready;
  logic [10:0]               ds_page;
  logic [63:0]               ds_mask;
  logic                      ds_last;
  logic                      pt_in_valid;
  logic [1023:0]             pt_in_data;
  logic                      pt_out_valid;
  logic [1023:0]             pt_out_data;
  logic                      ahb_hsel;
  logic [11:0]               ahb_haddr;
  logic [1:0]                ahb_htrans;
  logic                      ahb_hwrite;
  logic [2:0]                ahb_hsize;
  logic [31:0]               ahb_hwdata;
  logic                      ahb_hready;
  logic                      ahb_hreadyout;
  logic [31:0]               ahb_hrdata;
  logic                      ahb_hresp;
  logic                      scan_en;
  logic                      scan_mode;
  logic [16:0]               scan_in;
  logic [16:0]               scan_out;

  logic block_in_reset;
  logic judging;

  vpt dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rq_valid      (rq_valid),
    .rq_ready      (rq_ready),
    .rq_x          (rq_x),
    .rq_y          (rq_y),
    .rq_view       (rq_view),
    .rq_coverage   (rq_coverage),
    .rq_depth      (rq_depth),
    .tw_valid      (tw_valid),
    .tw_ready      (tw_ready),
    .tw_addr       (tw_addr),
    .tw_coverage   (tw_coverage),
    .tw_depth      (tw_depth),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data),
    .ds_valid      (ds_valid),
    .ds_ready      (ds_ready),
    .ds_page       (ds_page),
    .ds_mask       (ds_mask),
    .ds_last       (ds_last),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench components
  vpt_tb_raster_source #(
    .LANES (LANES)
  ) source (
    .core_clk    (core_clk),
    .rq_valid    (rq_valid),
    .rq_ready    (rq_ready),
    .rq_x        (rq_x),
    .rq_y        (rq_y),
    .rq_view     (rq_view),
    .rq_coverage (rq_coverage),
    .rq_depth    (rq_depth)
  );

  vpt_tb_write_sink write_sink (
    .core_clk (core_clk),
    .tw_ready (tw_ready)
  );

  vpt_tb_l2_responder l2 (
    .core_clk       (core_clk),
    .block_in_reset (block_in_reset),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_data   (l2_fill_data)
  );

  vpt_tb_scan_sink scan_sink (
    .core_clk (core_clk),
    .ds_ready (ds_ready)
  );

  vpt_tb_pass_through pass_through (
    .core_clk     (core_clk),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

  vpt_tb_ahb_master ahb (
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  vpt_tb_scoreboard #(
    .LANES (LANES)
  ) scoreboard (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_x           (rq_x),
    .rq_y           (rq_y),
    .rq_view        (rq_view),
    .rq_coverage    (rq_coverage),
    .rq_depth       (rq_depth),
    .tw_valid       (tw_valid),
    .tw_ready       (tw_ready),
    .tw_addr        (tw_addr),
    .tw_coverage    (tw_coverage),
    .tw_depth       (tw_depth),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_id     (l2_fill_id),
    .ds_valid       (ds_valid),
    .ds_ready       (ds_ready),
    .ds_page        (ds_page),
    .ds_mask        (ds_mask),
    .ds_last        (ds_last),
    .block_in_reset (block_in_reset),
    .judging        (judging)
  );

  // link rules
  wire core_links_on = judging && !block_in_reset;

  vpt_tb_link_check #(
    .NAME  ("rq"),
    .LANES (LANES),
    .WIDTH (24 + 24 + 3 + 4 + 128)
  ) rq_link (
    .clk     (core_clk),
    .enable  (judging),
    .valid   (rq_valid),
    .ready   (rq_ready),
    .payload (pack_rq(rq_x, rq_y, rq_view, rq_coverage, rq_depth))
  );

  vpt_tb_link_check #(
    .NAME     ("tw"),
    .LANES    (LANES),
    .WIDTH    (36 + 4 + 128),
    .WITHDRAW (0)
  ) tw_link (
    .clk     (core_clk),
    .enable  (core_links_on),
    .valid   (tw_valid),
    .ready   (tw_ready),
    .payload (pack_tw(tw_addr, tw_coverage, tw_depth))
  );

  vpt_tb_link_check #(
    .NAME  ("l2_req"),
    .WIDTH (36 + 4)
  ) l2_req_link (
    .clk     (core_clk),
    .enable  (core_links_on),
    .valid   (l2_req_valid),
    .ready   (l2_req_ready),
    .payload ({l2_req_addr, l2_req_id})
  );

  vpt_tb_link_check #(
    .NAME  ("l2_fill"),
    .WIDTH (4 + 128)
  ) l2_fill_link (
    .clk     (core_clk),
    .enable  (judging),
    .valid   (l2_fill_valid),
    .ready   (l2_fill_ready),
    .payload ({l2_fill_id, l2_fill_data})
  );

  vpt_tb_link_check #(
    .NAME  ("ds"),
    .WIDTH (11 + 64 + 1)
  ) ds_link (
    .clk     (core_clk),
    .enable  (core_links_on),
    .valid   (ds_valid),
    .ready   (ds_ready),
    .payload ({ds_page, ds_mask, ds_last})
  );

  function automatic logic [LANES*183-1:0] pack_rq(logic [LANES*24-1:0] x, logic [LANES*24-1:0] y,
                                                  logic [LANES*3-1:0] view, logic [LANES*4-1:0] coverage,
                                                  logic [LANES*128-1:0] depth);
    logic [LANES*183-1:0] packed_lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      packed_lanes[lane*183 +: 183] = {x[lane*24 +: 24], y[lane*24 +: 24], view[lane*3 +: 3],
                                       coverage[lane*4 +: 4], depth[lane*128 +: 128]};
    end
    return packed_lanes;
  endfunction

  function automatic logic [LANES*168-1:0] pack_tw(logic [LANES*36-1:0] addr, logic [LANES*4-1:0] coverage,
                                                  logic [LANES*128-1:0] depth);
    logic [LANES*168-1:0] packed_lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      packed_lanes[lane*168 +: 168] = {addr[lane*36 +: 36], coverage[lane*4 +: 4], depth[lane*128 +: 128]};
    end
    return packed_lanes;
  endfunction

  // run state
  string test_name;
  int seed;
  int bench_errors;
  bit abort_requested;
  vpt_settings staging;

  initial begin
    core_clk = 1'b0;
    ahb_hclk = 1'b0;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    bench_errors = 0;
    abort_requested = 0;
    staging = new();
  end

  // half period in whole picoseconds, so that the reset pin can be placed exactly between edges
  int core_half_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.714;
    core_half_ps = int'(core_period_ns * 500.0);
    #(core_half_ps * 1ps);
    forever begin
      core_clk = ~core_clk;
      #(core_half_ps * 1ps);
    end
  end

  // the fabric clock starts at a random phase, so the two clocks keep drifting
  initial begin
    fabric_period_ns = 1.25;
    #(($urandom_range(900, 100) / 1000.0) * 1ns);
    forever begin
      ahb_hclk = ~ahb_hclk;
      #(0.5 * fabric_period_ns * 1ns);
    end
  end

  // ------------------------------------------------------------------
  // checks and waits

  function automatic void fail(string message);
    bench_errors++;
    $error("[%0t] %s", $realtime, message);
  endfunction

  task automatic clocks(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_clocks(int count);
    repeat (count) @(posedge ahb_hclk);
  endtask

  // end of a failed run
  task automatic abort_run(string message);
    fail(message);
    abort_requested = 1;
    forever @(posedge core_clk);
  endtask

  always @(posedge core_clk) begin
    if (abort_requested) begin
      report();
      $finish;
    end
  end

  function automatic vpt_settings live();
    return scoreboard.live;
  endfunction

  // ------------------------------------------------------------------
  // register and drain operations, served by one process

  typedef enum int {
    OP_WRITE,
    OP_READ,
    OP_EXPECT,
    OP_STATUS,
    OP_WRITE_STAGING,
    OP_CHECK_STAGING,
    OP_COMMIT,
    OP_INVALIDATE,
    OP_SCAN,
    OP_SNAPSHOT,
    OP_COUNTERS,
    OP_QUIET
  } operation_t;

  bit service_request;
  operation_t service_operation;
  bit [31:0] service_first;
  bit [31:0] service_second;
  string service_label;
  vpt_settings service_settings;
  bit [31:0] service_result[5];

  task automatic call(operation_t operation, bit [31:0] first = 0, bit [31:0] second = 0, string label = "");
    service_operation = operation;
    service_first = first;
    service_second = second;
    service_label = label;
    service_request = 1;
    wait (service_request == 0);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    call(OP_WRITE, 32'(address), data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    call(OP_READ, 32'(address));
    data = service_result[0];
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] expected, string what);
    call(OP_EXPECT, 32'(address), expected, what);
  endtask

  task automatic wait_status(int status_bit, bit value, string what);
    call(OP_STATUS, status_bit, value, what);
  endtask

  task automatic write_staging(vpt_settings settings);
    service_settings = settings;
    call(OP_WRITE_STAGING);
  endtask

  task automatic configure(vpt_settings settings);
    write_staging(settings);
    call(OP_COMMIT);
  endtask

  task automatic commit();
    call(OP_COMMIT);
  endtask

  task automatic invalidate();
    call(OP_INVALIDATE);
  endtask

  task automatic dirty_scan();
    call(OP_SCAN);
  endtask

  task automatic snapshot();
    call(OP_SNAPSHOT);
  endtask

  task automatic counters(string what);
    call(OP_COUNTERS, 0, 0, what);
  endtask

  task automatic wait_quiet();
    call(OP_QUIET);
  endtask

  initial begin
    service_request = 0;
    forever begin
      wait (service_request == 1);
      case (service_operation)
        OP_WRITE: serve_write(service_first[11:0], service_second);
        OP_READ: ahb.read(service_first[11:0], service_result[0]);
        OP_EXPECT: begin
          ahb.read(service_first[11:0], service_result[0]);
          if (service_result[0] !== service_second) begin
            fail($sformatf("%s: read %03h gave %h, expected %h", service_label, service_first[11:0],
                           service_result[0], service_second));
          end
        end
        OP_STATUS: serve_status(service_first, service_second[0], service_label);
        OP_WRITE_STAGING: serve_write_staging(service_settings);
        OP_CHECK_STAGING: serve_check_staging(service_label);
        OP_COMMIT: serve_commit();
        OP_INVALIDATE: serve_invalidate();
        OP_SCAN: serve_scan();
        OP_SNAPSHOT: serve_snapshot();
        OP_COUNTERS: serve_counters(service_label);
        OP_QUIET: serve_quiet();
        default: ;
      endcase
      service_request = 0;
    end
  end

  task automatic serve_write(bit [11:0] address, bit [31:0] data);
    ahb.write(address, data);
    register_map::write(staging, address, data);
  endtask

  task automatic serve_status(int status_bit, bit value, string what);
    bit [31:0] data;
    for (int poll = 0; poll < 5000; poll++) begin
      ahb.read(STATUS, data);
      if (data[status_bit] == value) return;
      fabric_clocks(4);
    end
    abort_run($sformatf("%s: STATUS bit %0d stayed %b", what, status_bit, !value));
  endtask

  task automatic serve_write_staging(vpt_settings settings);
    bit [11:0] addresses[$];
    register_map::staged_addresses(addresses);
    foreach (addresses[i]) begin
      if (addresses[i] != CONTROL) serve_write(addresses[i], register_map::value(settings, addresses[i]));
    end
    serve_write(CONTROL, register_map::value(settings, CONTROL));
  endtask

  task automatic serve_check_staging(string what);
    bit [11:0] addresses[$];
    bit [31:0] data;
    register_map::staged_addresses(addresses);
    foreach (addresses[i]) begin
      ahb.read(addresses[i], data);
      if (data !== register_map::value(staging, addresses[i])) begin
        fail($sformatf("%s: register %03h reads %h, expected %h", what, addresses[i], data,
                       register_map::value(staging, addresses[i])));
      end
    end
  endtask

  // the live set changes at the first closed clock after the write
  task automatic serve_commit();
    scoreboard.expect_commit(staging);
    serve_write(COMMIT, 1);
    serve_status(STATUS_COMMIT_BUSY, 0, "commit");
    if (!scoreboard.commit_seen()) begin
      fail("commit finished but the input never closed with the block idle");
      scoreboard.drop_barrier(staging);
    end
  endtask

  // a command is over once the input opens again, since a command that meets a busy core is refused
  task automatic wait_reopen(string what);
    if (!live().enable) return;
    for (int wait_clocks = 0; rq_ready !== 1'b1; wait_clocks++) begin
      if (wait_clocks > 5000) abort_run($sformatf("input did not reopen after the %s", what));
      clocks(1);
    end
    clocks(1);
  endtask

  task automatic serve_invalidate();
    int unsigned barriers = scoreboard.barriers_seen;
    scoreboard.expect_invalidate();
    serve_write(COMMAND, COMMAND_INVALIDATE);
    for (int wait_clocks = 0; scoreboard.barriers_seen == barriers; wait_clocks++) begin
      if (wait_clocks > 20000) abort_run("invalidate never closed the input");
      clocks(1);
    end
    wait_reopen("invalidate");
  endtask

  task automatic serve_scan();
    int unsigned scans = scoreboard.scans_done;
    scoreboard.expect_scan();
    serve_write(COMMAND, COMMAND_SCAN);
    for (int wait_clocks = 0; scoreboard.scans_done == scans; wait_clocks++) begin
      if (wait_clocks > 40000) abort_run("dirty scan did not finish");
      clocks(1);
    end
    wait_reopen("dirty scan");
  endtask

  task automatic serve_snapshot();
    serve_write(SNAPSHOT, 1);
    serve_status(STATUS_SNAPSHOT_BUSY, 0, "snapshot");
  endtask

  // every quad out, every fill in, and time for drops to clear
  task automatic serve_quiet();
    int settled = 0;
    for (int wait_clocks = 0; settled < 40; wait_clocks++) begin
      if (wait_clocks > 60000) begin
        abort_run($sformatf("block did not drain: %0d quads inside, %0d fills outstanding, %0d transfers queued",
                            scoreboard.outstanding, scoreboard.l2_outstanding.num(), source.backlog()));
      end
      clocks(1);
      if (source.empty() && scoreboard.quiet() && l2.pending() == 0) settled++;
      else settled = 0;
    end
  endtask

  // hits and misses may also hold quads that joined a miss and were dropped at replay
  task automatic serve_counters(string what);
    bit [11:0] addresses[5] = '{CNT_HITS, CNT_MISSES, CNT_DROPS, CNT_UNEXPECTED_FILLS, CNT_REFUSED};
    int unsigned accepted;
    serve_quiet();
    serve_snapshot();
    foreach (addresses[i]) ahb.read(addresses[i], service_result[i]);
    accepted = scoreboard.accepted;
    if (service_result[0] + service_result[1] > accepted ||
        service_result[0] + service_result[1] < accepted - scoreboard.expected_drops) begin
      fail($sformatf("%s: CNT_HITS %0d + CNT_MISSES %0d does not fit %0d accepted quads with %0d drops", what,
                     service_result[0], service_result[1], accepted, scoreboard.expected_drops));
    end
    if (service_result[1] < scoreboard.requests_since_reset) begin
      fail($sformatf("%s: CNT_MISSES %0d is below the %0d L2 requests", what, service_result[1],
                     scoreboard.requests_since_reset));
    end
    if (service_result[2] != scoreboard.expected_drops) begin
      fail($sformatf("%s: CNT_DROPS %0d, expected %0d", what, service_result[2], scoreboard.expected_drops));
    end
    if (service_result[3] != scoreboard.expected_unexpected_fills) begin
      fail($sformatf("%s: CNT_UNEXPECTED_FILLS %0d, expected %0d", what, service_result[3],
                     scoreboard.expected_unexpected_fills));
    end
    if (service_result[4] != scoreboard.expected_refused) begin
      fail($sformatf("%s: CNT_REFUSED %0d, expected %0d", what, service_result[4], scoreboard.expected_refused));
    end
  endtask

  // ------------------------------------------------------------------
  // resets

  // The pin changes at a fraction of the period after a rising edge. No delay may end on a clock
  // edge, because a process that wakes from it and then waits on the clock makes the simulator
  // lose that falling edge for the other processes waiting on it. A change at half the period is
  // made from the falling edge itself, and every other change falls strictly between the edges.
  task automatic drive_core_reset(logic value, real phase);
    int offset_ps = int'(phase * 2 * core_half_ps);
    if (offset_ps < 1) offset_ps = 1;
    if (offset_ps > 2 * core_half_ps - 1) offset_ps = 2 * core_half_ps - 1;
    @(posedge core_clk);
    if (offset_ps >= core_half_ps) begin
      @(negedge core_clk);
      offset_ps -= core_half_ps;
    end
    if (offset_ps > 0) #(offset_ps * 1ps);
    core_rst_n = value;
  endtask

  task automatic core_reset(int hold_clocks, real phase);
    drive_core_reset(1'b0, phase);
    repeat (hold_clocks - 1) @(posedge core_clk);
    drive_core_reset(1'b1, phase);
  endtask

  task automatic fabric_reset(int hold_clocks);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b0;
    repeat (hold_clocks) @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    staging = register_map::defaults();
    scoreboard.set_committed(staging);
  endtask

  // returns one clock after rq_ready rises, once the scoreboard has seen that clock
  task automatic wait_running();
    for (int wait_clocks = 0; rq_ready !== 1'b1; wait_clocks++) begin
      if (wait_clocks > 5000) abort_run("rq_ready did not rise after reset");
      clocks(1);
    end
    clocks(1);
  endtask

  // ------------------------------------------------------------------
  // stimulus

  task automatic send(raster_transfer transfer);
    source.push(transfer);
  endtask

  task automatic wait_source();
    for (int wait_clocks = 0; !source.empty(); wait_clocks++) begin
      if (wait_clocks > 60000) abort_run("raster source did not empty");
      clocks(1);
    end
  endtask

  task automatic send_and_wait(raster_transfer transfer);
    source.push(transfer);
    wait_source();
  endtask

  task automatic mixed_traffic(page_t pages[$], int transfers, int lane_percent, int gap_percent);
    raster_transfer list[$];
    page_plan::mixed(pages, transfers, lane_percent, gap_percent, LANES, live(), list);
    foreach (list[i]) source.push(list[i]);
  endtask

  // one quad on each page, one page a lane
  task automatic warm(page_t pages[$]);
    for (int start = 0; start < pages.size(); start += LANES) begin
      raster_transfer transfer = new();
      for (int lane = 0; lane < LANES && start + lane < pages.size(); lane++) begin
        transfer.put_anywhere_on_page(lane, pages[start + lane], live());
      end
      source.push(transfer);
    end
    wait_quiet();
  endtask

  // every lane on the next page of the list
  task automatic spread(page_t pages[$], int transfers);
    for (int count = 0; count < transfers; count++) begin
      raster_transfer transfer = new();
      for (int lane = 0; lane < LANES; lane++) begin
        transfer.put_anywhere_on_page(lane, pages[(count * LANES + lane) % pages.size()], live());
      end
      source.push(transfer);
    end
  endtask

  // quads in transfers of up to one per lane, in order
  task automatic send_quads(raster_transfer quads);
    raster_transfer transfer = new();
    int lane = 0;
    foreach (quads.lanes[i]) begin
      if (!quads.lanes[i].valid) continue;
      transfer.lanes[lane] = quads.lanes[i];
      lane++;
      if (lane == LANES) begin
        source.push(transfer);
        transfer = new();
        lane = 0;
      end
    end
    if (lane != 0) source.push(transfer);
  endtask

  function automatic bit [18:0] vpage_of(page_t page);
    translation_t where = page_plan::translation(page, live());
    return where.vpage;
  endfunction

  function automatic bit [5:0] corner();
    return 6'($urandom_range(15) * 4);
  endfunction

  // ------------------------------------------------------------------
  // reference model against the worked example of the interface

  function automatic void check_model();
    vpt_settings settings = new();
    translation_t where;
    translation_t other;
    page_table example_table = new();
    bit [127:0] fill;
    settings.views[2].origin_x = 24'd1048576;
    settings.views[2].origin_y = 24'd1048576;
    settings.views[2].bias = 4'd1;
    where = translate(settings, 3'd2, 24'd1058576, 24'd1045576);
    other = translate(settings, 3'd2, 24'd1053184, 24'd1048064);
    example_table.set_ppage(19'h23f49, 11'h2b7);
    fill = example_table.fill_data(where.vpage[18:1]);
    if (where.level != 3 || where.u != 98 || where.v != 9 || where.px != 9 || where.py != 61 ||
        where.vpage != 19'h23f49 || where.bank != 7 || where.index != 8'hd7 || where.tag != 8'h47 ||
        where.region != 6 || where.offset != 12'h1a1) begin
      fail("reference model disagrees with the worked example");
    end
    if (table_address(18'h00123, where.vpage) != 36'h0048d1fa4) fail("reference model table address is wrong");
    if (write_address(13'h0045, 11'h2b7, where.offset) != 36'h022ab71a1) fail("reference model address is wrong");
    if (fill[74:64] != 11'h2b7 || fill[75] != 1'b1) fail("reference model fill half is wrong");
    if (other.vpage != 19'h22fc9 || other.level != 2 || other.bank != 7 || other.index != 8'hd7 ||
        other.tag != 8'h45) begin
      fail("reference model disagrees with the shared-word page of the example");
    end
  endfunction

  // ------------------------------------------------------------------
  // runs

  task automatic start_block(vpt_settings settings);
    check_model();
    repeat (8) @(posedge core_clk);
    l2.table_model = scoreboard.table_model;
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    repeat (2) @(posedge core_clk);
    drive_core_reset(1'b1, 0.4);
    configure(settings);
    wait_running();
    expect_read(STATUS, 32'h8, "status after configuration");
  endtask

  task automatic run_workload();
    vpt_settings settings = live().copy();
    page_t pages[$];
    raster_transfer window[$];
    bit [23:0] x_start;
    bit [23:0] y_start;
    bit [31:0] counts_before[5];
    int unsigned requests_before;
    longint window_clocks;
    int throughput;

    // 600 strips of one quad a lane, in rows that cross a page corner
    x_start = 24'(((int'(settings.views[0].origin_x) >> 7) << 7) - 64);
    y_start = 24'(((int'(settings.views[0].origin_y) >> 7) << 7) - 40);
    for (int row = 0; row < 40; row++) begin
      for (int column = 0; column < 15; column++) begin
        raster_transfer transfer = new();
        for (int lane = 0; lane < LANES; lane++) begin
          translation_t where;
          page_t page;
          transfer.put(lane, 3'd0, x_start + 24'(2 * (LANES * column + lane)), y_start + 24'(2 * row));
          where = translate(settings, 3'd0, transfer.lanes[lane].x, transfer.lanes[lane].y);
          page.view = 3'd0;
          page.px = where.px;
          page.py = where.py;
          if (!page_plan::contains(page, pages)) pages.push_back(page);
        end
        window.push_back(transfer);
      end
    end

    warm(pages);
    counters("after warming");
    counts_before = service_result;
    requests_before = scoreboard.requests_total;

    scoreboard.start_window();
    foreach (window[i]) send(window[i]);
    wait_source();
    scoreboard.stop_window();
    counters("after the window");

    window_clocks = scoreboard.window_last_cycle - scoreboard.window_first_cycle + 1;
    throughput = int'((longint'(scoreboard.window_accepts) * 100) / (longint'(LANES) * window_clocks));
    $display("workload: %0d quads in %0d clocks on %0d pages, longest hit latency %0d", scoreboard.window_accepts,
             window_clocks, pages.size(), scoreboard.max_latency);
    if (scoreboard.measured_conflicts != 0) fail("workload traffic has bank conflicts");
    if (scoreboard.measured_leaves != scoreboard.window_accepts) begin
      fail($sformatf("hit latency measured on %0d of %0d quads", scoreboard.measured_leaves,
                     scoreboard.window_accepts));
    end
    if (scoreboard.requests_total != requests_before) fail("workload window sent L2 requests");
    if (service_result[0] - counts_before[0] != scoreboard.window_accepts ||
        service_result[1] != counts_before[1]) begin
      fail($sformatf("workload window counted %0d hits and %0d misses for %0d quads",
                     service_result[0] - counts_before[0], service_result[1] - counts_before[1],
                     scoreboard.window_accepts));
    end
    if (throughput < 100) fail($sformatf("hit throughput %0d%%, expected 100%%", throughput));
    if (scoreboard.max_latency > HIT_LATENCY_LIMIT) begin
      fail($sformatf("hit latency %0d clocks, limit %0d", scoreboard.max_latency, HIT_LATENCY_LIMIT));
    end
    $display("FIGURE hit_throughput_pct %0d", throughput);
    $display("FIGURE hit_latency_cycles %0d", scoreboard.max_latency);
    $display("FIGURE max_hit_latency_cycles %0d", scoreboard.max_latency);
  endtask

  task automatic run_hot_page();
    page_t page;
    int unsigned fills_before;
    longint fill_cycle;
    int unsigned taken;
    int throughput;

    l2.set_latency(32, 32);
    page = page_plan::random_page(3'd1);
    while (!page_plan::reachable(page, live())) page = page_plan::random_page(3'd1);

    // two passes over the page, every lane every clock
    fills_before = scoreboard.fills_total;
    for (int block = 0; block < 2 * 4096 / LANES; block++) send(page_plan::block(page, block, LANES, live()));
    for (int wait_clocks = 0; scoreboard.fills_total == fills_before; wait_clocks++) begin
      if (wait_clocks > 5000) abort_run("the hot page was never filled");
      clocks(1);
    end
    fill_cycle = scoreboard.last_fill_cycle;
    clocks(HOT_PAGE_WINDOW + 2);
    taken = scoreboard.accepts_between(fill_cycle + 1, fill_cycle + HOT_PAGE_WINDOW);
    throughput = int'((longint'(taken) * 100) / (longint'(LANES) * HOT_PAGE_WINDOW));
    $display("hot_page: %0d quads in the %0d clocks after the fill", taken, HOT_PAGE_WINDOW);
    $display("FIGURE hot_page_throughput_pct %0d", throughput);
    if (throughput < HOT_PAGE_FLOOR_PCT) begin
      fail($sformatf("hot page throughput %0d%%, floor %0d%%", throughput, HOT_PAGE_FLOOR_PCT));
    end
    counters("hot page");
  endtask

  task automatic run_miss_order();
    vpt_settings settings;
    page_t block[$];
    page_t pages[$];
    page_t warm_pages[$];
    page_t dropped[$];
    raster_transfer transfer;

    l2.set_latency(20, 60);

    // a new page in its own bank on every lane of one transfer, and hits passing them
    page_plan::bank_block(3'd0, corner(), corner(), block);
    page_plan::bank_block(3'd1, corner(), corner(), warm_pages);
    warm(warm_pages);
    spread(block, 1);
    for (int count = 0; count < 12; count++) begin
      transfer = new();
      for (int lane = 0; lane < LANES; lane++) begin
        if (count % 2 == 0) transfer.put_anywhere_on_page(lane, block[$urandom_range(block.size() - 1)], live());
        else transfer.put_anywhere_on_page(lane, warm_pages[lane % warm_pages.size()], live());
      end
      send(transfer);
    end
    wait_quiet();

    // order across many pages with fills in any order
    l2.set_latency(5, 100);
    write_sink.set_ready_percent(90);
    pages = block;
    for (int count = 0; count < 6; count++) pages.push_back(page_plan::random_page(3'd2));
    mixed_traffic(pages, 300, 80, 10);
    wait_quiet();
    write_sink.set_ready_percent(100);

    // pages without memory behind them
    for (int count = 0; count < 4; count++) begin
      page_t page = page_plan::random_page(3'd3);
      if (!page_plan::contains(page, dropped)) begin
        dropped.push_back(page);
        scoreboard.table_model.set_resident(vpage_of(page), 0);
      end
    end
    pages = dropped;
    for (int count = 0; count < 4; count++) pages.push_back(page_plan::random_page(3'd4));
    mixed_traffic(pages, 150, 90, 5);
    counters("after non-resident pages");

    // the shared-word pair of the worked example, with both misses in flight
    settings = live().copy();
    settings.table_base = 18'h00123;
    settings.pool_base = 13'h0045;
    settings.views[2].origin_x = 24'd1048576;
    settings.views[2].origin_y = 24'd1048576;
    settings.views[2].bias = 4'd1;
    configure(settings);
    invalidate();
    scoreboard.table_model.set_ppage(19'h23f49, 11'h2b7);
    for (int round = 0; round < 4; round++) begin
      l2.set_latency(10 + 20 * round, 80);
      for (int count = 0; count < 6; count++) begin
        transfer = new();
        for (int lane = 0; lane < LANES; lane++) begin
          if ((lane + count + round) % 2 == 0) transfer.put(lane, 3'd2, 24'd1058576 + 24'(2 * lane), 24'd1045576);
          else transfer.put(lane, 3'd2, 24'd1053184 + 24'(2 * lane), 24'd1048064 + 24'(4 * count));
        end
        send(transfer);
      end
      wait_quiet();
    end

    // a lookup of P waits on its drained entry while the fill of Q takes the shared word
    invalidate();
    l2.newest_first = 1;
    l2.set_latency(2, 2);
    l2.hold(1000000);
    transfer = new();
    transfer.put(0, 3'd2, 24'd1053184, 24'd1048064);
    send(transfer);
    for (int count = 0; count < 5; count++) begin
      transfer = new();
      for (int lane = 0; lane < LANES; lane++) begin
        transfer.put(lane, 3'd2, 24'd1058576 + 24'(2 * lane), 24'd1045576 + 24'(2 * count));
      end
      send(transfer);
    end
    wait_source();
    clocks(30);
    write_sink.hold(120);
    l2.hold(0);
    clocks(10);
    transfer = new();
    for (int lane = 0; lane < 4; lane++) transfer.put(lane, 3'd2, 24'd1058576 + 24'(2 * lane), 24'd1045576 + 24'd20);
    send(transfer);
    wait_quiet();
    l2.newest_first = 0;
    invalidate();
    counters("after the shared word");

    // fills with ids that no entry waits for, at rest and under hits
    l2.set_latency(10, 30);
    warm(block);
    l2.inject(4'($urandom_range(15)));
    clocks(20);
    for (int count = 0; count < 60; count++) begin
      spread(block, 1);
      if (count % 15 == 7) l2.inject(4'($urandom_range(15)));
    end
    wait_quiet();
    if (scoreboard.expected_unexpected_fills < 5) fail("unexpected fills were not taken");
    counters("after unexpected fills");

    play_cases();
  endtask

  // stimulus files from the protocol models, kept in step with tests/cases
  task automatic play_cases();
    string files[$] = '{
      "tests/cases/drain_in_flight.txt",
      "tests/cases/duplicate_behind_stall.txt",
      "tests/cases/hot_page_order.txt",
      "tests/cases/shared_word_wait.txt",
      "tests/cases/two_bank_miss.txt"
    };
    vpt_settings settings;
    foreach (files[i]) begin
      settings = live().copy();
      foreach (settings.views[view]) begin
        settings.views[view].origin_x = 0;
        settings.views[view].origin_y = 0;
        settings.views[view].bias = 0;
      end
      wait_quiet();
      configure(settings);
      invalidate();
      play_case(files[i]);
      wait_quiet();
      l2.hold(0);
      invalidate();
      scoreboard.table_model.nonresident.delete();
    end
  endtask

  // each command is read with its own format, because a scan that runs out of input counts as EOF in one simulator
  task automatic play_case(string path);
    int file;
    string line;
    string word;
    string rest;
    int numbers[4];
    int line_number = 0;
    raster_transfer transfer = new();

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("stimulus file %s is missing", path));
      return;
    end
    $display("playing %s", path);
    while ($fgets(line, file)) begin
      line_number++;
      word = "";
      void'($sscanf(line, "%s", word));
      if (word.len() == 0 || word.substr(0, 0) == "#") continue;
      if (word == "quad" &&
          $sscanf(line, "%s %d %d %d %d", rest, numbers[0], numbers[1], numbers[2], numbers[3]) == 5) begin
        if (numbers[0] < 0 || numbers[0] >= LANES) fail($sformatf("%s:%0d lane out of range", path, line_number));
        else transfer.put(numbers[0], 3'(numbers[1]), 24'(numbers[2]), 24'(numbers[3]));
      end
      else if (word == "send") begin
        send_and_wait(transfer);
        transfer = new();
      end
      else if (word == "fill_hold" && $sscanf(line, "%s %d", rest, numbers[0]) == 2) begin
        l2.hold(numbers[0] == 0 ? 0 : numbers[0] + 1);
      end
      else if (word == "tw_hold" && $sscanf(line, "%s %d", rest, numbers[0]) == 2) write_sink.hold(numbers[0]);
      else if (word == "wait" && $sscanf(line, "%s %d", rest, numbers[0]) == 2) clocks(numbers[0]);
      else if (word == "expect_drain") begin
        l2.hold(0);
        wait_quiet();
      end
      else if (word == "nonresident" &&
               $sscanf(line, "%s %d %d %d %d", rest, numbers[0], numbers[1], numbers[2], numbers[3]) == 5) begin
        translation_t where = page_of(3'(numbers[0]), 4'(numbers[1]), 6'(numbers[2]), 6'(numbers[3]));
        scoreboard.table_model.set_resident(where.vpage, 0);
      end
      else fail($sformatf("%s:%0d cannot be read: %s", path, line_number, line));
    end
    $fclose(file);
  endtask

  task automatic run_bank_conflict();
    page_t shared[$];
    page_t other[$];
    page_t spread_pages[$];
    raster_transfer transfer;

    page_plan::same_bank(3'd0, 6'($urandom_range(63)), $urandom_range(3), shared);
    page_plan::bank_block(3'd1, corner(), corner(), spread_pages);
    warm(shared);
    warm(spread_pages);

    // a page of one bank on every lane, then pairs and halves
    for (int count = 0; count < 60; count++) begin
      transfer = new();
      for (int lane = 0; lane < LANES; lane++) begin
        case (count % 4)
          0: transfer.put_anywhere_on_page(lane, shared[lane % 8], live());
          1: transfer.put_anywhere_on_page(lane, shared[lane / 2], live());
          2: transfer.put_anywhere_on_page(lane, shared[4 + lane / 4], live());
          default: begin
            transfer.put_anywhere_on_page(lane, (lane % 2 == 0) ? shared[lane % 8] : spread_pages[lane % 8], live());
          end
        endcase
      end
      send(transfer);
    end
    wait_quiet();

    // misses that collide in one bank, with back-pressure
    page_plan::same_bank(3'd2, 6'($urandom_range(63)), $urandom_range(3), other);
    l2.set_latency(10, 50);
    write_sink.set_ready_percent(60);
    for (int count = 0; count < 80; count++) begin
      transfer = new();
      for (int lane = 0; lane < LANES; lane++) begin
        if ($urandom_range(99) < 85) begin
          transfer.put_anywhere_on_page(lane, ($urandom_range(1) == 0) ? other[$urandom_range(7)] :
                                                                          shared[$urandom_range(7)], live());
        end
      end
      if (transfer.count() == 0) transfer.put_anywhere_on_page(0, other[0], live());
      send(transfer);
    end
    wait_quiet();
    write_sink.set_ready_percent(100);
    counters("bank conflicts");
  endtask

  task automatic run_backpressure();
    page_t block[$];
    page_t warm_pages[$];
    page_t pages[$];
    page_t page;
    raster_transfer transfer;
    page_t hit_pages[$];

    // misses held behind a long tw_ready low, then more lookups of the same pages
    page_plan::bank_block(3'd0, corner(), corner(), block);
    l2.set_latency(10, 40);
    spread(block, 1);
    clocks(12);
    write_sink.hold(300);
    for (int count = 0; count < 40; count++) begin
      transfer = new();
      for (int lane = 0; lane < LANES; lane++) begin
        transfer.put_anywhere_on_page(lane, block[$urandom_range(block.size() - 1)], live());
      end
      send(transfer);
    end
    wait_quiet();

    // L2 request back-pressure with random tw_ready
    l2.set_request_ready_percent(25);
    write_sink.set_ready_percent(50);
    pages = block;
    for (int count = 0; count < 8; count++) pages.push_back(page_plan::random_page(3'd3));
    mixed_traffic(pages, 150, 75, 10);
    clocks(200);
    l2.set_request_ready_percent(0);
    clocks(150);
    l2.set_request_ready_percent(100);
    wait_quiet();
    write_sink.set_ready_percent(100);

    // a replay drain that competes with full-width hits
    page_plan::bank_block(3'd1, corner(), corner(), warm_pages);
    warm(warm_pages);
    page = page_plan::random_page(3'd2);
    l2.set_latency(40, 40);
    write_sink.set_ready_percent(70);
    for (int count = 0; count < 120; count++) begin
      transfer = new();
      for (int lane = 0; lane < LANES; lane++) begin
        if (count < 6 && lane < 3) transfer.put_anywhere_on_page(lane, page, live());
        else transfer.put_anywhere_on_page(lane, warm_pages[lane % warm_pages.size()], live());
      end
      send(transfer);
    end
    clocks(60);
    write_sink.hold(200);
    wait_quiet();
    write_sink.set_ready_percent(100);

    // Replays leave while every lane of every transfer still carries a hit. The hits go to two fresh
    // pages with one physical page in each column of dirty banks, and the missed page has a bank of
    // its own and no earlier miss can have taken their words, so only a stall for the replay opens a
    // lane.
    page_plan::bank_block(3'd5, 6'd0, 6'd0, block);
    hit_pages = block[0:1];
    scoreboard.table_model.set_ppage(vpage_of(hit_pages[0]), 11'h013);
    scoreboard.table_model.set_ppage(vpage_of(hit_pages[1]), 11'h01b);
    warm(hit_pages);
    page_plan::bank_block(3'd6, 6'd0, 6'd0, block);
    foreach (block[k]) begin
      bit [2:0] bank = page_plan::translation(block[k], live()).bank;
      if (bank != page_plan::translation(hit_pages[0], live()).bank &&
          bank != page_plan::translation(hit_pages[1], live()).bank) begin
        page = block[k];
      end
    end
    l2.set_latency(30, 30);
    transfer = new();
    for (int lane = 0; lane < LANES; lane++) transfer.put_anywhere_on_page(lane, page, live());
    send(transfer);
    for (int count = 0; count < 400; count++) begin
      transfer = new();
      for (int lane = 0; lane < LANES; lane++) transfer.put_anywhere_on_page(lane, hit_pages[lane % 2], live());
      send(transfer);
    end
    clocks(4);
    while (scoreboard.order.count(vpage_of(page)) != 0) begin
      if (source.backlog() == 0) begin
        fail("replayed quads waited until the full-width hits had ended");
        break;
      end
      clocks(1);
    end
    wait_quiet();

    // an empty input register takes one transfer while the output is held
    write_sink.hold(200);
    for (int count = 0; count < 6; count++) begin
      transfer = new();
      for (int lane = 0; lane < LANES; lane++) transfer.put_anywhere_on_page(lane, hit_pages[lane % 2], live());
      send(transfer);
    end
    clocks(80);
    if (!source.empty()) fail("six transfers were not taken while the output was held");
    transfer = new();
    transfer.put_anywhere_on_page(0, hit_pages[0], live());
    send(transfer);
    clocks(4);
    if (!source.empty()) fail("a transfer offered to an empty input register waited for the held output");
    wait_quiet();
    counters("back-pressure");
  endtask

  task automatic run_table_full();
    page_t first[$];
    page_t second[$];
    page_t third[$];
    page_t fourth[$];
    page_t hot;
    raster_transfer transfer;

    // sixteen live misses, then two more transfers of new pages
    page_plan::bank_block(3'd0, 6'd0, 6'd0, first);
    page_plan::bank_block(3'd0, 6'd4, 6'd8, second);
    page_plan::bank_block(3'd1, 6'd8, 6'd16, third);
    page_plan::bank_block(3'd1, 6'd12, 6'd24, fourth);
    l2.set_latency(5, 30);
    l2.hold(1000000);
    foreach (first[k]) begin
      transfer = new();
      transfer.put_anywhere_on_page(k % LANES, first[k], live());
      transfer.put_anywhere_on_page((k + 1) % LANES, second[k], live());
      send(transfer);
    end
    clocks(120);
    if (scoreboard.l2_outstanding.num() != 16) begin
      fail($sformatf("%0d misses live with the fills held, expected 16", scoreboard.l2_outstanding.num()));
    end
    spread(third, 1);
    spread(fourth, 1);
    clocks(200);
    if (scoreboard.l2_outstanding.num() != 16) begin
      fail($sformatf("%0d misses live with the table full and the fills held, expected 16",
                     scoreboard.l2_outstanding.num()));
    end
    l2.hold(0);
    wait_quiet();
    counters("two tables of misses");

    // the replay buffer fills and the input stalls
    invalidate();
    hot = page_plan::random_page(3'd2);
    l2.hold(1000000);
    for (int block = 0; block < 40; block++) send(page_plan::block(hot, block, LANES, live()));
    clocks(300);
    if (scoreboard.outstanding < 64 || source.empty()) begin
      fail($sformatf("%0d quads inside with one miss held, expected a full replay buffer of 64 and a stall",
                     scoreboard.outstanding));
    end
    l2.hold(0);
    wait_quiet();

    // a new miss on every lane of one transfer while sixteen are live
    invalidate();
    l2.hold(1000000);
    foreach (first[k]) begin
      transfer = new();
      transfer.put_anywhere_on_page(k % LANES, first[k], live());
      transfer.put_anywhere_on_page((k + 3) % LANES, second[k], live());
      send(transfer);
    end
    spread(third, 1);
    clocks(150);
    l2.hold(0);
    for (int count = 0; count < 30; count++) begin
      transfer = new();
      for (int lane = 0; lane < LANES; lane++) begin
        transfer.put_anywhere_on_page(lane, fourth[(lane + count) % fourth.size()], live());
      end
      send(transfer);
    end
    wait_quiet();
    counters("table full");
  endtask

  task automatic run_dirty();
    page_t block[$];
    page_t pages[$];
    bit [31:0] status;

    // a page on every lane, all in dirty bank 3
    page_plan::bank_block(3'd0, corner(), corner(), block);
    foreach (block[k]) scoreboard.table_model.set_ppage(vpage_of(block[k]), 11'(3 + 16 * (k * 9 + 5)));
    warm(block);
    spread(block, 200);
    wait_quiet();
    dirty_scan();

    // a new page a lane every clock into one dirty bank, first in the west half and then in the east
    for (int half = 0; half < 2; half++) begin
      page_t group[$];
      page_t crowd[$];
      for (int corner_index = 0; corner_index < 8; corner_index++) begin
        page_plan::bank_block(3'(4 + half), 6'(4 * corner_index), 6'(8 + 4 * half), group);
        foreach (group[k]) begin
          scoreboard.table_model.set_ppage(vpage_of(group[k]), 11'(3 + 8 * half + 16 * (8 * corner_index + k)));
          crowd.push_back(group[k]);
        end
      end
      warm(crowd);
      for (int count = 0; count < 160; count++) begin
        raster_transfer transfer = new();
        for (int lane = 0; lane < LANES; lane++) begin
          transfer.put_anywhere_on_page(lane, crowd[(8 * (count % 8) + lane) % crowd.size()], live());
        end
        send(transfer);
      end
      wait_quiet();
      dirty_scan();
    end

    // many pages, slow scan receiver
    scan_sink.set_ready_percent(40);
    for (int count = 0; count < 40; count++) pages.push_back(page_plan::random_page(3'($urandom_range(7))));
    mixed_traffic(pages, 200, 90, 0);
    wait_quiet();
    dirty_scan();

    // a scan requested in the middle of traffic
    mixed_traffic(pages, 300, 100, 0);
    clocks(80);
    dirty_scan();
    wait_quiet();
    dirty_scan();

    // a scan and an invalidate requested during a scan
    mixed_traffic(pages, 30, 100, 0);
    wait_quiet();
    scan_sink.stop(1);
    scoreboard.expect_scan();
    reg_write(COMMAND, COMMAND_SCAN);
    for (int wait_clocks = 0; ds_valid !== 1'b1; wait_clocks++) begin
      if (wait_clocks > 10000) abort_run("dirty scan did not start");
      clocks(1);
    end
    fabric_clocks(4);
    reg_read(STATUS, status);
    if (!status[STATUS_SCAN_ACTIVE]) fail("STATUS does not show the scan");
    reg_write(COMMAND, COMMAND_SCAN);
    scoreboard.expect_refused();
    wait_status(STATUS_COMMAND_BUSY, 0, "refused scan");
    reg_write(COMMAND, COMMAND_INVALIDATE);
    scoreboard.expect_refused();
    wait_status(STATUS_COMMAND_BUSY, 0, "refused invalidate");
    clocks(50);
    scan_sink.stop(0);
    for (int wait_clocks = 0; scoreboard.scan_credit != 0 || scoreboard.scan_active; wait_clocks++) begin
      if (wait_clocks > 40000) abort_run("held dirty scan did not finish");
      clocks(1);
    end
    scan_sink.set_ready_percent(100);

    // nothing dirty gives one empty beat
    dirty_scan();
    counters("dirty");
  endtask

  task automatic run_levels();
    vpt_settings settings;
    raster_transfer transfer;
    int lane;
    bit levels_seen[16];
    int step_distances[6] = '{4095, 4096, 8191, 8192, 4194303, 4194304};

    l2.set_latency(4, 40);
    for (int round = 0; round < 2; round++) begin
      settings = live().copy();
      foreach (settings.views[view]) begin
        settings.views[view].bias = 4'(view + 8 * round);
        settings.views[view].origin_x = 24'($urandom_range(24'hfff000, 24'h001000));
        settings.views[view].origin_y = 24'($urandom_range(24'hfff000, 24'h001000));
      end
      configure(settings);

      // every bit length of the distance, along either axis
      lane = 0;
      transfer = new();
      for (int view = 0; view < VIEWS; view++) begin
        for (int length = 0; length <= 24; length++) begin
          for (int axis = 0; axis < 2; axis++) begin
            int origin_x = int'(settings.views[view].origin_x);
            int origin_y = int'(settings.views[view].origin_y);
            int magnitude = (length == 0) ? 0 : (1 << (length - 1)) + $urandom_range((1 << (length - 1)) - 1);
            int along = ((axis == 0 ? origin_x : origin_y) + magnitude < (1 << 24)) ? magnitude : -magnitude;
            int across = $urandom_range(magnitude / 2);
            int x = origin_x + (axis == 0 ? along : -across);
            int y = origin_y + (axis == 1 ? along : -across);
            translation_t where;
            if (x < 0 || y < 0 || x >= (1 << 24) || y >= (1 << 24)) continue;
            where = translate(settings, 3'(view), 24'(x), 24'(y));
            levels_seen[where.level] = 1;
            transfer.put(lane, 3'(view), 24'(x), 24'(y));
            lane++;
            if (lane == LANES) begin
              send(transfer);
              transfer = new();
              lane = 0;
            end
          end
        end
      end
      if (lane != 0) send(transfer);
      wait_quiet();

      // distances on both sides of each level step, where the low 12 bits of
      // quad and origin are equal and only the borrow decides
      lane = 0;
      transfer = new();
      for (int view = 0; view < VIEWS; view++) begin
        foreach (step_distances[step]) begin
          for (int side = -1; side <= 1; side += 2) begin
            for (int axis = 0; axis < 2; axis++) begin
              int origin_x = int'(settings.views[view].origin_x);
              int origin_y = int'(settings.views[view].origin_y);
              int x = origin_x + (axis == 0 ? side * step_distances[step] : 0);
              int y = origin_y + (axis == 1 ? side * step_distances[step] : 0);
              translation_t where;
              if (x < 0 || y < 0 || x >= (1 << 24) || y >= (1 << 24)) continue;
              where = translate(settings, 3'(view), 24'(x), 24'(y));
              levels_seen[where.level] = 1;
              transfer.put(lane, 3'(view), 24'(x), 24'(y));
              lane++;
              if (lane == LANES) begin
                send(transfer);
                transfer = new();
                lane = 0;
              end
            end
          end
        end
      end
      if (lane != 0) send(transfer);
      wait_quiet();
    end
    foreach (levels_seen[level]) begin
      if (!levels_seen[level]) fail($sformatf("levels run never reached level %0d", level));
    end

    // level 1 at the origin: x = 0 and x = 128 share a page but not a tile
    settings = live().copy();
    settings.views[7].origin_x = 0;
    settings.views[7].origin_y = 0;
    settings.views[7].bias = 1;
    settings.views[2].origin_x = 24'd1048576;
    settings.views[2].origin_y = 24'd1048576;
    settings.views[2].bias = 1;
    settings.table_base = 18'h00123;
    settings.pool_base = 13'h0045;
    configure(settings);
    invalidate();
    scoreboard.table_model.set_ppage(19'h23f49, 11'h2b7);
    transfer = new();
    transfer.put(0, 3'd7, 24'd0, 24'd0);
    transfer.put(1, 3'd7, 24'd128, 24'd0);
    transfer.put(2, 3'd7, 24'd0, 24'd128);
    transfer.put(3, 3'd7, 24'd2, 24'd2);
    transfer.put(4, 3'd7, 24'd254, 24'd254);
    transfer.put(5, 3'd2, 24'd1058576, 24'd1045576);
    transfer.put(6, 3'd7, 24'd16, 24'd32);
    transfer.put(7, 3'd7, 24'd200, 24'd100);
    send_quads(transfer);
    counters("levels");
  endtask

  task automatic run_commands();
    vpt_settings settings = live().copy();
    vpt_settings changed;
    page_t block[$];
    page_t pages[$];
    bit [11:0] addresses[$];
    bit [11:0] unmapped[$];
    ahb_transfer first;
    ahb_transfer second;
    bit [31:0] counts_held[5];
    int unsigned scans;

    page_plan::bank_block(3'd0, corner(), corner(), block);
    warm(block);

    // staged registers keep their own bits, and the rest of the map reads 0
    register_map::staged_addresses(addresses);
    foreach (addresses[i]) reg_write(addresses[i], $urandom);
    call(OP_CHECK_STAGING, 0, 0, "staged registers");
    expect_read(12'h106, register_map::value(staging, 12'h104), "byte lanes of the address");
    unmapped = '{12'h01c, 12'h020, 12'h0fc, 12'h10c, 12'h17c, 12'h180, 12'h1fc, 12'h214, 12'h400, 12'hffc};
    foreach (unmapped[i]) expect_read(unmapped[i], 0, "unmapped register");
    expect_read(COMMIT, 0, "write-only register");
    expect_read(COMMAND, 0, "write-only register");
    expect_read(SNAPSHOT, 0, "write-only register");
    reg_write(12'h020, 32'hffffffff);
    reg_write(CNT_HITS, 32'h12345678);
    first = ahb.post(1, POOL_BASE, 32'h1234, 0);
    ahb.finish(first);
    call(OP_CHECK_STAGING, 0, 0, "after writes that must be ignored");
    write_staging(settings);
    call(OP_CHECK_STAGING, 0, 0, "staging restored");

    // COMMIT without bit 0 does nothing
    changed = settings.copy();
    changed.pool_base = settings.pool_base ^ 13'h0aaa;
    write_staging(changed);
    reg_write(COMMIT, 32'hfffffffe);
    clocks(60);
    expect_read(STATUS, 32'h8, "status after an empty commit");
    mixed_traffic(block, 40, 100, 0);
    wait_quiet();

    // commit during traffic
    pages = block;
    for (int count = 0; count < 6; count++) pages.push_back(page_plan::random_page(3'd1));
    changed.views[1].origin_x = settings.views[1].origin_x + 24'd640;
    changed.views[1].bias = 4'd2;
    mixed_traffic(pages, 300, 90, 5);
    clocks(80);
    write_staging(changed);
    commit();
    wait_quiet();

    // a staging write right behind COMMIT stays out of the core
    changed = live().copy();
    changed.pool_base = live().pool_base ^ 13'h1555;
    mixed_traffic(pages, 100, 90, 0);
    clocks(30);
    scoreboard.expect_commit(staging);
    first = ahb.post(1, COMMIT, 1);
    second = ahb.post(1, POOL_BASE, 32'(changed.pool_base));
    ahb.finish(second);
    register_map::write(staging, POOL_BASE, 32'(changed.pool_base));
    if (second.wait_states != 0) fail("staging write during a commit got wait states");
    wait_status(STATUS_COMMIT_BUSY, 0, "commit");
    mixed_traffic(pages, 60, 90, 0);
    wait_quiet();
    commit();
    mixed_traffic(pages, 60, 90, 0);
    wait_quiet();

    // a second COMMIT waits for the first, and the counter copies hold until a snapshot
    counters("before a held commit");
    counts_held = service_result;
    write_sink.hold(150);
    mixed_traffic(pages, 20, 100, 0);
    clocks(20);
    scoreboard.expect_commit(staging);
    first = ahb.post(1, COMMIT, 1);
    ahb.finish(first);
    expect_read(STATUS, 32'h9, "status while a commit waits for the block to drain");
    second = ahb.post(1, COMMIT, 1);
    ahb.finish(second);
    if (second.wait_states == 0) fail("second COMMIT did not wait for the first");
    wait_status(STATUS_COMMIT_BUSY, 0, "second commit");
    wait_quiet();
    expect_read(CNT_HITS, counts_held[0], "counter copy before a snapshot");
    expect_read(CNT_MISSES, counts_held[1], "counter copy before a snapshot");

    // snapshots back to back
    first = ahb.post(1, SNAPSHOT, 1);
    second = ahb.post(1, SNAPSHOT, 1);
    ahb.finish(second);
    wait_status(STATUS_SNAPSHOT_BUSY, 0, "snapshots");
    counters("snapshots");

    // a command written while the previous one is on its way waits for it, and then meets a busy core
    scans = scoreboard.scans_done;
    scoreboard.expect_scan();
    first = ahb.post(1, COMMAND, COMMAND_SCAN);
    second = ahb.post(1, COMMAND, COMMAND_INVALIDATE);
    ahb.finish(second);
    if (second.wait_states == 0) fail("second COMMAND did not wait for the first");
    scoreboard.expect_refused();
    for (int wait_clocks = 0; scoreboard.scans_done == scans; wait_clocks++) begin
      if (wait_clocks > 40000) abort_run("dirty scan did not finish");
      clocks(1);
    end
    wait_reopen("dirty scan");
    counters("back-to-back commands");

    // invalidate during traffic, then the pages miss again
    mixed_traffic(block, 200, 100, 0);
    clocks(60);
    invalidate();
    wait_quiet();

    // other command values do nothing
    reg_write(COMMAND, 0);
    reg_write(COMMAND, 3);
    reg_write(COMMAND, 32'h102);
    reg_write(COMMAND, 32'hffffffff);
    clocks(100);
    mixed_traffic(block, 50, 100, 0);
    counters("other commands");

    // a disabled block takes nothing
    changed = live().copy();
    changed.enable = 0;
    configure(changed);
    mixed_traffic(block, 10, 100, 0);
    clocks(200);
    if (source.empty()) fail("disabled block took traffic");
    expect_read(STATUS, 32'h8, "status while disabled");
    changed.enable = 1;
    configure(changed);
    counters("commands");
  endtask

  task automatic run_core_reset();
    vpt_settings settings = live().copy();
    vpt_settings uncommitted;
    page_t block[$];
    page_t pages[$];
    bit [31:0] hits;
    bit [31:0] misses;
    int unsigned copy_before;
    int unsigned counts_now;
    ahb_transfer snapshot_write;
    ahb_transfer commit_write;
    ahb_transfer command_write;
    ahb_transfer second_command;
    page_t fresh[$];
    real phases[3];

    page_plan::bank_block(3'd0, corner(), corner(), block);
    pages = block;
    for (int count = 0; count < 6; count++) pages.push_back(page_plan::random_page(3'd1));
    warm(block);

    // staged but not committed, so the reload must not take it
    uncommitted = live().copy();
    uncommitted.pool_base = settings.pool_base ^ 13'h0f0f;
    uncommitted.views[0].bias = 4'd3;
    write_staging(uncommitted);

    // reset in mid-traffic with a quad and a fill waiting
    for (int count = 0; count < 8; count++) pages.push_back(page_plan::random_page(3'd2));
    l2.set_latency(4, 20);
    write_sink.set_ready_percent(80);
    l2.hold(1000000);
    mixed_traffic(pages, 400, 90, 0);
    clocks(120);
    l2.hold(0);
    for (int wait_clocks = 0; !(l2_fill_valid === 1'b1 && rq_valid !== '0); wait_clocks++) begin
      if (wait_clocks > 2000) abort_run("no fill and quad waiting together");
      @(negedge core_clk);
    end
    $display("core reset with %0d fills waiting", l2.pending());
    core_reset(6, 0.3);
    if (!scoreboard.fill_waiting_in_reset) fail("no fill was waiting while the core was in reset");
    expect_read(STATUS, 32'h0, "status in the first fabric clock after the core reset");
    reg_write(VIEW_BASE + 12'h038, 32'h5);
    clocks(30);
    scoreboard.expect_scan();
    reg_write(COMMAND, COMMAND_SCAN);
    expect_read(STATUS, 32'h2, "status while a command waits for the core to run");
    wait_running();
    wait_status(STATUS_RUNNING, 1, "core running after its reset");
    if (scoreboard.first_open_delay <= 256) fail("rq_ready rose before the sweep could finish");
    if (!scoreboard.first_open_took) fail("the quad waiting at reset was not taken in the first open clock");
    wait_quiet();
    if (scoreboard.expected_unexpected_fills != 1) begin
      fail($sformatf("%0d fills taken after reset with no request, expected the one held across it",
                     scoreboard.expected_unexpected_fills));
    end
    counters("after a core reset");
    write_sink.set_ready_percent(100);

    // two commits, a scan, then a reset: the reload takes the committed set and no command repeats
    write_staging(settings);
    commit();
    commit();
    mixed_traffic(pages, 40, 100, 0);
    wait_quiet();
    dirty_scan();
    core_reset(4, 0.5);
    wait_running();
    mixed_traffic(pages, 60, 100, 0);
    wait_quiet();

    // resets at several phases of the clock
    phases = '{0.1, 0.5, 0.9};
    foreach (phases[i]) begin
      write_sink.set_ready_percent(60 + 15 * i);
      mixed_traffic(pages, 200, 90, 0);
      clocks(40 + $urandom_range(60));
      core_reset(3 + 4 * i, phases[i]);
      wait_running();
      wait_quiet();
    end
    write_sink.set_ready_percent(100);

    // a reset abandons a scan in progress
    mixed_traffic(pages, 30, 100, 0);
    wait_quiet();
    scan_sink.stop(1);
    scoreboard.expect_scan();
    reg_write(COMMAND, COMMAND_SCAN);
    for (int wait_clocks = 0; ds_valid !== 1'b1; wait_clocks++) begin
      if (wait_clocks > 10000) abort_run("dirty scan did not start");
      clocks(1);
    end
    clocks(20);
    core_reset(5, 0.7);
    scan_sink.stop(0);
    wait_running();

    // a snapshot in flight when the reset starts is done before it, or asked for again after it
    mixed_traffic(pages, 40, 100, 0);
    wait_quiet();
    snapshot();
    reg_read(CNT_HITS, hits);
    reg_read(CNT_MISSES, misses);
    copy_before = hits + misses;
    mixed_traffic(pages, 20, 100, 0);
    wait_quiet();
    counts_now = scoreboard.accepted;
    fork
      begin
        ahb_transfer cut_write = ahb.post(1, SNAPSHOT, 1);
        ahb.finish(cut_write);
      end
      begin
        fabric_clocks(1);
        core_reset(6, 0.6);
      end
    join
    wait_status(STATUS_SNAPSHOT_BUSY, 0, "snapshot cut by a core reset");
    reg_read(CNT_HITS, hits);
    reg_read(CNT_MISSES, misses);
    if (hits + misses != counts_now && hits + misses != 0) begin
      fail($sformatf("snapshot cut by a core reset gave %0d hits and misses, expected %0d or 0 (copy before %0d)",
                     hits + misses, counts_now, copy_before));
    end
    wait_running();

    // Writes during a long core reset complete at once. The fabric keeps the snapshot and one of the
    // two scans, and sends them once the core runs, so a second scan would be refused and counted.
    settings.pool_base = settings.pool_base ^ 13'h0333;
    write_staging(settings);
    fork
      core_reset(400, 0.4);
      begin
        clocks(16);
        snapshot_write = ahb.post(1, SNAPSHOT, 1);
        command_write = ahb.post(1, COMMAND, COMMAND_SCAN);
        second_command = ahb.post(1, COMMAND, COMMAND_SCAN);
        commit_write = ahb.post(1, COMMIT, 1);
        scoreboard.set_committed(staging);
        ahb.finish(commit_write);
        if (core_rst_n !== 1'b0) fail("writes during a core reset were held until the reset ended");
        expect_read(STATUS, 32'h6, "status while a command and a snapshot wait for the core");
      end
    join
    if (snapshot_write.wait_states != 0) fail("SNAPSHOT written during a core reset waited");
    if (command_write.wait_states != 0) fail("COMMAND written during a core reset waited");
    if (second_command.wait_states != 0) fail("second COMMAND written during a core reset waited");
    if (commit_write.wait_states != 0) fail("COMMIT written during a core reset waited");
    clocks(8);
    scoreboard.expect_scan();
    wait_status(STATUS_SNAPSHOT_BUSY, 0, "snapshot during core reset");
    expect_read(CNT_HITS, 0, "counter copy after a snapshot written during core reset");
    wait_status(STATUS_COMMIT_BUSY, 0, "commit during core reset");
    wait_running();
    wait_quiet();
    counters("commands written during a core reset");

    // a commit held in its drain by an outstanding fill ends when the fabric sees a core reset
    for (int count = 0; fresh.size() < 4 && count < 100; count++) begin
      page_t page = page_plan::random_page(3'd3);
      if (page_plan::reachable(page, live())) fresh.push_back(page);
    end
    l2.hold(1000000);
    mixed_traffic(fresh, 4, 100, 0);
    for (int wait_clocks = 0; l2.pending() == 0; wait_clocks++) begin
      if (wait_clocks > 2000) abort_run("no fill outstanding to hold the commit");
      clocks(1);
    end
    settings.pool_base = settings.pool_base ^ 13'h0055;
    write_staging(settings);
    reg_write(COMMIT, 1);
    scoreboard.set_committed(staging);
    clocks(40);
    expect_read(STATUS, 32'h9, "status while a commit waits for an outstanding fill");
    fork
      core_reset(300, 0.2);
      begin
        clocks(10);
        wait_status(STATUS_COMMIT_BUSY, 0, "commit cut by a core reset");
        if (core_rst_n !== 1'b0) fail("a commit cut by a core reset stayed busy until the reset ended");
        settings.views[2].bias = settings.views[2].bias ^ 4'd1;
        write_staging(settings);
        commit_write = ahb.post(1, COMMIT, 1);
        ahb.finish(commit_write);
        scoreboard.set_committed(staging);
        if (commit_write.wait_states != 0) fail("COMMIT after a commit cut by a core reset waited");
      end
    join
    l2.hold(0);
    wait_running();
    mixed_traffic(pages, 40, 100, 0);
    wait_quiet();

    // A short core reset meets a command on its way to the core. The core must not take the stale
    // request after the reset. The fabric sends the command again once the core runs, unless the core
    // had taken it before the reset, so at most one scan follows, nothing is refused, and the next
    // command runs.
    for (int round = 0; round < 6; round++) begin
      fork
        begin
          ahb_transfer cut_command = ahb.post(1, COMMAND, COMMAND_SCAN);
          ahb.finish(cut_command);
        end
        begin
          fabric_clocks(1);
          clocks(round / 2);
          core_reset(3, 0.2 + 0.3 * (round % 2));
        end
      join
      wait_running();
      scoreboard.expect_scan();
      wait_status(STATUS_COMMAND_BUSY, 0, "command cut by a short core reset");
      clocks(800);
      scoreboard.scan_credit = 0;
      counters("command cut by a short core reset");
    end
    dirty_scan();

    mixed_traffic(pages, 60, 100, 0);
    counters("core reset");
  endtask

  task automatic run_fabric_reset();
    vpt_settings settings = live().copy();
    vpt_settings changed;
    page_t block[$];
    page_t pages[$];
    ahb_transfer write_first;
    ahb_transfer read_first;
    ahb_transfer read_pool;
    ahb_transfer read_counter;
    page_t fresh[$];

    page_plan::bank_block(3'd0, corner(), corner(), block);
    pages = block;
    for (int count = 0; count < 6; count++) pages.push_back(page_plan::random_page(3'd1));
    warm(block);
    counters("before the fabric reset");

    // reset alone in mid-traffic, then a write and a read in the first clock
    l2.set_latency(10, 50);
    mixed_traffic(pages, 300, 90, 0);
    clocks(80);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b0;
    repeat (6) @(negedge ahb_hclk);
    write_first = ahb.post(1, VIEW_BASE + 12'h050, 32'h00abcdef);
    read_first = ahb.post(0, VIEW_BASE + 12'h050, 0);
    read_pool = ahb.post(0, POOL_BASE, 0);
    read_counter = ahb.post(0, CNT_HITS, 0);
    ahb_hresetn = 1'b1;
    staging = register_map::defaults();
    scoreboard.set_committed(staging);
    register_map::write(staging, VIEW_BASE + 12'h050, 32'h00abcdef);
    ahb.finish(read_counter);
    if (write_first.aborted || write_first.wait_states != 0) fail("first write after the fabric reset waited");
    if (read_first.data != 32'h00abcdef) fail($sformatf("first read after the fabric reset gave %h", read_first.data));
    if (read_pool.data != 0) fail("POOL_BASE is not 0 after the fabric reset");
    if (read_counter.data != 0) fail("counter copy is not 0 after the fabric reset");
    call(OP_CHECK_STAGING, 0, 0, "after the fabric reset");
    wait_quiet();
    configure(settings);

    // reset during a commit: the core ends with the old set or the whole new one
    for (int round = 0; round < 3; round++) begin
      changed = live().copy();
      changed.pool_base = live().pool_base ^ 13'(round + 1) ^ 13'h0100;
      mixed_traffic(pages, 150, 90, 0);
      clocks(30);
      write_staging(changed);
      scoreboard.expect_either_pool(changed.pool_base);
      reg_write(COMMIT, 1);
      fabric_clocks(round * 3);
      fabric_reset(2 + 2 * round);
      expect_read(STATUS, 32'h8, "status after a fabric reset during a commit");
      wait_quiet();
      configure(settings);
      mixed_traffic(pages, 30, 100, 0);
      wait_quiet();
    end

    // Reset during a commit whose drain is held by an outstanding fill. The core cannot capture before
    // the reset, so every quad must leave with the old set, neither the new one nor the defaults.
    for (int count = 0; fresh.size() < 4 && count < 100; count++) begin
      page_t page = page_plan::random_page(3'd3);
      if (page_plan::reachable(page, live())) fresh.push_back(page);
    end
    l2.hold(1000000);
    mixed_traffic(fresh, 4, 100, 0);
    for (int wait_clocks = 0; l2.pending() == 0; wait_clocks++) begin
      if (wait_clocks > 2000) abort_run("no fill outstanding to hold the commit");
      clocks(1);
    end
    changed = live().copy();
    changed.pool_base = live().pool_base ^ 13'h0a5a;
    write_staging(changed);
    reg_write(COMMIT, 1);
    clocks(40);
    expect_read(STATUS, 32'h9, "status while a commit waits for an outstanding fill");
    fabric_reset(4);
    expect_read(STATUS, 32'h8, "status after a fabric reset during a held commit");
    mixed_traffic(pages, 20, 100, 0);
    clocks(100);
    l2.hold(0);
    wait_quiet();
    configure(settings);

    // reset during a snapshot, and right after a scan command
    for (int round = 0; round < 3; round++) begin
      reg_write(SNAPSHOT, 1);
      fabric_clocks(round);
      fabric_reset(4);
      counters("after a fabric reset during a snapshot");
      configure(settings);
    end
    mixed_traffic(pages, 50, 100, 0);
    wait_quiet();
    scoreboard.expect_scan();
    reg_write(COMMAND, COMMAND_SCAN);
    fabric_reset(4);
    clocks(4000);
    scoreboard.scan_credit = 0;
    configure(settings);

    // a one-clock reset, with wait states allowed until the clear
    fabric_reset(1);
    reg_write(TABLE_BASE, 32'(settings.table_base));
    expect_read(TABLE_BASE, 32'(settings.table_base), "after a short fabric reset");
    configure(settings);
    mixed_traffic(pages, 60, 100, 0);
    counters("fabric reset");
  endtask

  // a pool base commit in mid-traffic, judged by the addresses that leave
  task automatic commit_pool(bit [12:0] pool_base);
    reg_write(POOL_BASE, 32'(pool_base));
    scoreboard.set_committed(staging);
    scoreboard.expect_either_pool(pool_base);
    reg_write(COMMIT, 1);
    wait_status(STATUS_COMMIT_BUSY, 0, "pool commit");
    scoreboard.pool_committed(pool_base);
  endtask

  task automatic run_random();
    page_t pages[$];
    int phases;
    int reset_phase;

    for (int count = 0; count < 30; count++) begin
      page_t page = page_plan::random_page(3'($urandom_range(7)));
      if (!page_plan::reachable(page, live())) continue;
      pages.push_back(page);
      if ($urandom_range(99) < 12) scoreboard.table_model.set_resident(vpage_of(page), 0);
    end

    phases = 12;
    reset_phase = ($urandom_range(1) == 0) ? $urandom_range(phases - 2, 2) : -1;
    for (int phase = 0; phase < phases; phase++) begin
      int event_kind = (phase == reset_phase) ? 6 : $urandom_range(9);
      write_sink.set_ready_percent($urandom_range(100, 30));
      scan_sink.set_ready_percent($urandom_range(100, 20));
      l2.set_latency($urandom_range(20, 2), $urandom_range(120, 20));
      l2.set_request_ready_percent($urandom_range(100, 40));
      mixed_traffic(pages, $urandom_range(150, 40), $urandom_range(100, 30), $urandom_range(30));
      clocks($urandom_range(120, 10));
      case (event_kind)
        0: dirty_scan();
        1: commit_pool(13'($urandom));
        2: invalidate();
        3: write_sink.hold($urandom_range(200, 20));
        4: l2.hold($urandom_range(200, 20));
        5: counters("random");
        6: begin
          if (phase == reset_phase) begin
            core_reset($urandom_range(8, 3), $urandom_range(90, 10) / 100.0);
            wait_running();
          end
        end
        default: ;
      endcase
    end
    write_sink.set_ready_percent(100);
    l2.set_request_ready_percent(100);
    counters("random");
  endtask

  // ------------------------------------------------------------------
  // end of run

  function automatic int total_errors();
    return bench_errors + scoreboard.errors + pass_through.errors + ahb.errors + rq_link.errors + tw_link.errors +
           l2_req_link.errors + l2_fill_link.errors + ds_link.errors;
  endfunction

  task automatic finish_run();
    write_sink.set_ready_percent(100);
    scan_sink.set_ready_percent(100);
    scan_sink.stop(0);
    l2.set_request_ready_percent(100);
    l2.hold(0);
    wait_quiet();
    scoreboard.check_epoch("end of run");
    dirty_scan();
    counters("end of run");

    // the run must have reached the L2 request and register checks
    if (scoreboard.epochs_checked == 0) fail("no epoch with accepted quads had its L2 requests checked");
    if (ahb.transfers == 0) fail("no AHB transfer completed");
  endtask

  function automatic void report();
    $display("run %s seed %0d: %0d quads accepted, %0d written, %0d dropped, %0d lost at %0d core resets",
             test_name, seed, scoreboard.accepted_total, scoreboard.left_total, scoreboard.drops_total,
             scoreboard.lost_quads, scoreboard.resets_seen);
    $display("run %s: %0d L2 requests, %0d fills, %0d scans, %0d scan beats, %0d color beats, %0d withdrawals",
             test_name, scoreboard.requests_total, scoreboard.fills_total, scoreboard.scans_done,
             scoreboard.scan_beats, pass_through.beats, tw_link.withdrawals);
    $display("run %s: %0d epochs checked, %0d AHB transfers", test_name, scoreboard.epochs_checked, ahb.transfers);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total_errors());
  endfunction

  initial begin
    int limit_clocks;
    vpt_settings settings;

    limit_clocks = 200000;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.714;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++) seed = (seed * 31 + test_name[i]) % 1000003;
    end
    void'($urandom(seed));
    $display("run %s seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

    fork
      begin
        #(limit_clocks * core_period_ns * 1ns);
        fail($sformatf("watchdog: run %s passed %0d core clocks", test_name, limit_clocks));
        report();
        $finish;
      end
    join_none

    settings = register_map::random_settings();
    if (test_name == "random") begin
      foreach (settings.views[view]) settings.views[view].bias = 4'($urandom_range(3) == 0 ? 1 : 0);
    end
    start_block(settings);

    case (test_name)
      "workload": run_workload();
      "miss_order": run_miss_order();
      "hot_page": run_hot_page();
      "bank_conflict": run_bank_conflict();
      "backpressure": run_backpressure();
      "table_full": run_table_full();
      "dirty": run_dirty();
      "levels": run_levels();
      "commands": run_commands();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "random": run_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
    report();
    $finish;
  end

endmodule
