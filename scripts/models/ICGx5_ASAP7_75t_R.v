// Kit clock gate, size 5, for the project's netlist simulations
module ICGx5_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // The latch starts closed, as in the bench's size 1 model, so that a reset
  // that cannot open the gate leaves its registers unknown.
  reg enable_latched = 1'b0;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
