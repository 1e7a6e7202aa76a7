package vpt_pkg;

  // lane count of the top, set from the placed cell count
  localparam int LANE_COUNT = 5;

  // fixed sizes
  localparam int VIEWS = 8;
  localparam int LEVELS = 16;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int MISS_ENTRIES = 16;
  localparam int REPLAY_DEPTH = 64;
  localparam int DIRTY_BANKS = 16;
  localparam int DIRTY_WORDS = 128;
  localparam int PHYS_PAGES = 2048;

  // field widths
  localparam int COORD_W = 24;
  localparam int VIEW_W = 3;
  localparam int LEVEL_W = 4;
  localparam int VPAGE_W = 19;
  localparam int PPAGE_W = 11;
  localparam int DEPTH_W = 128;
  localparam int ADDR_W = 36;
  localparam int COUNT_W = 5;

  // one view of the clipmap, as committed by software
  typedef struct packed {
    logic [COORD_W-1:0] origin_x;
    logic [COORD_W-1:0] origin_y;
    logic [3:0] bias;
  } view_cfg_t;

  // live configuration of the core
  typedef struct packed {
    logic enable;
    logic [17:0] table_base;
    logic [12:0] pool_base;
    view_cfg_t [VIEWS-1:0] view;
  } core_cfg_t;

endpackage
