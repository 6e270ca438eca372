// Clock gate around the kit's integrated clock gate
module chest_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic clk_gated
);

  // open while the domain is in reset, so synchronous resets reach every flop
  logic enable_or_reset;

  assign enable_or_reset = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable_or_reset),
    .SE(scan_en),
    .GCLK(clk_gated)
  );

endmodule
