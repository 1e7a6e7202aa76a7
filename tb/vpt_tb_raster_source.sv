// Raster source, holding each queued transfer on the rq_ link until it is taken.
module vpt_tb_raster_source
  import vpt_bench_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   core_clk,
  output logic [LANES-1:0]       rq_valid,
  input  logic                   rq_ready,
  output logic [LANES*24-1:0]    rq_x,
  output logic [LANES*24-1:0]    rq_y,
  output logic [LANES*3-1:0]     rq_view,
  output logic [LANES*4-1:0]     rq_coverage,
  output logic [LANES*128-1:0]   rq_depth
);

  raster_transfer waiting[$];
  bit presenting;
  bit taken;
  int gap_left;

  initial begin
    presenting = 0;
    taken = 0;
    gap_left = 0;
    rq_valid = '0;
    rq_x = '0;
    rq_y = '0;
    rq_view = '0;
    rq_coverage = '0;
    rq_depth = '0;
  end

  function automatic void push(raster_transfer transfer);
    for (int lane = LANES; lane < MAX_LANES; lane++) begin
      if (transfer.lanes[lane].valid) $error("[%0t] transfer has a quad on lane %0d of %0d", $realtime, lane, LANES);
    end
    waiting.push_back(transfer);
  endfunction

  function automatic bit empty();
    return waiting.size() == 0 && !presenting;
  endfunction

  function automatic int backlog();
    return waiting.size() + (presenting ? 1 : 0);
  endfunction

  // idle lanes carry junk so that the block must qualify by valid
  task automatic present(raster_transfer transfer);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_quad_t quad = transfer.lanes[lane];
      rq_valid[lane] <= quad.valid;
      rq_x[lane*24 +: 24] <= quad.valid ? quad.x : 24'($urandom);
      rq_y[lane*24 +: 24] <= quad.valid ? quad.y : 24'($urandom);
      rq_view[lane*3 +: 3] <= quad.valid ? quad.view : 3'($urandom);
      rq_coverage[lane*4 +: 4] <= quad.valid ? quad.coverage : 4'($urandom);
      rq_depth[lane*128 +: 128] <= quad.valid ? quad.depth :
                                   {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // sample on the rising edge
  always @(posedge core_clk) begin
    taken = presenting && rq_ready === 1'b1;
  end

  // Drive on the falling edge from static processes only. A process that waits on the clock
  // inside a loop can miss a falling edge in Verilator when another process wakes from a delay
  // at that edge.
  always @(negedge core_clk) begin
    if (taken) begin
      presenting = 0;
      taken = 0;
    end

    if (!presenting) begin
      if (gap_left > 0) begin
        gap_left--;
      end
      else if (waiting.size() > 0) begin
        raster_transfer transfer;
        transfer = waiting.pop_front();
        if (transfer.gap > 0) begin
          gap_left = transfer.gap - 1;
          transfer.gap = 0;
          waiting.push_front(transfer);
        end
        else begin
          present(transfer);
          presenting = 1;
        end
      end
      if (!presenting) rq_valid <= '0;
    end
  end

endmodule
