// Single-port 256x128 SRAM with registered ports.
// Address, controls and write data are registered at the macro's pin edge, and
// read data is registered as it leaves, so read data appears three edges after
// the request is presented.
module chest_sram_256x128 (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [128-1:0] write_data,
  output logic [128-1:0] read_data
);

  logic enable_q;
  logic write_q;
  logic [7:0] address_q;
  logic [128-1:0] write_data_q;
  logic read_pending;
  logic [128-1:0] macro_read_data;
  logic macro_clk;

  // request registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      address_q <= address;
      write_data_q <= write_data;
    end
  end

  // macro clock
  // The macro's clock runs only in the cycles that carry a request: its
  // clock pin draws the same energy on every edge whatever its enable, and
  // the macro does nothing on an edge without one. The gate follows the
  // registered request that drives the macro's enable, so the macro sees
  // the same requests on the same edges as on a free clock. It stays shut
  // in reset, where that register is cleared, and in shift, where the
  // macro's contents do not matter, it passes the clock only where the chain
  // puts a 1 into that register.
  chest_clock_gate u_macro_clock (
    .clk(clk),
    .enable(enable_q),
    .reset_active(1'b0),
    .scan_en(1'b0),
    .clk_gated(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(enable_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in(write_data_q),
    .rd_out(macro_read_data)
  );

  // read data register, loaded only after a read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
