// Reset synchronizer with registered, cycle-aligned outputs.
// The two asynchronous stages assert at once and release after two edges.
// Plain flops follow, so the resets that the logic sees change only on a clock
// edge and never inside a data input's or clock-gate enable's setup window.
// The logic's reset comes from the third plain flop. The port handshake flops
// take port_reset, which asserts one edge earlier, from the second, and
// releases with the logic's reset, so a port's ready or valid is already low on
// the first edge at which the logic behind it is reset.
module chest_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic port_reset,
  output logic reset
);

  logic [1:0] async_stage_n;
  logic synchronized_n;
  logic [2:0] aligned;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      async_stage_n <= 2'b00;
    end else begin
      async_stage_n <= {async_stage_n[0], 1'b1};
    end
  end

  // test mode hands the reset pin to the tester
  assign synchronized_n = test_mode ? reset_pin_n : async_stage_n[1];

  // cycle-aligned copies
  always_ff @(posedge clk) begin
    aligned <= {aligned[1:0], ~synchronized_n};
  end

  assign port_reset = aligned[1] | aligned[2];
  assign reset = aligned[2];

endmodule
