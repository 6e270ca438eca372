// Shared sizes, constants and the rounding rule of the estimator
package chest_pkg;

  // datapath lanes of the build, one or two
  localparam int DEFAULT_LANES = 1;

  // slot format
  localparam int SUBCARRIERS = 1584;
  localparam int COMB_POINTS = 792;
  localparam int SYMBOLS = 14;
  localparam int PTRS_SYMBOLS = 12;
  localparam int PTRS_TONES = 33;
  localparam int SLOT_BEATS = 3960;
  localparam int DMRS_WORDS = 198;
  localparam int PTRS_RAW_WORDS_PER_GROUP = 9;
  localparam int FILTERED_BASE = 216;
  localparam int FILTERED_WORDS_PER_CHAIN = 17;

  // number formats
  localparam int SAMPLE_WIDTH = 16;
  localparam int WEIGHT_WIDTH = 10;
  localparam int ESTIMATE_WIDTH = 12;
  localparam int PRODUCT_WIDTH = 23;
  localparam int SUM_WIDTH = 30;
  localparam int ANGLE_WIDTH = 16;
  localparam int VECTOR_WIDTH = 20;
  localparam int ROTATION_WIDTH = 19;
  localparam logic signed [15:0] UNIT_Q14 = 16'sd16384;
  localparam logic signed [9:0] UNIT_WEIGHT = 10'sd256;

  // CORDIC
  localparam int CORDIC_STEPS = 12;
  localparam logic signed [18:0] CORDIC_START = 19'sd39797;
  localparam logic [15:0] ATAN_TABLE [CORDIC_STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  // estimate stream buffer, in beats
  localparam int OUTPUT_DEPTH = 32;

  // weight SRAM layout
  localparam int WEIGHT_SET_WORDS = 32;
  localparam int FREQUENCY_ROWS = 9;
  localparam int TIME_ROW_BASE = 16;

  // Round half to even after an arithmetic right shift. Callers pass
  // constant shifts, so synthesis keeps only the rounding increment.
  function automatic logic signed [63:0] round_even(input logic signed [63:0] value, input int shift);
    logic signed [63:0] quotient;
    logic [63:0] remainder;
    logic [63:0] half;
    if (shift == 0) begin
      return value;
    end
    quotient = value >>> shift;
    remainder = value & ((64'd1 << shift) - 64'd1);
    half = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 64'sd1;
    end
    return quotient;
  endfunction

  function automatic logic signed [63:0] saturate(input logic signed [63:0] value, input int width);
    logic signed [63:0] high;
    logic signed [63:0] low;
    high = (64'sd1 <<< (width - 1)) - 64'sd1;
    low = -(64'sd1 <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic logic signed [63:0] round_saturate(input logic signed [63:0] value, input int shift, input int width);
    return saturate(round_even(value, shift), width);
  endfunction

endpackage
