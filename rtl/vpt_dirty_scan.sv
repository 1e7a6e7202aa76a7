// Dirty scan of the 2,048 pages onto the ds_ stream
// Once the merge buffers are empty, each word of the 16 banks is read and cleared in one clock,
// and its non-zero masks leave in bank order, which is ascending page order.
module vpt_dirty_scan
  import vpt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_en,
  input  logic                               scan_start,
  input  logic                               buffers_empty,
  output logic                               scan_busy,
  output logic                               walking,
  output logic                               read_enable,
  output logic [6:0]                         scan_word,
  input  logic [DIRTY_BANKS-1:0][63:0]       read_data,
  output logic                               ds_valid,
  input  logic                               ds_ready,
  output logic [PPAGE_W-1:0]                 ds_page,
  output logic [63:0]                        ds_mask,
  output logic                               ds_last
);

  // READ hands the word to the bank port registers, and the banks read it in FETCH.
  typedef enum logic [3:0] {
    IDLE,
    FLUSH,
    READ,
    FETCH,
    EXAMINE,
    SELECT,
    SEND,
    FINISH,
    LAST
  } scan_state_t;

  scan_state_t state;
  scan_state_t next_state;

  logic [DIRTY_BANKS-1:0] pending;
  logic [DIRTY_BANKS-1:0] next_bank;
  logic [3:0]             next_bank_index;
  logic [63:0]            next_mask;
  logic [1:0][63:0]       column_pick;
  logic [1:0][63:0]       column_mask;
  logic                   column_load;
  logic [1:0]             column_clk;
  logic                   take;
  logic                   word_done;
  logic                   last_sent;
  logic                   hand_valid;
  logic [PPAGE_W-1:0]     hand_page;
  logic [63:0]            hand_mask;
  logic                   hand_clk;

  // output stage
  logic                   room;
  logic                   push;
  logic [PPAGE_W-1:0]     push_page;
  logic [63:0]            push_mask;
  logic                   push_last;
  logic                   out_open;
  logic                   out_load;
  logic                   skid_load;
  logic                   skid_valid;
  logic [PPAGE_W-1:0]     skid_page;
  logic [63:0]            skid_mask;
  logic                   skid_last;

  // The scan ends on the edge that takes the last beat. last_sent marks that
  // clock, so ds_ready loads one flop here instead of the state register.
  assign scan_busy = (state != IDLE) & ~last_sent;
  assign walking = (state != IDLE) & (state != FLUSH);

  // lowest pending bank of the word
  always_comb begin
    logic lower_taken;
    lower_taken = 1'b0;
    next_bank_index = '0;
    for (int bank = 0; bank < DIRTY_BANKS; bank++) begin
      next_bank[bank] = pending[bank] & ~lower_taken;
      lower_taken = lower_taken | pending[bank];
      next_bank_index = next_bank_index | (next_bank[bank] ? 4'(bank) : 4'd0);
    end
  end

  assign next_mask = (|pending[DIRTY_BANKS/2-1:0]) ? column_mask[0] : column_mask[1];

  // The lowest mask of each column is registered beside the column, and only that one mask
  // crosses the die, not all of the column's read bits.
  always_comb begin
    for (int column = 0; column < 2; column++) begin
      logic lower_left;
      lower_left = 1'b0;
      column_pick[column] = '0;
      for (int row = 0; row < DIRTY_BANKS / 2; row++) begin
        column_pick[column] = column_pick[column] | ((pending[column * DIRTY_BANKS / 2 + row] & ~lower_left) ? read_data[column * DIRTY_BANKS / 2 + row] : 64'd0);
        lower_left = lower_left | pending[column * DIRTY_BANKS / 2 + row];
      end
    end
  end

  assign column_load = state == SELECT;

  for (genvar column = 0; column < 2; column++) begin : g_column
    vpt_clock_gate u_column_gate (
      .clk     (clk),
      .enable  (column_load),
      .test_en (test_en),
      .gclk    (column_clk[column])
    );

    always_ff @(posedge column_clk[column]) begin
      column_mask[column] <= column_pick[column];
    end
  end

  // A beat may enter the output stage whenever its skid slot is free, so the
  // walk never looks at ds_ready.
  assign room = ~skid_valid;
  assign take = (state == SEND) & (|pending) & (~hand_valid | room);
  assign push = (take & hand_valid) | ((state == FINISH) & room);
  assign word_done = (state == SEND) & ~|pending;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (scan_start) begin
          next_state = FLUSH;
        end
      end
      FLUSH: begin
        if (buffers_empty) begin
          next_state = READ;
        end
      end
      READ: begin
        next_state = FETCH;
      end
      FETCH: begin
        next_state = EXAMINE;
      end
      EXAMINE: begin
        next_state = SELECT;
      end
      SELECT: begin
        next_state = SEND;
      end
      SEND: begin
        if (take) begin
          next_state = SELECT;
        end else if (word_done) begin
          next_state = (&scan_word) ? FINISH : READ;
        end
      end
      FINISH: begin
        if (room) begin
          next_state = LAST;
        end
      end
      LAST: begin
        if (last_sent) begin
          next_state = scan_start ? FLUSH : IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // The read strobe is decoded from the two ways into READ, so that ds_ready
  // stays off its path.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      read_enable <= 1'b0;
    end else begin
      state <= next_state;
      read_enable <= ((state == FLUSH) & buffers_empty) | (word_done & ~&scan_word);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_sent <= 1'b0;
    end else begin
      last_sent <= (state == LAST) & ds_valid & ds_last & ds_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_word <= '0;
    end else if (state == FLUSH) begin
      scan_word <= '0;
    end else if (word_done & ~&scan_word) begin
      scan_word <= scan_word + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (state == EXAMINE) begin
      for (int bank = 0; bank < DIRTY_BANKS; bank++) begin
        pending[bank] <= |read_data[bank];
      end
    end else if (take) begin
      pending <= pending & ~next_bank;
    end
  end

  // One beat is held back until the next is found, to put ds_last on the true last beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      hand_valid <= 1'b0;
    end else if (take) begin
      hand_valid <= 1'b1;
    end else if ((state == FINISH) & room) begin
      hand_valid <= 1'b0;
    end
  end

  vpt_clock_gate u_hand_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (test_en),
    .gclk    (hand_clk)
  );

  always_ff @(posedge hand_clk) begin
    hand_page <= {scan_word, next_bank_index};
    hand_mask <= next_mask;
  end

  // With nothing in hand at the end, the last beat is page 0 with an empty mask.
  assign push_page = hand_valid ? hand_page : '0;
  assign push_mask = hand_valid ? hand_mask : '0;
  assign push_last = state == FINISH;

  // output register and skid slot
  assign out_open = ~ds_valid | ds_ready;
  assign out_load = (skid_valid | push) & out_open;
  assign skid_load = push & ~out_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      ds_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ds_valid <= skid_valid | push | ~out_open;
      skid_valid <= (skid_valid | push) & ~out_open;
    end
  end

  // The skid and output registers load from ds_ready late in the clock, so they hold with a
  // mux instead of a clock gate, which the tree clocks well ahead of its registers.
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_page <= push_page;
      skid_mask <= push_mask;
      skid_last <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      ds_page <= skid_valid ? skid_page : push_page;
      ds_mask <= skid_valid ? skid_mask : push_mask;
    end
  end

  // ds_last is a control output, so it has a reset and stays off the gated clock
  always_ff @(posedge clk) begin
    if (rst) begin
      ds_last <= 1'b0;
    end else if (out_load) begin
      ds_last <= skid_valid ? skid_last : push_last;
    end
  end

endmodule
