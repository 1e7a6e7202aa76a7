// AHB-Lite master: word transfers, pipelined when queued back to back, with wait states honoured.
module vpt_tb_ahb_master
  import vpt_bench_pkg::*;
(
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  output logic         ahb_hsel,
  output logic [11:0]  ahb_haddr,
  output logic [1:0]   ahb_htrans,
  output logic         ahb_hwrite,
  output logic [2:0]   ahb_hsize,
  output logic [31:0]  ahb_hwdata,
  output logic         ahb_hready,
  input  logic         ahb_hreadyout,
  input  logic [31:0]  ahb_hrdata,
  input  logic         ahb_hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  ahb_transfer queued[$];
  ahb_transfer address_phase;
  ahb_transfer data_phase;
  int errors;
  int unsigned transfers;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  initial begin
    address_phase = null;
    data_phase = null;
    errors = 0;
    transfers = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
  end

  function automatic ahb_transfer post(bit write, bit [11:0] address, bit [31:0] data, bit selected = 1);
    ahb_transfer transfer = new(write, address, data, selected);
    queued.push_back(transfer);
    return transfer;
  endfunction

  task automatic finish(ahb_transfer transfer);
    while (!transfer.done) @(posedge ahb_hclk);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data);
    ahb_transfer transfer = post(1, address, data);
    finish(transfer);
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data);
    ahb_transfer transfer = post(0, address, '0);
    finish(transfer);
    data = transfer.data;
  endtask

  function automatic bit idle();
    return queued.size() == 0 && address_phase == null && data_phase == null;
  endfunction

  // a reset ends every transfer in flight
  always @(posedge ahb_hclk) begin
    if (ahb_hresetn !== 1'b1) begin
      if (data_phase != null) begin
        data_phase.aborted = 1;
        data_phase.done = 1;
      end
      if (address_phase != null) begin
        address_phase.aborted = 1;
        address_phase.done = 1;
      end
      data_phase = null;
      address_phase = null;
    end
    else if (ahb_hreadyout === 1'b1) begin
      if (data_phase != null) begin
        if (ahb_hresp !== 1'b0) begin
          errors++;
          $error("[%0t] AHB response %b on address %03h, expected OKAY", $realtime, ahb_hresp, data_phase.address);
        end
        if (!data_phase.write) data_phase.data = ahb_hrdata;
        data_phase.done = 1;
        transfers++;
      end
      data_phase = address_phase;
      address_phase = null;
    end
    else begin
      if (data_phase != null) data_phase.wait_states++;
      else if (ahb_hreadyout !== 1'b0) begin
        errors++;
        $error("[%0t] ahb_hreadyout is unknown", $realtime);
      end
    end
  end

  // drive just after the falling edge, so that a transfer posted on that edge goes out at once
  always @(negedge ahb_hclk) begin
    #(10ps);
    if (data_phase != null && data_phase.write) ahb_hwdata <= data_phase.data;
    if (address_phase == null && queued.size() > 0) address_phase = queued.pop_front();
    // the slave ignores HSIZE, so every size is driven
    if (address_phase != null) begin
      ahb_hsel <= address_phase.selected;
      ahb_haddr <= address_phase.address;
      ahb_htrans <= NONSEQ;
      ahb_hwrite <= address_phase.write;
      ahb_hsize <= 3'($urandom_range(2));
    end
    else begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= IDLE;
      ahb_haddr <= 12'($urandom);
      ahb_hwrite <= 1'($urandom);
    end
  end

endmodule
