// Kit clock gate for the reset bench, with its latch closed at power-up
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // Starting at 0 means that a flop behind the gate sees no edge until the
  // enable is known, so a reset that cannot open the gate shows as unknowns.
  reg enable_latched = 1'b0;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
