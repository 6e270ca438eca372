// Time interpolator. Each lane weights its two derotated DM-RS values with the
// symbol's time weights and multiplies the result by the symbol's rotation. In
// the joint passes that rotation is one, so the complex multiplier is lent to the
// phase estimator. It then takes the raw PT-RS estimate as its second factor and
// forms the conjugate product, which the phase estimator rounds and sums.
module chest_time_interp
  import chest_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic joint,

  // time weights
  input  logic [LANES-1:0][1:0][31:0] derotated,
  input  logic [279:0] time_weights,
  input  logic [3:0] weight_symbol,
  input  logic fixed_weights,
  input  logic [1:0] hold_derotated,

  // second factor, the symbol's rotation or the raw PT-RS estimate
  input  logic phase_load,
  input  logic [31:0] cordic_rotation,
  input  logic [LANES-1:0][31:0] pilot,

  output logic [LANES-1:0][1:0][32:0] product_sum,
  output logic [LANES*32-1:0] estimate_data
);

  // weights of the symbol, a stage ahead of the values
  logic [15:0][19:0] weight_rows;
  logic signed [9:0] weight [2];

  assign weight_rows = 320'(time_weights);

  always_ff @(posedge clk) begin
    if (fixed_weights) begin
      weight[0] <= UNIT_WEIGHT;
      weight[1] <= '0;
    end else begin
      weight[0] <= weight_rows[weight_symbol][9:0];
      weight[1] <= weight_rows[weight_symbol][19:10];
    end
  end

  // a derotated value held for an item is weighted with zero
  for (genvar dmrs = 0; dmrs < 2; dmrs++) begin : g_held
    held_weight_zero: assert property (@(posedge clk) $past(hold_derotated[dmrs]) |-> weight[dmrs] == '0);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [26:0] weighted_sum [2];
    logic signed [15:0] interpolated_i;
    logic signed [16:0] interpolated_q;
    logic [31:0] factor;
    logic signed [15:0] factor_i;
    logic signed [15:0] factor_q;
    logic signed [24:0] high [2];
    logic signed [24:0] low [2];

    // weighted sum, I and Q
    always_ff @(posedge clk) begin
      for (int part = 0; part < 2; part++) begin
        weighted_sum[part] <= 27'(signed'(derotated[lane][0][16 * part +: 16]) * weight[0])
                            + 27'(signed'(derotated[lane][1][16 * part +: 16]) * weight[1]);
      end
    end

    // A joint pass keeps conj(T), so that the product with the pilot estimate
    // Q is Q conj(T). Its imaginary part needs 17 bits for -(-32768).
    always_ff @(posedge clk) begin
      interpolated_i <= 16'(round_saturate(64'(weighted_sum[0]), 8, 16));
      if (joint) begin
        interpolated_q <= -17'(round_saturate(64'(weighted_sum[1]), 8, 16));
      end else begin
        interpolated_q <= 17'(round_saturate(64'(weighted_sum[1]), 8, 16));
      end
    end

    // The rotation is held for a whole sweep of the output pass, while the
    // pilot estimate changes with every tone of a joint pass.
    always_ff @(posedge clk) begin
      if (joint) begin
        factor <= pilot[lane];
      end else if (phase_load) begin
        factor <= cordic_rotation;
      end
    end

    assign factor_i = factor[15:0];
    assign factor_q = factor[31:16];

    // complex product, by byte of the factor
    always_ff @(posedge clk) begin
      high[0] <= 25'(interpolated_i * signed'(factor_i[15:8])) - 25'(interpolated_q * signed'(factor_q[15:8]));
      low[0] <= 25'(interpolated_i * signed'({1'b0, factor_i[7:0]})) - 25'(interpolated_q * signed'({1'b0, factor_q[7:0]}));
      high[1] <= 25'(interpolated_i * signed'(factor_q[15:8])) + 25'(interpolated_q * signed'(factor_i[15:8]));
      low[1] <= 25'(interpolated_i * signed'({1'b0, factor_q[7:0]})) + 25'(interpolated_q * signed'({1'b0, factor_i[7:0]}));
    end

    for (genvar part = 0; part < 2; part++) begin : g_part
      assign product_sum[lane][part] = (33'(high[part]) <<< 8) + 33'(low[part]);
    end

    // estimate before the output rounding
    always_ff @(posedge clk) begin
      if (!joint) begin
        estimate_data[32 * lane +: 16] <= 16'(round_saturate(64'(signed'(product_sum[lane][0])), 14, 16));
        estimate_data[32 * lane + 16 +: 16] <= 16'(round_saturate(64'(signed'(product_sum[lane][1])), 14, 16));
      end
    end
  end

endmodule
