// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int CHECKED_BITS = 200;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // 100 MHz shift clock on both clock pins
  always #5 clock = ~clock;

  vpt dut (
    .core_clk      (clock),
    .ahb_hclk      (clock),
    .core_rst_n    (1'b1),
    .ahb_hresetn   (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rq_valid      ('0),
    .rq_x          ('0),
    .rq_y          ('0),
    .rq_view       ('0),
    .rq_coverage   ('0),
    .rq_depth      ('0),
    .tw_ready      (1'b0),
    .l2_req_ready  (1'b0),
    .l2_fill_valid (1'b0),
    .l2_fill_id    ('0),
    .l2_fill_data  ('0),
    .ds_ready      (1'b0),
    .pt_in_valid   (1'b0),
    .pt_in_data    ('0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1)
  );

  int length [CHAINS];
  logic inverted [CHAINS];
  logic sent [CHAINS][$];
  int errors [CHAINS];
  int cycles;

  initial begin
    int seed;
    int first;

    // chain lengths from the stitching run
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      inverted[chain] = length[chain] % 2;
      cycles = length[chain] + CHECKED_BITS > cycles ? length[chain] + CHECKED_BITS : cycles;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // A bit driven before edge k is at scan_out of a chain of length L after edge k + L - 1,
    // so it is sampled on the falling edge L clocks after it was driven.
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain].push_back($urandom_range(1));
      scan_in[chain] = sent[chain][0];
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        first = cycle - length[chain];
        if (first >= 0 && first < CHECKED_BITS) begin
          if (scan_out[chain] !== (sent[chain][first] ^ inverted[chain])) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d came out as %b, expected %b", chain, first, scan_out[chain],
                sent[chain][first] ^ inverted[chain]);
            end
            errors[chain]++;
          end
        end
        sent[chain].push_back($urandom_range(1));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d %s: %0d of %0d bits wrong", chain, length[chain],
        inverted[chain] ? "inverting" : "non-inverting", errors[chain], CHECKED_BITS);
    end
    if (errors.sum() != 0) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
