// Reset synchronizer with a registered, cycle-aligned output.
// The two asynchronous stages assert at once and release after two edges. Two
// plain flops follow, so the reset that the logic sees changes only on a clock
// edge and never inside a data input's or clock-gate enable's setup window.
module chest_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] async_stage_n;
  logic synchronized_n;
  logic [1:0] aligned;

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
    aligned <= {aligned[0], ~synchronized_n};
  end

  assign reset = aligned[1];

endmodule
