// Valid/ready rule of one link: a raised valid stays up with a stable payload until the transfer.
module vpt_tb_link_check #(
  parameter string NAME = "link",
  parameter int LANES = 1,
  parameter int WIDTH = 1,
  parameter bit WITHDRAW = 0
) (
  input logic                     clk,
  input logic                     enable,
  input logic [LANES-1:0]         valid,
  input logic                     ready,
  input logic [LANES*WIDTH-1:0]   payload
);

  logic [LANES-1:0] last_valid;
  logic last_ready;
  logic [LANES*WIDTH-1:0] last_payload;
  bit [LANES-1:0] withdrawn;
  logic [LANES*WIDTH-1:0] withdrawn_payload;
  bit armed;
  int errors;
  int unsigned withdrawals;

  initial begin
    armed = 0;
    errors = 0;
    withdrawals = 0;
    last_valid = '0;
    last_ready = 1'b0;
    last_payload = '0;
    withdrawn = '0;
    withdrawn_payload = '0;
  end

  function automatic void fail(string message);
    errors++;
    $error("[%0t] %s %s", $realtime, NAME, message);
  endfunction

  // the south port may take every lane down together and must bring the same quads back later
  always @(posedge clk) begin
    if (!enable) begin
      armed = 0;
      withdrawn = '0;
    end
    else begin
      if (armed && last_ready !== 1'b1) begin
        if (WITHDRAW && valid === '0 && last_valid !== '0) begin
          withdrawn = withdrawn | last_valid;
          for (int lane = 0; lane < LANES; lane++) begin
            if (last_valid[lane]) withdrawn_payload[lane*WIDTH +: WIDTH] = last_payload[lane*WIDTH +: WIDTH];
          end
          withdrawals++;
        end
        else begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (last_valid[lane] === 1'b1 && valid[lane] !== 1'b1) begin
              fail($sformatf("lane %0d dropped valid without a transfer", lane));
            end
            else if (last_valid[lane] === 1'b1 &&
                     payload[lane*WIDTH +: WIDTH] !== last_payload[lane*WIDTH +: WIDTH]) begin
              fail($sformatf("lane %0d changed its payload while waiting for ready", lane));
            end
          end
        end
      end

      if (withdrawn != '0 && valid !== '0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (withdrawn[lane] && valid[lane] !== 1'b1) begin
            fail($sformatf("lane %0d did not bring back its withdrawn quad", lane));
          end
          else if (withdrawn[lane] && payload[lane*WIDTH +: WIDTH] !== withdrawn_payload[lane*WIDTH +: WIDTH]) begin
            fail($sformatf("lane %0d brought back a different quad after a withdrawal", lane));
          end
        end
        withdrawn = '0;
      end
      armed = 1;
    end
    last_valid = valid;
    last_ready = ready;
    last_payload = payload;
  end

endmodule
