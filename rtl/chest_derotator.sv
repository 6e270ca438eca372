// Derotator. Each lane has one complex multiplier per DM-RS symbol, which takes
// the tracked phase of the chain out of the filtered value. The rotation
// registers, one per chain and DM-RS symbol, are shared by the lanes and written
// by chest_rotation. In the joint passes the values come from the filtered region
// of the PT-RS SRAM instead of the filter, two tones to a word. At one lane the
// lane takes the slots of each item's layer.
module chest_derotator
  import chest_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic joint,

  // values to derotate
  input  logic [LANES-1:0][1:0][31:0] filtered,
  input  logic [255:0] ptrs_read_data,
  input  logic tone_odd,
  input  logic hold_load,
  input  logic chain,
  input  logic layer,

  // rotation registers, index chain * 2 + DM-RS symbol
  input  logic [3:0] rotation_load,
  input  logic [31:0] rotation_value,
  output logic [1:0][1:0][31:0] rotation,

  output logic [LANES-1:0][1:0][31:0] derotated
);

  // odd tone's half of a filtered word
  logic [127:0] held_half;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      held_half <= ptrs_read_data[255:128];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (rotation_load[index]) begin
        rotation[index / 2][index % 2] <= rotation_value;
      end
    end
  end

  // rotation of the chain, for both lanes
  logic [1:0][31:0] factor;

  always_ff @(posedge clk) begin
    factor <= rotation[chain];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar dmrs = 0; dmrs < 2; dmrs++) begin : g_dmrs
      logic [1:0] slot;
      logic [31:0] stored;
      logic [31:0] operand;
      logic signed [15:0] operand_i;
      logic signed [15:0] operand_q;
      logic signed [15:0] factor_i;
      logic signed [15:0] factor_q;
      logic signed [24:0] high_i;
      logic signed [24:0] low_i;
      logic signed [24:0] high_q;
      logic signed [24:0] low_q;
      logic signed [32:0] joined_i;
      logic signed [32:0] joined_q;

      // value to derotate
      assign slot = LANES == 2 ? 2'(2 * lane + dmrs) : {layer, 1'(dmrs)};
      assign stored = tone_odd ? held_half[32 * int'(slot) +: 32] : ptrs_read_data[32 * int'(slot) +: 32];

      always_ff @(posedge clk) begin
        operand <= joint ? stored : filtered[lane][dmrs];
      end

      // complex product
      assign operand_i = operand[15:0];
      assign operand_q = operand[31:16];
      assign factor_i = factor[dmrs][15:0];
      assign factor_q = factor[dmrs][31:16];

      // Each part is summed by rotation byte here, and the bytes are joined in
      // the rounding stage, to keep the multiplier stage short.
      always_ff @(posedge clk) begin
        high_i <= 25'(operand_i * signed'(factor_i[15:8])) - 25'(operand_q * signed'(factor_q[15:8]));
        low_i <= 25'(operand_i * signed'({1'b0, factor_i[7:0]})) - 25'(operand_q * signed'({1'b0, factor_q[7:0]}));
        high_q <= 25'(operand_i * signed'(factor_q[15:8])) + 25'(operand_q * signed'(factor_i[15:8]));
        low_q <= 25'(operand_i * signed'({1'b0, factor_q[7:0]})) + 25'(operand_q * signed'({1'b0, factor_i[7:0]}));
      end

      // bytes joined, rounding
      assign joined_i = (33'(high_i) <<< 8) + 33'(low_i);
      assign joined_q = (33'(high_q) <<< 8) + 33'(low_q);

      always_ff @(posedge clk) begin
        derotated[lane][dmrs] <= {16'(round_saturate(64'(joined_q), 14, 16)), 16'(round_saturate(64'(joined_i), 14, 16))};
      end
    end
  end

endmodule
