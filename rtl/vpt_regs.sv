// AHB-Lite register file on the fabric clock.
//
// Software writes the staging copy and then COMMIT, which copies it into the committed copy and
// raises the commit request to the core. The committed copy changes only while no commit is in
// flight, so the core always captures it whole. Commands, counter snapshots and the core's reload
// after its own reset use the same kind of four-phase handshake.
module vpt_regs
  import vpt_pkg::*;
#(
  parameter int COUNTERS = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // AHB-Lite slave
  input  logic                      hsel,
  input  logic [11:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic [31:0]               hrdata,
  output logic                      hresp,

  // to the core
  output core_cfg_t                 committed,
  output logic                      commit_req,
  output logic                      command_req,
  output logic [1:0]                command_code,
  output logic                      snapshot_req,
  output logic                      fabric_up,

  // from the core, asynchronous
  input  logic                      commit_ack,
  input  logic                      reload_req,
  input  logic                      command_ack,
  input  logic                      snapshot_ack,
  input  logic                      core_alive,
  input  logic                      core_running,
  input  logic                      scan_active,
  input  logic [COUNTERS-1:0][31:0] snapshot_count
);

  // byte offsets
  localparam logic [11:0] OFFSET_CONTROL = 12'h000;
  localparam logic [11:0] OFFSET_STATUS = 12'h004;
  localparam logic [11:0] OFFSET_COMMIT = 12'h008;
  localparam logic [11:0] OFFSET_COMMAND = 12'h00C;
  localparam logic [11:0] OFFSET_SNAPSHOT = 12'h010;
  localparam logic [11:0] OFFSET_TABLE_BASE = 12'h014;
  localparam logic [11:0] OFFSET_POOL_BASE = 12'h018;
  localparam logic [11:0] OFFSET_VIEWS = 12'h100;
  localparam logic [11:0] OFFSET_COUNTERS = 12'h200;

  localparam logic [1:0] FIELD_ORIGIN_X = 2'd0;
  localparam logic [1:0] FIELD_ORIGIN_Y = 2'd1;
  localparam logic [1:0] FIELD_BIAS = 2'd2;

  logic fabric_rst;
  logic commit_ack_sync;
  logic reload_req_sync;
  logic command_ack_sync;
  logic snapshot_ack_sync;
  logic core_alive_sync;
  logic core_running_sync;
  logic scan_active_sync;

  logic active;
  logic data_write;
  logic [9:0] data_address;
  logic is_control;
  logic is_status;
  logic is_commit;
  logic is_command;
  logic is_snapshot;
  logic is_table_base;
  logic is_pool_base;
  logic is_view;
  logic is_counter;
  logic [2:0] view_index;
  logic [1:0] view_field;
  logic [2:0] counter_index;
  logic hold;
  logic write_done;

  logic commit_busy;
  logic command_busy;
  logic snapshot_busy;
  logic commit_write;
  logic command_write;
  logic command_waiting;
  logic command_send;
  logic snapshot_write;
  logic snapshot_waiting;
  logic snapshot_send;
  logic reload_serve;
  logic snapshot_capture;

  logic [2:0] reset_history;
  logic clear_pending;
  logic clear_aged;
  logic copies_clear;

  core_cfg_t staging;
  logic [COUNTERS-1:0][31:0] counter_value;
  logic [31:0] status;
  logic [31:0] read_data;

  assign fabric_rst = ~rst_n;

  // Synchronizers from the core have no reset. They must keep showing the core's own state through a
  // fabric reset, so that no new request is raised while an acknowledge from before the reset is high.
  vpt_sync2 u_commit_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  vpt_sync2 u_reload_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reload_req),
    .q   (reload_req_sync)
  );

  vpt_sync2 u_command_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (command_ack),
    .q   (command_ack_sync)
  );

  vpt_sync2 u_snapshot_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  vpt_sync2 u_core_alive_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_alive),
    .q   (core_alive_sync)
  );

  vpt_sync2 u_core_running_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_running),
    .q   (core_running_sync)
  );

  vpt_sync2 u_scan_active_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (scan_active),
    .q   (scan_active_sync)
  );

  // reset state for the core
  always_ff @(posedge clk) begin
    fabric_up <= rst_n;
  end

  // address phase
  always_ff @(posedge clk) begin
    if (fabric_rst) begin
      active <= 1'b0;
      data_write <= 1'b0;
      data_address <= '0;
    end else if (hready) begin
      active <= hsel & htrans[1];
      data_write <= hwrite;
      data_address <= haddr[11:2];
    end
  end

  // decode
  assign is_control = data_address == OFFSET_CONTROL[11:2];
  assign is_status = data_address == OFFSET_STATUS[11:2];
  assign is_commit = data_address == OFFSET_COMMIT[11:2];
  assign is_command = data_address == OFFSET_COMMAND[11:2];
  assign is_snapshot = data_address == OFFSET_SNAPSHOT[11:2];
  assign is_table_base = data_address == OFFSET_TABLE_BASE[11:2];
  assign is_pool_base = data_address == OFFSET_POOL_BASE[11:2];
  assign view_index = data_address[4:2];
  assign view_field = data_address[1:0];
  assign is_view = (data_address[9:5] == OFFSET_VIEWS[11:7]) & (view_field != 2'd3);
  assign counter_index = data_address[2:0];
  assign is_counter = (data_address[9:3] == OFFSET_COUNTERS[11:5]) & (counter_index < 3'(COUNTERS));

  // wait states
  assign commit_busy = commit_req | commit_ack_sync;
  assign command_busy = command_waiting | command_req | command_ack_sync;
  assign snapshot_busy = snapshot_waiting | snapshot_req | snapshot_ack_sync;

  // A command or snapshot waits only behind one already sent to the core, which a running core
  // answers within a few clocks and a core reset ends. HWDATA arrives too late to steer HREADYOUT,
  // so every write to these registers waits alike, whatever its value.
  always_comb begin
    hold = clear_pending;
    if (data_write & is_commit & commit_busy) begin
      hold = 1'b1;
    end
    if (data_write & is_command & (command_req | command_ack_sync)) begin
      hold = 1'b1;
    end
    if (data_write & is_snapshot & (snapshot_req | snapshot_ack_sync)) begin
      hold = 1'b1;
    end
  end

  assign hreadyout = ~(active & hold);
  assign hresp = 1'b0;
  assign write_done = active & data_write & ~hold & rst_n;

  // A fabric reset drops the requests at once but clears the two copies only four clocks later, and
  // only while the core's commit acknowledge is low. By then the core has seen the commit request
  // drop, so a capture it had already decided on still reads stable data. The history starts from
  // fabric_up rather than from the reset pin, so that no register is a copy of the one that crosses.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], ~fabric_up};
  end

  assign copies_clear = clear_pending & (clear_aged | reset_history[2]) & ~commit_ack_sync;

  always_ff @(posedge clk) begin
    if (fabric_rst) begin
      clear_pending <= 1'b1;
    end else if (copies_clear) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~clear_pending) begin
      clear_aged <= 1'b0;
    end else if (reset_history[2]) begin
      clear_aged <= 1'b1;
    end
  end

  // staging copy
  always_ff @(posedge clk) begin
    if (copies_clear) begin
      staging <= '0;
    end else if (write_done) begin
      if (is_control) begin
        staging.enable <= hwdata[0];
      end
      if (is_table_base) begin
        staging.table_base <= hwdata[17:0];
      end
      if (is_pool_base) begin
        staging.pool_base <= hwdata[12:0];
      end
      if (is_view & (view_field == FIELD_ORIGIN_X)) begin
        staging.view[view_index].origin_x <= hwdata[COORD_W-1:0];
      end
      if (is_view & (view_field == FIELD_ORIGIN_Y)) begin
        staging.view[view_index].origin_y <= hwdata[COORD_W-1:0];
      end
      if (is_view & (view_field == FIELD_BIAS)) begin
        staging.view[view_index].bias <= hwdata[3:0];
      end
    end
  end

  // commit
  assign commit_write = write_done & is_commit & hwdata[0];
  assign reload_serve = reload_req_sync & core_alive_sync & ~commit_busy & ~clear_pending;

  always_ff @(posedge clk) begin
    if (copies_clear) begin
      committed <= '0;
    end else if (commit_write) begin
      committed <= staging;
    end
  end

  // While the core is down a commit only updates the committed copy. The reload that ends the
  // core's init sweep then carries it.
  always_ff @(posedge clk) begin
    if (fabric_rst | ~core_alive_sync) begin
      commit_req <= 1'b0;
    end else if (commit_req & commit_ack_sync) begin
      commit_req <= 1'b0;
    end else if (commit_write | reload_serve) begin
      commit_req <= 1'b1;
    end
  end

  // command
  assign command_write = write_done & is_command & ((hwdata == 32'd1) | (hwdata == 32'd2));
  assign command_send = (command_write | command_waiting) & core_running_sync & core_alive_sync &
                        ~command_ack_sync;

  always_ff @(posedge clk) begin
    if (command_write) begin
      command_code <= hwdata[1:0];
    end
  end

  // A command written while the core is not running waits here, and a later write replaces it.
  // It goes out once the core runs, since the core would refuse it during its init sweep. One that
  // the core had not acknowledged when it went down comes back here too, because the fabric learns
  // of the reset a few clocks late and may have sent it into the reset.
  always_ff @(posedge clk) begin
    if (fabric_rst | command_send) begin
      command_waiting <= 1'b0;
    end else if (command_write | (command_req & ~command_ack_sync & ~core_alive_sync)) begin
      command_waiting <= 1'b1;
    end
  end

  // A command that the core acknowledged before it went down is dropped, never sent again. The core
  // may have acted on it before its reset.
  always_ff @(posedge clk) begin
    if (fabric_rst | ~core_alive_sync) begin
      command_req <= 1'b0;
    end else if (command_req & command_ack_sync) begin
      command_req <= 1'b0;
    end else if (command_send) begin
      command_req <= 1'b1;
    end
  end

  // snapshot
  assign snapshot_write = write_done & is_snapshot & hwdata[0];
  assign snapshot_send = (snapshot_write | snapshot_waiting) & core_running_sync & core_alive_sync &
                         ~snapshot_ack_sync;
  assign snapshot_capture = snapshot_req & snapshot_ack_sync & core_alive_sync;

  // A snapshot cut short by a core reset is asked for again, which only copies the fresh counters.
  always_ff @(posedge clk) begin
    if (fabric_rst | snapshot_send) begin
      snapshot_waiting <= 1'b0;
    end else if (snapshot_write | (snapshot_req & ~core_alive_sync)) begin
      snapshot_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_rst | ~core_alive_sync) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_send) begin
      snapshot_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_rst) begin
      counter_value <= '0;
    end else if (snapshot_capture) begin
      counter_value <= snapshot_count;
    end
  end

  // read data
  assign status = {
    26'd0,
    clear_pending,
    scan_active_sync,
    core_running_sync,
    snapshot_busy,
    command_busy,
    commit_busy
  };

  always_comb begin
    read_data = '0;
    if (is_control) begin
      read_data[0] = staging.enable;
    end
    if (is_status) begin
      read_data = status;
    end
    if (is_table_base) begin
      read_data[17:0] = staging.table_base;
    end
    if (is_pool_base) begin
      read_data[12:0] = staging.pool_base;
    end
    if (is_view & (view_field == FIELD_ORIGIN_X)) begin
      read_data[COORD_W-1:0] = staging.view[view_index].origin_x;
    end
    if (is_view & (view_field == FIELD_ORIGIN_Y)) begin
      read_data[COORD_W-1:0] = staging.view[view_index].origin_y;
    end
    if (is_view & (view_field == FIELD_BIAS)) begin
      read_data[3:0] = staging.view[view_index].bias;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (is_counter & (counter_index == 3'(i))) begin
        read_data = counter_value[i];
      end
    end
  end

  assign hrdata = (active & ~data_write) ? read_data : '0;

endmodule
