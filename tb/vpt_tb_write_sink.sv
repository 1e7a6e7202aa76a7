// Sink of translated writes with a programmable tw_ready pattern.
module vpt_tb_write_sink (
  input  logic core_clk,
  output logic tw_ready
);

  // ready percentage per clock, and clocks left of a forced hold
  int ready_percent;
  int hold_left;

  initial begin
    ready_percent = 100;
    hold_left = 0;
    tw_ready = 1'b1;
  end

  function automatic void set_ready_percent(int percent);
    ready_percent = percent;
  endfunction

  function automatic void hold(int clocks);
    hold_left = clocks;
  endfunction

  always @(negedge core_clk) begin
    if (hold_left > 0) begin
      hold_left--;
      tw_ready <= 1'b0;
    end
    else begin
      tw_ready <= ($urandom_range(99) < ready_percent);
    end
  end

endmodule
