// Dirty scan of the 2,048 pages and the ds_ stream.
// After scan_start we wait for both merging buffers to empty, then read one word of all
// 16 banks and clear it in the same clock, since the read returns the old word. The
// non-zero masks of the word leave in bank order, so pages come out in ascending order.
// One beat is kept in hand until the next is found, which lets ds_last go on the true last beat.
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
  output logic                               clear_enable,
  output logic [6:0]                         scan_word,
  input  logic [DIRTY_BANKS-1:0][63:0]       read_data,
  output logic                               ds_valid,
  input  logic                               ds_ready,
  output logic [PPAGE_W-1:0]                 ds_page,
  output logic [63:0]                        ds_mask,
  output logic                               ds_last
);

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    READ,
    EXAMINE,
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
  logic                   out_free;
  logic                   take;
  logic                   hand_load;
  logic                   out_load;
  logic                   hand_valid;
  logic [PPAGE_W-1:0]     hand_page;
  logic [63:0]            hand_mask;
  logic                   hand_clk;
  logic                   out_clk;

  assign scan_busy = state != IDLE;
  assign walking = scan_busy & (state != FLUSH);
  assign clear_enable = read_enable;

  // lowest pending bank of the word
  always_comb begin
    logic lower_taken;
    lower_taken = 1'b0;
    next_bank_index = '0;
    next_mask = '0;
    for (int bank = 0; bank < DIRTY_BANKS; bank++) begin
      next_bank[bank] = pending[bank] & ~lower_taken;
      lower_taken = lower_taken | pending[bank];
      next_bank_index = next_bank_index | (next_bank[bank] ? 4'(bank) : 4'd0);
      next_mask = next_mask | (next_bank[bank] ? read_data[bank] : 64'd0);
    end
  end

  assign out_free = ~ds_valid | ds_ready;
  assign take = (state == SEND) & (|pending) & (~hand_valid | out_free);
  assign hand_load = take;
  assign out_load = (take & hand_valid) | ((state == FINISH) & out_free);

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
        next_state = EXAMINE;
      end
      EXAMINE: begin
        next_state = SEND;
      end
      SEND: begin
        if (~|pending) begin
          next_state = (&scan_word) ? FINISH : READ;
        end
      end
      FINISH: begin
        if (out_free) begin
          next_state = LAST;
        end
      end
      LAST: begin
        if (ds_ready) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // The read and clear strobe is a register of its own because it fans out to
  // every pin of the 16 banks.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      read_enable <= 1'b0;
    end else begin
      state <= next_state;
      read_enable <= next_state == READ;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_word <= '0;
    end else if (state == FLUSH) begin
      scan_word <= '0;
    end else if ((state == SEND) && (next_state == READ)) begin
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

  // beat in hand
  always_ff @(posedge clk) begin
    if (rst) begin
      hand_valid <= 1'b0;
    end else if (hand_load) begin
      hand_valid <= 1'b1;
    end else if ((state == FINISH) & out_free) begin
      hand_valid <= 1'b0;
    end
  end

  // The payload registers load only a few times a scan.
  vpt_clock_gate u_hand_gate (
    .clk     (clk),
    .enable  (hand_load),
    .test_en (test_en),
    .gclk    (hand_clk)
  );

  always_ff @(posedge hand_clk) begin
    hand_page <= {scan_word, next_bank_index};
    hand_mask <= next_mask;
  end

  // output beat
  always_ff @(posedge clk) begin
    if (rst) begin
      ds_valid <= 1'b0;
    end else if (out_load) begin
      ds_valid <= 1'b1;
    end else if (ds_ready) begin
      ds_valid <= 1'b0;
    end
  end

  vpt_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  // With nothing in hand at the end, the last beat is page 0 with an empty mask.
  always_ff @(posedge out_clk) begin
    ds_page <= hand_valid ? hand_page : '0;
    ds_mask <= hand_valid ? hand_mask : '0;
    ds_last <= state == FINISH;
  end

endmodule
