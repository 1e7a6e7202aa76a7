// Sink of the dirty scan with a programmable ds_ready pattern.
module vpt_tb_scan_sink (
  input  logic core_clk,
  output logic ds_ready
);

  int ready_percent;
  bit stopped;

  initial begin
    ready_percent = 100;
    stopped = 0;
    ds_ready = 1'b1;
  end

  function automatic void set_ready_percent(int percent);
    ready_percent = percent;
  endfunction

  // keeps ds_ready low until released, to hold a scan open
  function automatic void stop(bit value);
    stopped = value;
  endfunction

  always @(negedge core_clk) begin
    if (stopped) begin
      ds_ready <= 1'b0;
    end
    else begin
      ds_ready <= ($urandom_range(99) < ready_percent);
    end
  end

endmodule
