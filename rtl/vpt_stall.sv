// Stall and rq_ready registers of the front end
//
// Every cause is known a clock ahead, so the stall that gates S0 to S6 comes
// straight from a flop. rq_ready is predicted the same way: the input register
// takes a transfer in the next clock when it is empty then or when the front
// moves.
module vpt_stall (
  input  logic clk,
  input  logic rst,
  input  logic cause,
  input  logic s0_busy_next,
  input  logic split_next,
  output logic stall,
  output logic ready
);

  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
      ready <= 1'b0;
    end else begin
      stall <= cause;
      ready <= ~s0_busy_next | (~cause & ~split_next);
    end
  end

endmodule
