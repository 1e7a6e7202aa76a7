// L2 model: takes page table requests and returns fills from the bench's page table.
module vpt_tb_l2_responder
  import vpt_ref_pkg::*;
  import vpt_bench_pkg::*;
(
  input  logic          core_clk,
  input  logic          block_in_reset,

  input  logic          l2_req_valid,
  output logic          l2_req_ready,
  input  logic [35:0]   l2_req_addr,
  input  logic [3:0]    l2_req_id,

  output logic          l2_fill_valid,
  input  logic          l2_fill_ready,
  output logic [3:0]    l2_fill_id,
  output logic [127:0]  l2_fill_data
);

  page_table table_model;
  l2_fill scheduled[$];
  int latency_min;
  int latency_max;
  int request_ready_percent;
  bit newest_first;
  int hold_left;
  bit presenting;
  bit taken;
  longint cycle;

  initial begin
    latency_min = 8;
    latency_max = 40;
    request_ready_percent = 100;
    newest_first = 0;
    hold_left = 0;
    presenting = 0;
    taken = 0;
    cycle = 0;
    l2_req_ready = 1'b1;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_data = '0;
  end

  function automatic void set_latency(int low, int high);
    latency_min = low;
    latency_max = high;
  endfunction

  function automatic void set_request_ready_percent(int percent);
    request_ready_percent = percent;
  endfunction

  // a hold of zero releases the fills at once
  function automatic void hold(int clocks);
    hold_left = clocks;
  endfunction

  function automatic void inject(bit [3:0] id);
    l2_fill fill = new();
    fill.id = id;
    fill.data = {$urandom, $urandom, $urandom, $urandom};
    fill.due_cycle = cycle;
    scheduled.push_front(fill);
  endfunction

  function automatic int pending();
    return scheduled.size() + (presenting ? 1 : 0);
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1 && !block_in_reset && table_model != null) begin
      l2_fill fill;
      fill = new();
      fill.id = l2_req_id;
      fill.data = table_model.fill_data(l2_req_addr[17:0]);
      fill.due_cycle = cycle + $urandom_range(latency_max, latency_min);
      scheduled.push_back(fill);
    end
    taken = presenting && l2_fill_ready === 1'b1;
  end

  always @(negedge core_clk) begin
    int choice;
    int due[$];

    due.delete();
    if (taken) begin
      presenting = 0;
      taken = 0;
    end

    if (hold_left > 0) hold_left--;

    if (!presenting && hold_left == 0) begin
      foreach (scheduled[i]) begin
        if (scheduled[i].due_cycle <= cycle) due.push_back(i);
      end
      if (due.size() > 0) begin
        choice = newest_first ? due[due.size() - 1] : due[$urandom_range(due.size() - 1)];
        l2_fill_valid <= 1'b1;
        l2_fill_id <= scheduled[choice].id;
        l2_fill_data <= scheduled[choice].data;
        scheduled.delete(choice);
        presenting = 1;
      end
    end
    // the fill already on the link waits out the reset, the others are never answered
    if (block_in_reset) scheduled.delete();

    if (!presenting) begin
      l2_fill_valid <= 1'b0;
      l2_fill_id <= 4'($urandom);
      l2_fill_data <= {$urandom, $urandom, $urandom, $urandom};
    end

    l2_req_ready <= ($urandom_range(99) < request_ready_percent);
  end

endmodule
