// Control outputs after each reset, from unknown flops and memories
`timescale 1ns / 1ps

module four_state_tb;

  import vpt_pkg::*;

  localparam int LANES = LANE_COUNT;
  localparam int RESET_CLOCKS = 16;
  localparam int CHECKED_CLOCKS = 400;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic pt_in_valid = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;

  wire rq_ready;
  wire [LANES-1:0] tw_valid;
  wire l2_req_valid;
  wire l2_fill_ready;
  wire ds_valid;
  wire ds_last;
  wire pt_out_valid;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // 1.4 GHz core and 800 MHz fabric, asynchronous
  always #0.357 core_clk = ~core_clk;
  always #0.625 fabric_clk = ~fabric_clk;

  vpt dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rq_valid      ('0),
    .rq_ready      (rq_ready),
    .rq_x          ('0),
    .rq_y          ('0),
    .rq_view       ('0),
    .rq_coverage   ('0),
    .rq_depth      ('0),
    .tw_valid      (tw_valid),
    .tw_ready      (1'b1),
    .tw_addr       (),
    .tw_coverage   (),
    .tw_depth      (),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (1'b1),
    .l2_req_addr   (),
    .l2_req_id     (),
    .l2_fill_valid (1'b0),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    ('0),
    .l2_fill_data  ('0),
    .ds_valid      (ds_valid),
    .ds_ready      (1'b1),
    .ds_page       (),
    .ds_mask       (),
    .ds_last       (ds_last),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    ('0),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (),
    .ahb_hclk      (fabric_clk),
    .ahb_hresetn   (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Checks
  // Each domain's outputs are checked on every falling edge of its clock once its first reset has
  // ended, except while that reset is asserted again.
  logic core_checked = 1'b0;
  logic fabric_checked = 1'b0;
  int unknown [string];
  int samples;

  function automatic void check(string name, logic [LANES-1:0] value);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
    end
    if ($isunknown(value)) begin
      if (unknown[name] == 0) begin
        $display("%0.3f ns: %s is unknown (%b)", $realtime, name, value);
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_checked && core_rst_n) begin
      check("rq_ready", rq_ready);
      check("tw_valid", tw_valid);
      check("l2_req_valid", l2_req_valid);
      check("l2_fill_ready", l2_fill_ready);
      check("ds_valid", ds_valid);
      check("ds_last", ds_last);
      check("pt_out_valid", pt_out_valid);
      samples++;
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checked && fabric_rst_n) begin
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
    end
  end

  // pass-through traffic, one write in four clocks
  int core_cycle;
  always @(negedge core_clk) begin
    core_cycle++;
    pt_in_valid <= core_cycle % 4 == 0;
  end

  // AHB-Lite master
  // Enables the core with a CONTROL write and a commit, then reads STATUS every other clock. HREADY
  // is the slave's own HREADYOUT, and its value at a rising edge is the one seen on the falling edge
  // before it.
  int step;
  logic bus_ready = 1'b1;
  logic data_write = 1'b0;
  logic [31:0] write_data;

  always @(negedge fabric_clk) begin
    if (!fabric_rst_n) begin
      step = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      data_write = 1'b0;
    end else if (bus_ready) begin
      ahb_hwdata <= data_write ? write_data : '0;
      data_write = 1'b0;
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      case (step)
        0: begin
          ahb_haddr <= 12'h000;
          ahb_hwrite <= 1'b1;
          data_write = 1'b1;
          write_data = 32'h1;
        end
        1: begin
          ahb_haddr <= 12'h008;
          ahb_hwrite <= 1'b1;
          data_write = 1'b1;
          write_data = 32'h1;
        end
        default: begin
          ahb_haddr <= 12'h004;
          ahb_hwrite <= 1'b0;
          if (step % 2) begin
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'b00;
          end
        end
      endcase
      step++;
    end
    bus_ready = ahb_hreadyout;
  end

  // Resets
  // Both resets from power-up, then the core reset alone and the fabric reset alone.
  initial begin
    fork
      begin
        repeat (RESET_CLOCKS) @(negedge core_clk);
        core_rst_n <= 1'b1;
        core_checked <= 1'b1;
      end
      begin
        repeat (RESET_CLOCKS) @(negedge fabric_clk);
        fabric_rst_n <= 1'b1;
        fabric_checked <= 1'b1;
      end
    join
    repeat (CHECKED_CLOCKS) @(negedge core_clk);

    core_rst_n <= 1'b0;
    repeat (RESET_CLOCKS) @(negedge core_clk);
    core_rst_n <= 1'b1;
    repeat (CHECKED_CLOCKS) @(negedge core_clk);

    @(negedge fabric_clk);
    fabric_rst_n <= 1'b0;
    repeat (RESET_CLOCKS) @(negedge fabric_clk);
    fabric_rst_n <= 1'b1;
    repeat (CHECKED_CLOCKS) @(negedge fabric_clk);

    // results
    foreach (unknown[name]) begin
      $display("%s: unknown in %0d samples", name, unknown[name]);
    end
    if (unknown.size() != 9 || samples < 2 * CHECKED_CLOCKS) begin
      $error("FOUR STATE FAIL: %0d outputs checked, %0d core samples", unknown.size(), samples);
    end else if (unknown.sum() != 0) begin
      $error("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
