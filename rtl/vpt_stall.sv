// Stall and rq_ready registers of the front end
//
// The stall that gates S0 to S6 is the OR of registered causes: fill and
// replay, the S7 holds, the S6 predictions that start at the SRAM outputs, and
// the output's skid flag. rq_ready is predicted from the same flops, because
// the input register takes a transfer in the next clock when it is empty then
// or when the front moves. tw_ready reaches neither, only the skid flag.
module vpt_stall (
  input  logic clk,
  input  logic rst,
  input  logic close,
  input  logic cause,
  input  logic hold,
  input  logic predict,
  input  logic skid_full,
  input  logic s0_busy_next,
  input  logic split_next,
  output logic stall,
  output logic ready
);

  logic cause_seen;
  logic hold_seen;
  logic predict_seen;
  logic input_empty;
  logic front_open;

  // The ready flops close on the edge at which the reset tree rises, so no
  // transfer is taken in a clock the core is in reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      cause_seen <= 1'b0;
      hold_seen <= 1'b0;
      predict_seen <= 1'b0;
      input_empty <= 1'b0;
      front_open <= 1'b0;
    end else begin
      cause_seen <= cause;
      hold_seen <= hold;
      predict_seen <= predict;
      input_empty <= ~close & ~s0_busy_next;
      front_open <= ~close & ~cause & ~split_next;
    end
  end

  assign stall = cause_seen | hold_seen | predict_seen | skid_full;
  assign ready = input_empty | (front_open & ~hold_seen & ~predict_seen & ~skid_full);

endmodule
