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

  fakeram_256x128 u_macro (
    .clk(clk),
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
