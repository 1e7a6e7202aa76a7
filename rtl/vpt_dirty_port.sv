// Registered inputs of one column of dirty banks, placed beside its macros
module vpt_dirty_port
  import vpt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,
  input  logic                     sweep_valid,
  input  logic [6:0]               sweep_index,
  input  logic                     walking,
  output logic                     drain_enable,
  input  logic                     scan_read,
  input  logic [6:0]               scan_word,
  input  logic                     write_valid,
  input  logic [2:0]               write_bank,
  input  logic [6:0]               write_word,
  input  logic [63:0]              write_bits,
  output logic                     bank_read,
  output logic [7:0]               bank_write,
  output logic [6:0]               bank_address,
  output logic [63:0]              bank_data,
  output logic [63:0]              bank_mask
);

  localparam int COLUMN_BANKS = DIRTY_BANKS / 2;

  logic       sweeping;
  logic [6:0] sweep_word;
  logic       clear;
  logic       load;
  logic       port_clk;

  // The sweep comes from the controller at the west edge and reaches the east
  // column too, so it is registered here before it fans out to the banks.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b0;
    end else begin
      sweeping <= sweep_valid;
    end
  end

  always_ff @(posedge clk) begin
    sweep_word <= sweep_index;
  end

  // The buffer drains only in clocks where neither the sweep nor the scan clear
  // loads these registers. The scan starts reading only after the buffers are
  // empty, so the clock of delay on walking is harmless.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_enable <= 1'b0;
    end else begin
      drain_enable <= ~sweep_valid & ~walking;
    end
  end

  // Sweep and scan clear write zero under a full mask. The buffer is held off
  // then, so its bits are zero and serve as the data for every kind of write.
  assign clear = sweeping | scan_read;
  assign load = clear | write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read <= 1'b0;
      bank_write <= '0;
    end else begin
      bank_read <= scan_read;
      for (int bank = 0; bank < COLUMN_BANKS; bank++) begin
        bank_write[bank] <= clear | (write_valid & (write_bank == 3'(bank)));
      end
    end
  end

  // address, data and mask
  vpt_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (test_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (sweeping) begin
      bank_address <= sweep_word;
    end else if (scan_read) begin
      bank_address <= scan_word;
    end else begin
      bank_address <= write_word;
    end
    bank_data <= write_bits;
    bank_mask <= write_bits | {64{clear}};
  end

endmodule
