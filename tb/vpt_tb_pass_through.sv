// Color write pass-through: random traffic and a check of its two-clock delay.
module vpt_tb_pass_through (
  input  logic          core_clk,
  output logic          pt_in_valid,
  output logic [1023:0] pt_in_data,
  input  logic          pt_out_valid,
  input  logic [1023:0] pt_out_data
);

  int valid_percent;
  int sampled;
  bit valid_history[2];
  logic [1023:0] data_history[2];
  int unsigned beats;
  int errors;

  initial begin
    valid_percent = 60;
    sampled = 0;
    beats = 0;
    errors = 0;
    valid_history = '{0, 0};
    data_history = '{'0, '0};
    pt_in_valid = 1'b0;
    pt_in_data = '0;
  end

  function automatic logic [1023:0] random_data();
    logic [1023:0] value;
    for (int word = 0; word < 32; word++) begin
      value[word*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  always @(negedge core_clk) begin
    pt_in_valid <= ($urandom_range(99) < valid_percent);
    pt_in_data <= random_data();
  end

  // the stages start from an unknown state, so two clocks pass before the first check
  always @(posedge core_clk) begin
    if (sampled >= 2) begin
      if (pt_out_valid !== valid_history[1]) begin
        errors++;
        $error("[%0t] pt_out_valid is %b, expected %b from two clocks earlier", $realtime, pt_out_valid,
               valid_history[1]);
      end
      else if (valid_history[1] && pt_out_data !== data_history[1]) begin
        errors++;
        $error("[%0t] pt_out_data differs from pt_in_data of two clocks earlier", $realtime);
      end
      if (valid_history[1]) beats++;
    end
    valid_history[1] = valid_history[0];
    data_history[1] = data_history[0];
    valid_history[0] = pt_in_valid;
    data_history[0] = pt_in_data;
    if (sampled < 2) sampled++;
  end

endmodule
