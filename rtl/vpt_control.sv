// Core-side control of the live configuration, the init sweep, commands and counters.
//
// After a core reset we sweep the page and dirty banks, ask the fabric for the committed copy and
// open the input once it is captured. A commit, an invalidate or a dirty scan first closes the input
// and waits for the pipe to drain, so every quad sees one configuration and one state of the banks.
// The counters are copied into held snapshot registers that the fabric reads across the crossing.
module vpt_control
  import vpt_pkg::*;
#(
  parameter int COUNTERS = 5
) (
  input  logic                      clk,
  input  logic                      rst,

  // from the fabric, asynchronous
  input  logic                      commit_req,
  input  core_cfg_t                 committed,
  input  logic                      command_req,
  input  logic [1:0]                command_code,
  input  logic                      snapshot_req,
  input  logic                      fabric_up,

  // to the fabric
  output logic                      commit_ack,
  output logic                      reload_req,
  output logic                      command_ack,
  output logic                      snapshot_ack,
  output logic                      core_alive,
  output logic                      core_running,
  output logic                      scan_active,
  output logic [COUNTERS-1:0][31:0] snapshot_count,

  // pipe and dirty unit
  output core_cfg_t                 cfg,
  output logic                      accept_open,
  input  logic                      pipe_idle,
  output logic                      sweep_valid,
  output logic [7:0]                sweep_index,
  output logic                      sweep_dirty,
  output logic                      scan_start,
  input  logic                      scan_busy,
  input  logic [COUNT_W-1:0]        hit_count,
  input  logic [COUNT_W-1:0]        miss_count,
  input  logic [COUNT_W-1:0]        drop_count,
  input  logic                      unexpected_fill
);

  typedef enum logic [2:0] {
    STATE_DRAIN,
    STATE_SWEEP,
    STATE_RELOAD,
    STATE_RUN,
    STATE_SCAN_START,
    STATE_SCAN_END
  } state_t;

  typedef enum logic [1:0] {
    ACTION_INIT,
    ACTION_COMMIT,
    ACTION_INVALIDATE,
    ACTION_SCAN
  } action_t;

  localparam logic [1:0] CODE_INVALIDATE = 2'd1;
  localparam logic [1:0] CODE_SCAN = 2'd2;

  // pipe_idle is registered and the last quad can enter as the input closes
  localparam logic [1:0] SETTLE_CLOCKS = 2'd2;

  // We report alive only 32 clocks into the init sweep. The fabric needs about ten core clocks to see
  // the core go down and drop a request raised before the reset, so such a request is never taken
  // for a new one.
  localparam logic [7:0] ALIVE_INDEX = 8'd31;

  localparam int COUNT_HITS = 0;
  localparam int COUNT_MISSES = 1;
  localparam int COUNT_DROPS = 2;
  localparam int COUNT_UNEXPECTED_FILLS = 3;
  localparam int COUNT_REFUSED = 4;

  logic commit_req_sync;
  logic command_req_sync;
  logic snapshot_req_sync;
  logic fabric_up_sync;

  state_t state;
  state_t state_next;
  action_t action;
  action_t action_next;
  logic [1:0] settle;
  logic drained;
  logic commit_offer;
  logic commit_capture;
  logic sweep_begin;
  logic sweep_end;
  logic scan_begin;

  logic command_seen;
  logic command_armed;
  logic command_take;
  logic command_stale;
  logic command_busy;
  logic command_accept;
  logic command_refuse;
  logic command_pending;
  logic [1:0] command_kind;
  logic snapshot_take;

  logic [COUNT_W-1:0] hits_added;
  logic [COUNT_W-1:0] misses_added;
  logic [COUNT_W-1:0] drops_added;
  logic fill_added;
  logic refused_added;
  logic [COUNTERS-1:0][31:0] counter_value;

  // synchronizers from the fabric
  vpt_sync2 u_commit_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (commit_req),
    .q   (commit_req_sync)
  );

  vpt_sync2 u_command_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (command_req),
    .q   (command_req_sync)
  );

  vpt_sync2 u_snapshot_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (snapshot_req),
    .q   (snapshot_req_sync)
  );

  vpt_sync2 u_fabric_up_sync (
    .clk (clk),
    .rst (rst),
    .d   (fabric_up),
    .q   (fabric_up_sync)
  );

  // sequencer
  assign commit_offer = commit_req_sync & fabric_up_sync & ~commit_ack;
  assign drained = (settle == 2'd0) & pipe_idle;
  assign sweep_end = sweep_valid & (sweep_index == 8'd255);

  always_comb begin
    state_next = state;
    action_next = action;
    commit_capture = 1'b0;
    sweep_begin = 1'b0;
    scan_begin = 1'b0;
    case (state)
      STATE_DRAIN: begin
        if ((action == ACTION_COMMIT) & ~commit_offer) begin
          state_next = STATE_RUN;
        end else if (drained) begin
          case (action)
            ACTION_COMMIT: begin
              commit_capture = 1'b1;
              state_next = STATE_RUN;
            end
            ACTION_SCAN: begin
              scan_begin = 1'b1;
              state_next = STATE_SCAN_START;
            end
            default: begin
              sweep_begin = 1'b1;
              state_next = STATE_SWEEP;
            end
          endcase
        end
      end
      STATE_SWEEP: begin
        if (sweep_end) begin
          state_next = (action == ACTION_INIT) ? STATE_RELOAD : STATE_RUN;
        end
      end
      STATE_RELOAD: begin
        if (commit_offer) begin
          commit_capture = 1'b1;
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (command_pending & (command_kind == CODE_INVALIDATE)) begin
          state_next = STATE_DRAIN;
          action_next = ACTION_INVALIDATE;
        end else if (command_pending & (command_kind == CODE_SCAN)) begin
          state_next = STATE_DRAIN;
          action_next = ACTION_SCAN;
        end else if (commit_offer) begin
          state_next = STATE_DRAIN;
          action_next = ACTION_COMMIT;
        end
      end
      STATE_SCAN_START: begin
        if (scan_busy) begin
          state_next = STATE_SCAN_END;
        end
      end
      STATE_SCAN_END: begin
        if (~scan_busy) begin
          state_next = STATE_RUN;
        end
      end
      default: begin
        state_next = STATE_RUN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_DRAIN;
      action <= ACTION_INIT;
    end else begin
      state <= state_next;
      action <= action_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= SETTLE_CLOCKS;
    end else if ((state_next == STATE_DRAIN) & (state != STATE_DRAIN)) begin
      settle <= SETTLE_CLOCKS;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  // The input opens only after a full clock in run, so a commit that clears enable never lets a
  // quad through on the old value.
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_open <= 1'b0;
    end else begin
      accept_open <= (state == STATE_RUN) & (state_next == STATE_RUN) & cfg.enable;
    end
  end

  // sweep of the page banks, and of the dirty banks after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_valid <= 1'b0;
      sweep_index <= '0;
      sweep_dirty <= 1'b0;
    end else if (sweep_begin) begin
      sweep_valid <= 1'b1;
      sweep_index <= '0;
      sweep_dirty <= action == ACTION_INIT;
    end else if (sweep_valid) begin
      sweep_valid <= ~sweep_end;
      sweep_index <= sweep_index + 8'd1;
    end
  end

  // dirty scan
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_start <= 1'b0;
    end else begin
      scan_start <= scan_begin;
    end
  end

  // Signals that cross to the fabric are decoded from the state one clock late. A copy of a state
  // bit could be merged with it in synthesis, and the synchronizer would then see logic instead of
  // a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
    end else begin
      scan_active <= (action == ACTION_SCAN) & (state != STATE_RUN);
    end
  end

  // live configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg <= '0;
    end else if (commit_capture) begin
      cfg <= committed;
    end
  end

  // commit and reload handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else if (commit_capture) begin
      commit_ack <= 1'b1;
    end else if (~commit_req_sync) begin
      commit_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_req <= 1'b0;
    end else begin
      reload_req <= (state == STATE_RELOAD) & ~commit_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_running <= 1'b0;
    end else if (commit_capture) begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_alive <= 1'b0;
    end else if (sweep_valid & (sweep_index == ALIVE_INDEX)) begin
      core_alive <= 1'b1;
    end
  end

  // commands
  assign command_seen = command_req_sync & fabric_up_sync & ~command_ack;
  assign command_take = command_seen & command_armed;
  assign command_stale = command_seen & ~command_armed;
  assign command_busy = (state != STATE_RUN) | commit_offer | command_pending;
  assign command_accept = command_take & ~command_busy;
  assign command_refuse = command_take & command_busy;

  // A request that is still up when a short reset ends was raised before it, so we take only one
  // that we have seen low since the reset. A stale one is acknowledged without being carried out or
  // counted, to finish the handshake even if the fabric never saw the reset. The synchronizer reads
  // 0 for two clocks after the reset, so low counts only once core_alive is up.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_armed <= 1'b0;
    end else if (~command_req_sync & core_alive) begin
      command_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_ack <= 1'b0;
    end else if (command_take | command_stale) begin
      command_ack <= 1'b1;
    end else if (~command_req_sync) begin
      command_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      command_kind <= command_code;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_pending <= 1'b0;
    end else if (command_accept) begin
      command_pending <= 1'b1;
    end else if (state == STATE_RUN) begin
      command_pending <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      hits_added <= '0;
      misses_added <= '0;
      drops_added <= '0;
      fill_added <= 1'b0;
      refused_added <= 1'b0;
    end else begin
      hits_added <= hit_count;
      misses_added <= miss_count;
      drops_added <= drop_count;
      fill_added <= unexpected_fill;
      refused_added <= command_refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_value <= '0;
    end else begin
      counter_value[COUNT_HITS] <= counter_value[COUNT_HITS] + 32'(hits_added);
      counter_value[COUNT_MISSES] <= counter_value[COUNT_MISSES] + 32'(misses_added);
      counter_value[COUNT_DROPS] <= counter_value[COUNT_DROPS] + 32'(drops_added);
      counter_value[COUNT_UNEXPECTED_FILLS] <= counter_value[COUNT_UNEXPECTED_FILLS] + 32'(fill_added);
      counter_value[COUNT_REFUSED] <= counter_value[COUNT_REFUSED] + 32'(refused_added);
    end
  end

  // Snapshot registers have no reset. A core reset must not change them while the fabric may still
  // be capturing them.
  assign snapshot_take = snapshot_req_sync & fabric_up_sync & ~snapshot_ack & core_alive;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack <= 1'b1;
    end else if (~snapshot_req_sync) begin
      snapshot_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snapshot_count <= counter_value;
    end
  end

endmodule
