// Tone intake: slot framing, pilot removal and the writes of raw estimates.
// Beats are registered at the pins and framed one cycle later by symbol and beat
// counters. Each beat is multiplied by the conjugate of its pilot, and the two
// chains' estimates collect in eight-entry word registers that feed the DM-RS
// and PT-RS SRAM writes. tone_ready also looks at tone_valid and tone_last at
// the pins, so that it falls in the cycle after a slot's closing beat.
module chest_descrambler
  import chest_pkg::*;
(
  input  logic clk,
  input  logic port_reset,
  input  logic reset,
  input  logic scan_en,

  input  logic tone_valid,
  input  logic [63:0] tone_data,
  input  logic tone_last,
  output logic tone_ready,

  input  logic commit_pending,
  input  logic [3:0] committed_dmrs0,
  input  logic [3:0] committed_dmrs1,
  input  logic [2:0] committed_ptrs_offset,
  input  logic [15:0] committed_nid,
  input  logic [13:0] committed_scramble_start,
  input  logic [2:0] committed_weight_set,
  input  logic control_aligned,
  output logic slot_start,
  output logic framing_error,
  output logic slot_busy,

  output logic [3:0] active_dmrs0,
  output logic [3:0] active_dmrs1,
  output logic [2:0] active_ptrs_offset,
  output logic [2:0] active_weight_set,

  output logic [7:0] dmrs_write_enable,
  output logic [7:0] dmrs_write_address,
  output logic [127:0] dmrs_write_data_chain0,
  output logic [127:0] dmrs_write_data_chain1,
  output logic ptrs_write_enable,
  output logic [7:0] ptrs_write_address,
  output logic [255:0] ptrs_write_data,

  output logic intake_done,
  output logic slot_dropped,
  input  logic slot_finished
);

  typedef enum logic [1:0] {
    MODE_DISCARD,
    MODE_WAIT,
    MODE_INTAKE,
    MODE_BUSY
  } mode_t;

  localparam logic [10:0] DMRS_LAST_BEAT = 11'(SUBCARRIERS - 1);
  localparam logic [10:0] PTRS_LAST_BEAT = 11'(2 * PTRS_TONES - 1);
  localparam logic [3:0] LAST_SYMBOL = 4'(SYMBOLS - 1);
  localparam logic [7:0] PTRS_GROUP_WORDS = 8'(PTRS_RAW_WORDS_PER_GROUP);

  // The pilot parts are plus or minus one, so each part of y conj(p) is plus or
  // minus (I + Q) or (I - Q), and half-to-even rounding is symmetric. We form
  // the sum and difference before the pilot is known, and the pilot only picks
  // among their rounded halves and the negations of those.
  //
  // Half of x rounded to even is x[16:1] + (x[0] & x[1]), and for -x it is
  // ~x[16:1] + ~(x[0] & x[1]). Only x = 65535, or -65535 and -65536 negated,
  // reach +32768, so the clamp looks at x beside the rounding.
  function automatic logic [15:0] round_half(input logic [16:0] value);
    logic round_up;
    round_up = value[0] & value[1];
    return value == 17'h0ffff ? 16'h7fff : value[16:1] + 16'(round_up);
  endfunction

  function automatic logic [15:0] round_half_negated(input logic [16:0] value);
    logic round_up;
    round_up = ~(value[0] & value[1]);
    return value[16:1] == 16'h8000 ? 16'h7fff : ~value[16:1] + 16'(round_up);
  endfunction

  function automatic logic [31:0] least_squares(input logic [16:0] sum, input logic [16:0] difference, input logic [1:0] pilot_bits);
    logic [15:0] plus_sum;
    logic [15:0] minus_sum;
    logic [15:0] plus_difference;
    logic [15:0] minus_difference;
    plus_sum = round_half(sum);
    minus_sum = round_half_negated(sum);
    plus_difference = round_half(difference);
    minus_difference = round_half_negated(difference);
    case (pilot_bits)
      2'b00: return {minus_difference, plus_sum};
      2'b10: return {plus_sum, plus_difference};
      2'b01: return {minus_sum, minus_difference};
      default: return {plus_difference, minus_sum};
    endcase
  endfunction

  mode_t mode;
  mode_t mode_next;
  logic after_reset;

  logic beat_valid;
  logic beat_discard;
  logic beat_last;
  logic [63:0] beat_data;
  logic ready_for_discard;

  logic [3:0] symbol;
  logic [10:0] beat_index;
  logic [7:0] ptrs_base;
  logic [15:0] active_nid;
  logic dmrs_symbol;
  logic second_dmrs_symbol;
  logic last_symbol;
  logic at_symbol_start;
  logic at_symbol_end;
  logic before_symbol_end;

  logic waiting;
  logic slot_beat;
  logic symbol_is_dmrs;
  logic symbol_dmrs_index;
  logic [10:0] symbol_last_beat;
  logic [3:0] following_symbol;
  logic symbol_end;
  logic slot_end;
  logic slot_almost_end;
  logic final_next;
  logic closing;
  logic early_last;
  logic overrun;
  logic good_end;
  logic drop;
  logic window;

  logic gold_load_first;
  logic gold_next_symbol;
  logic gold_advance;
  logic [1:0] pilot;

  logic s2_valid;
  logic [16:0] s2_sum [2];
  logic [16:0] s2_difference [2];
  logic [2:0] s2_position;
  logic s2_dmrs_write;
  logic s2_dmrs_index;
  logic s2_ptrs_write;
  logic s2_last_word;
  logic [7:0] s2_address;
  logic s2_final;
  logic [31:0] estimate_chain0;
  logic [31:0] estimate_chain1;

  logic s3_valid;
  logic [2:0] s3_position;
  logic s3_dmrs_write;
  logic s3_dmrs_index;
  logic s3_ptrs_write;
  logic s3_last_word;
  logic [7:0] s3_address;
  logic s3_final;
  logic [31:0] chain1_delayed;
  logic [31:0] chain0_words [8];
  logic [31:0] chain1_words [8];

  logic ptrs_chain;
  logic ptrs_last_word;
  logic dmrs_layer;
  logic last_write;
  logic [255:0] ptrs_source;

  logic intake_enable;
  logic intake_clock;

  // pin registers
  // The beat's data and last flag are read only with beat_valid, which needs
  // tone_ready, so they load only while ready is high.
  always_ff @(posedge clk) begin
    if (tone_ready) begin
      beat_data <= tone_data;
      beat_last <= tone_last;
    end
    beat_discard <= ready_for_discard;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tone_valid & tone_ready;
    end
  end

  // Position of the beat in the slot. The slot's first beat takes its symbol
  // kind straight from the committed set, which the slot copies at that beat.
  assign waiting = mode == MODE_WAIT;
  assign slot_beat = beat_valid & ~beat_discard;
  assign symbol_is_dmrs = waiting ? committed_dmrs0 == 4'd0 : dmrs_symbol;
  assign symbol_dmrs_index = ~waiting & second_dmrs_symbol;
  assign symbol_end = ~waiting & at_symbol_end;
  assign slot_end = ~waiting & last_symbol & at_symbol_end;
  assign slot_almost_end = ~waiting & last_symbol & before_symbol_end;

  // framing
  assign slot_start = waiting & slot_beat;
  assign early_last = slot_beat & beat_last & ~slot_end;
  assign overrun = slot_beat & slot_end & ~beat_last;
  assign good_end = slot_beat & slot_end & beat_last;
  assign drop = early_last | overrun;

  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_DISCARD: begin
        if ((beat_valid & beat_discard & beat_last) | (after_reset & control_aligned)) begin
          mode_next = MODE_WAIT;
        end
      end
      MODE_WAIT: begin
        if (slot_beat & ~early_last) begin
          mode_next = MODE_INTAKE;
        end
      end
      MODE_INTAKE: begin
        if (good_end) begin
          mode_next = MODE_BUSY;
        end else if (overrun) begin
          mode_next = MODE_DISCARD;
        end else if (early_last) begin
          mode_next = MODE_WAIT;
        end
      end
      MODE_BUSY: begin
        if (slot_finished) begin
          mode_next = MODE_WAIT;
        end
      end
      default: begin
        mode_next = MODE_DISCARD;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_DISCARD;
      after_reset <= 1'b1;
    end else begin
      mode <= mode_next;
      if (mode_next != MODE_DISCARD) begin
        after_reset <= 1'b0;
      end
    end
  end

  // Ready falls in the cycle after a closing beat, so the beat now at the pins
  // (tone_last, or the 3,960th by count) is looked at here. The count is one
  // beat behind the pins, so the beat in the first stage is counted in.
  assign final_next = slot_beat ? slot_almost_end : slot_end;
  assign closing = tone_valid & tone_ready & (tone_last | final_next);

  always_comb begin
    case (mode_next)
      MODE_DISCARD: window = 1'b1;
      MODE_WAIT: window = commit_pending & ~slot_start;
      MODE_INTAKE: window = 1'b1;
      default: window = 1'b0;
    endcase
  end

  // tone_ready takes the port reset, which is up one edge before the logic's,
  // so no beat is taken on an edge at which the pin registers are reset.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      tone_ready <= 1'b0;
    end else begin
      tone_ready <= window & ~closing;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_for_discard <= 1'b1;
    end else begin
      ready_for_discard <= mode_next == MODE_DISCARD;
    end
  end

  // unit clock
  // Past the pin registers every register loads only with a slot beat, a beat
  // in stages 2 and 3, a write request or intake_done that must clear, or the
  // end of a busy slot. The gate also stays open in DISCARD, the mode after
  // reset and at a zero power-up, because the Gold generator's next start
  // takes the reset nid one cycle after reset.
  assign intake_enable = slot_beat | s2_valid | s3_valid | ptrs_write_enable | (|dmrs_write_enable) | last_write
                       | intake_done | (mode == MODE_BUSY & slot_finished) | mode == MODE_DISCARD;

  chest_clock_gate u_gate_intake (
    .clk(clk),
    .enable(intake_enable),
    .reset_active(reset),
    .scan_en(scan_en),
    .clk_gated(intake_clock)
  );

  // symbol and beat counters, with the flags of the next beat's position
  assign symbol_last_beat = symbol_is_dmrs ? DMRS_LAST_BEAT : PTRS_LAST_BEAT;
  assign following_symbol = symbol + 4'd1;

  always_ff @(posedge intake_clock) begin
    if (reset | drop | good_end) begin
      symbol <= 4'd0;
      beat_index <= 11'd0;
      ptrs_base <= 8'd0;
      dmrs_symbol <= 1'b0;
      second_dmrs_symbol <= 1'b0;
      last_symbol <= 1'b0;
      at_symbol_start <= 1'b1;
      at_symbol_end <= 1'b0;
      before_symbol_end <= 1'b0;
    end else if (slot_beat) begin
      if (symbol_end) begin
        symbol <= following_symbol;
        beat_index <= 11'd0;
        if (!symbol_is_dmrs) begin
          ptrs_base <= ptrs_base + 8'(2 * PTRS_RAW_WORDS_PER_GROUP);
        end
        dmrs_symbol <= following_symbol == active_dmrs0 || following_symbol == active_dmrs1;
        second_dmrs_symbol <= following_symbol == active_dmrs1;
        last_symbol <= following_symbol == LAST_SYMBOL;
        at_symbol_start <= 1'b1;
        at_symbol_end <= 1'b0;
        before_symbol_end <= 1'b0;
      end else begin
        beat_index <= beat_index + 11'd1;
        dmrs_symbol <= symbol_is_dmrs;
        at_symbol_start <= 1'b0;
        at_symbol_end <= beat_index == symbol_last_beat - 11'd1;
        before_symbol_end <= beat_index == symbol_last_beat - 11'd2;
      end
    end
  end

  // slot settings
  always_ff @(posedge intake_clock) begin
    if (reset) begin
      active_dmrs0 <= 4'd0;
      active_dmrs1 <= 4'd0;
      active_ptrs_offset <= 3'd0;
      active_weight_set <= 3'd0;
      active_nid <= 16'd0;
    end else if (slot_start) begin
      active_dmrs0 <= committed_dmrs0;
      active_dmrs1 <= committed_dmrs1;
      active_ptrs_offset <= committed_ptrs_offset;
      active_weight_set <= committed_weight_set;
      active_nid <= committed_nid;
    end
  end

  always_ff @(posedge intake_clock) begin
    if (reset) begin
      slot_busy <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      slot_busy <= (slot_start | slot_busy) & ~drop & ~(mode == MODE_BUSY & slot_finished);
      framing_error <= drop;
    end
  end

  assign slot_dropped = framing_error;

  // pilots
  // Symbol 0's start is loaded with the beat that starts the slot rather than
  // in every cycle outside the intake, so the generator holds between slots.
  assign gold_load_first = slot_beat & mode != MODE_INTAKE;
  assign gold_next_symbol = slot_beat & mode == MODE_INTAKE & at_symbol_start;
  assign gold_advance = slot_beat & mode == MODE_INTAKE & ~at_symbol_start & (~dmrs_symbol | ~beat_index[0]);

  chest_gold u_gold (
    .clk(intake_clock),
    .load_first(gold_load_first),
    .first_product(committed_scramble_start),
    .first_nid(committed_nid),
    .slot_nid(active_nid),
    .next_symbol(gold_next_symbol),
    .advance(gold_advance),
    .pilot(pilot)
  );

  // second stage, sum and difference with the beat's pilot
  always_ff @(posedge intake_clock) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= slot_beat;
    end
  end

  // The sums load with the beat. Their enable goes to bank clock gates, so it
  // stays off the adders' path.
  always_ff @(posedge intake_clock) begin
    if (slot_beat) begin
      for (int chain = 0; chain < 2; chain++) begin
        s2_sum[chain] <= 17'(signed'(beat_data[32*chain +: 16])) + 17'(signed'(beat_data[32*chain+16 +: 16]));
        s2_difference[chain] <= 17'(signed'(beat_data[32*chain +: 16])) - 17'(signed'(beat_data[32*chain+16 +: 16]));
      end
    end
  end

  always_ff @(posedge intake_clock) begin
    if (slot_beat) begin
      s2_position <= beat_index[2:0];
      s2_dmrs_write <= symbol_is_dmrs & beat_index[2:1] == 2'b11;
      s2_dmrs_index <= symbol_dmrs_index;
      s2_ptrs_write <= ~symbol_is_dmrs & (beat_index[2:0] == 3'd7 | symbol_end);
      s2_last_word <= ~symbol_is_dmrs & symbol_end;
      s2_address <= symbol_is_dmrs ? beat_index[10:3] : ptrs_base + beat_index[10:3];
      s2_final <= good_end;
    end
  end

  assign estimate_chain0 = least_squares(s2_sum[0], s2_difference[0], pilot);
  assign estimate_chain1 = least_squares(s2_sum[1], s2_difference[1], pilot);

  // Chain 1 lands in its word register one cycle after chain 0. The PT-RS
  // SRAM takes the two chains' words in turn, and the offset keeps each word
  // whole until its write.
  always_ff @(posedge intake_clock) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge intake_clock) begin
    if (s2_valid) begin
      chain0_words[s2_position] <= estimate_chain0;
      chain1_delayed <= estimate_chain1;
      s3_position <= s2_position;
      s3_dmrs_write <= s2_dmrs_write;
      s3_dmrs_index <= s2_dmrs_index;
      s3_ptrs_write <= s2_ptrs_write;
      s3_last_word <= s2_last_word;
      s3_address <= s2_address;
      s3_final <= s2_final;
    end
  end

  always_ff @(posedge intake_clock) begin
    if (s3_valid) begin
      chain1_words[s3_position] <= chain1_delayed;
    end
  end

  // SRAM write requests
  always_ff @(posedge intake_clock) begin
    if (reset) begin
      ptrs_write_enable <= 1'b0;
      dmrs_write_enable <= 8'd0;
      last_write <= 1'b0;
      intake_done <= 1'b0;
    end else begin
      ptrs_write_enable <= (s2_valid & s2_ptrs_write) | (s3_valid & s3_ptrs_write);
      dmrs_write_enable <= 8'd0;
      if (s3_valid & s3_dmrs_write) begin
        dmrs_write_enable[{s3_position[0], 1'b0, s3_dmrs_index}] <= 1'b1;
        dmrs_write_enable[{s3_position[0], 1'b1, s3_dmrs_index}] <= 1'b1;
      end
      last_write <= s3_valid & s3_final;
      intake_done <= last_write;
    end
  end

  always_ff @(posedge intake_clock) begin
    if (s2_valid & s2_ptrs_write) begin
      ptrs_write_address <= s2_address;
      ptrs_chain <= 1'b0;
      ptrs_last_word <= s2_last_word;
    end else if (s3_valid & s3_ptrs_write) begin
      ptrs_write_address <= s3_address + PTRS_GROUP_WORDS;
      ptrs_chain <= 1'b1;
      ptrs_last_word <= s3_last_word;
    end
  end

  always_ff @(posedge intake_clock) begin
    if (s3_valid & s3_dmrs_write) begin
      dmrs_write_address <= s3_address;
      dmrs_layer <= s3_position[0];
    end
  end

  // SRAM words
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      ptrs_source[32*slot +: 32] = ptrs_chain ? chain1_words[slot] : chain0_words[slot];
    end
  end

  // the last word of a PT-RS group holds only tone 32 of both layers
  assign ptrs_write_data = ptrs_last_word ? {192'd0, ptrs_source[63:0]} : ptrs_source;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      dmrs_write_data_chain0[32*slot +: 32] = chain0_words[2*slot + int'(dmrs_layer)];
      dmrs_write_data_chain1[32*slot +: 32] = chain1_words[2*slot + int'(dmrs_layer)];
    end
  end

  // checks
  no_beat_while_busy: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(beat_valid && mode == MODE_BUSY));
  one_ptrs_write: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(s2_valid && s2_ptrs_write && s3_valid && s3_ptrs_write));

  // With the gate closed no load condition holds and every register that
  // loads each cycle already holds its next value.
  intake_gate_closed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !intake_enable |-> !slot_beat && !s2_valid && !s3_valid
                       && slot_busy == ((slot_start | slot_busy) & ~drop & ~(mode == MODE_BUSY & slot_finished))
                       && framing_error == drop
                       && ptrs_write_enable == ((s2_valid & s2_ptrs_write) | (s3_valid & s3_ptrs_write))
                       && dmrs_write_enable == '0 && !(s3_valid & s3_dmrs_write)
                       && last_write == (s3_valid & s3_final) && intake_done == last_write
                       && u_gold.next_x2 === u_gold.jumped);

endmodule
