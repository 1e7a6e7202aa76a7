// Register file on the fabric clock, core control, and the handshakes between them
module vpt_registers
  import vpt_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               test_en,

  // AHB-Lite slave
  input  logic               ahb_hclk,
  input  logic               ahb_hresetn,
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hresp,

  // core
  output core_cfg_t          cfg,
  output logic               accept_open,
  input  logic               pipe_idle,
  output logic               sweep_valid,
  output logic [7:0]         sweep_index,
  output logic               sweep_dirty,
  output logic               scan_start,
  input  logic               scan_busy,
  input  logic [COUNT_W-1:0] hit_count,
  input  logic [COUNT_W-1:0] miss_count,
  input  logic [COUNT_W-1:0] drop_count,
  input  logic               unexpected_fill
);

  localparam int COUNTERS = 5;

  core_cfg_t committed;
  logic commit_req;
  logic command_req;
  logic [1:0] command_code;
  logic snapshot_req;
  logic fabric_up;
  logic commit_ack;
  logic reload_req;
  logic command_ack;
  logic snapshot_ack;
  logic core_alive;
  logic core_running;
  logic scan_active;
  logic [COUNTERS-1:0][31:0] snapshot_count;

  // fabric side
  vpt_regs #(
    .COUNTERS (COUNTERS)
  ) u_regs (
    .clk            (ahb_hclk),
    .rst_n          (ahb_hresetn),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hrdata         (ahb_hrdata),
    .hresp          (ahb_hresp),
    .committed      (committed),
    .commit_req     (commit_req),
    .command_req    (command_req),
    .command_code   (command_code),
    .snapshot_req   (snapshot_req),
    .fabric_up      (fabric_up),
    .commit_ack     (commit_ack),
    .reload_req     (reload_req),
    .command_ack    (command_ack),
    .snapshot_ack   (snapshot_ack),
    .core_alive     (core_alive),
    .core_running   (core_running),
    .scan_active    (scan_active),
    .snapshot_count (snapshot_count)
  );

  // core side
  vpt_control #(
    .COUNTERS (COUNTERS)
  ) u_control (
    .clk             (core_clk),
    .rst             (core_rst),
    .commit_req      (commit_req),
    .committed       (committed),
    .command_req     (command_req),
    .command_code    (command_code),
    .snapshot_req    (snapshot_req),
    .fabric_up       (fabric_up),
    .commit_ack      (commit_ack),
    .reload_req      (reload_req),
    .command_ack     (command_ack),
    .snapshot_ack    (snapshot_ack),
    .core_alive      (core_alive),
    .core_running    (core_running),
    .scan_active     (scan_active),
    .snapshot_count  (snapshot_count),
    .cfg             (cfg),
    .accept_open     (accept_open),
    .pipe_idle       (pipe_idle),
    .sweep_valid     (sweep_valid),
    .sweep_index     (sweep_index),
    .sweep_dirty     (sweep_dirty),
    .scan_start      (scan_start),
    .scan_busy       (scan_busy),
    .hit_count       (hit_count),
    .miss_count      (miss_count),
    .drop_count      (drop_count),
    .unexpected_fill (unexpected_fill)
  );

endmodule
