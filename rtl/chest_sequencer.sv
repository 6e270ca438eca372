// Sequencer. After the intake it runs the filter pass, two joint passes and the
// output pass on a fixed schedule, and between passes it loads the rotation
// registers from the angle table. It shares the SRAM ports with the intake writes
// and runs a tag pipeline, from the SRAM request in stage 0 to the estimate in
// stage 13, that tells each unit what its stage holds. Output beats are issued
// only against credits for the output buffer. At one lane every step of the
// schedule takes two cycles, one item for each layer, and the layer travels
// with the item through the tag pipeline.
module chest_sequencer
  import chest_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic port_reset,
  input  logic reset,
  input  logic scan_en,

  // slot settings and intake writes
  input  logic intake_done,
  input  logic weights_valid,
  input  logic [SYMBOLS*20-1:0] time_weights,
  input  logic [3:0] dmrs0,
  input  logic [3:0] dmrs1,
  input  logic [2:0] ptrs_offset,
  input  logic [7:0] dmrs_write_enable,
  input  logic [7:0] dmrs_write_address,
  input  logic ptrs_write_enable,
  input  logic [7:0] ptrs_write_address,
  input  logic [255:0] ptrs_write_data,

  // SRAM ports, DM-RS index layer * 4 + chain * 2 + DM-RS symbol
  output logic [7:0] dmrs_enable,
  output logic [7:0] dmrs_write,
  output logic [7:0][7:0] dmrs_address,
  output logic ptrs_enable,
  output logic ptrs_write,
  output logic [7:0] ptrs_address,
  output logic [255:0] ptrs_data,
  input  logic [255:0] filter_write_data,

  // clock-gate enables
  output logic gate_wiener,
  output logic gate_derotator,
  output logic gate_time_interp,
  output logic gate_phase_estimator,
  output logic gate_rotation,

  // Wiener filter, stages 3 to 5
  output logic filter_pass,
  output logic [LANES-1:0][1:0] select_offset,
  output logic [LANES-1:0][3:0] select_row,
  output logic [LANES-1:0] select_from_read,
  output logic [LANES-1:0] window_load,
  output logic select_chain,
  output logic window_chain,
  output logic select_layer,
  output logic [1:0] hold_taps,
  output logic [1:0] hold_sums,

  // derotator, stages 6 to 8, and time interpolator, stages 8 and 10
  output logic joint,
  output logic tone_odd,
  output logic hold_load,
  output logic derotate_chain,
  output logic derotate_layer,
  output logic [3:0] weight_symbol,
  output logic fixed_weights,
  output logic phase_load,
  output logic [1:0] hold_derotated,

  // phase estimator
  output logic raw_load,
  output logic [1:0] pilot_tone,
  output logic pilot_layer,
  output logic product_valid,
  output logic product_first,
  output logic product_last,
  output logic product_chain,
  output logic [3:0] product_symbol,
  output logic [3:0] table_symbol,
  output logic table_chain,
  output logic angle_clear,
  output logic neighbor_load,
  output logic neighbor_difference,
  output logic neighbor_both,
  output logic neighbor_any,
  output logic phase_write,
  output logic rotation_start,
  output logic rotation_negate,
  output logic product_load,
  input  logic [5:0] stage_load,
  input  logic result_load,
  input  logic estimator_busy,

  // rotation unit
  output logic [3:0] init_load,
  output logic init_from_cordic,
  input  logic update_written,
  input  logic update_busy,

  // output buffer
  input  logic credit_return,
  output logic estimate_valid,
  output logic estimate_last,
  output logic estimate_layer,

  // phase monitor
  output logic trace_product_last,
  output logic trace_rotation_load
);

  localparam int LAST_SYMBOL = SYMBOLS - 1;
  localparam int LAST_SUBCARRIER = SUBCARRIERS - 1;
  localparam int LAST_WINDOW = COMB_POINTS - 4;

  // schedule, in cycles of each phase
  // A group takes 34 cycles for its 33 tones. The spare cycle keeps the
  // filtered-word reads on even steps and the raw-word reads on odd steps in
  // every group, so the PT-RS SRAM never gets two requests in one cycle. The
  // joint drain ends with the last group's rotation update.
  localparam int FILTER_STEPS = 76;
  localparam int GROUP_STEPS = 34;
  localparam int JOINT_DRAIN_STEPS = 26;
  localparam int SETUP_STEPS = 17;
  localparam int OUTPUT_DRAIN_STEPS = 14;

  // tag of the same layer one step back
  localparam int STEP_BACK = LANES == 2 ? 0 : 1;

  typedef enum logic [2:0] {
    IDLE,
    FILTER,
    START,
    JOINT,
    SETUP,
    OUTPUT
  } phase_t;

  // next PT-RS symbol after a symbol, 14 after the last
  function automatic logic [3:0] next_ptrs_symbol(input logic [3:0] symbol, input logic [3:0] first,
                                                  input logic [3:0] second);
    logic [3:0] candidate;
    candidate = symbol + 4'd1;
    if (candidate == first || candidate == second) begin
      candidate = candidate + 4'd1;
    end
    if (candidate == first || candidate == second) begin
      candidate = candidate + 4'd1;
    end
    return candidate;
  endfunction

  // window start b of a filter position x
  function automatic logic [9:0] window_base(input logic signed [11:0] position);
    logic signed [11:0] start;
    start = (position >>> 1) - 12'sd1;
    if (start < 0) begin
      return '0;
    end
    if (start > 12'(LAST_WINDOW)) begin
      return 10'(LAST_WINDOW);
    end
    return 10'(start);
  endfunction

  // unit clock
  logic sequencer_enable;
  logic sequencer_clock;
  logic [3:0] flush_count;

  // state
  phase_t phase;
  phase_t phase_next;
  logic second_pass;
  logic draining;
  logic [6:0] step;
  logic step_end;
  logic layer;
  logic step_done;

  // joint pass
  logic [3:0] group_symbol;
  logic group_chain;
  logic group_first;
  logic [7:0] raw_address;
  logic [3:0] group_symbol_next;

  // filter pass
  logic [9:0] tone_position;
  logic [4:0] write_word;

  // output pass
  logic [3:0] beat_symbol;
  logic beat_chain;
  logic [10:0] beat_index;
  logic [3:0] phase_symbol;
  logic phase_chain;
  logic phase_job;
  logic phase_job_next;
  logic [5:0] credits;
  logic issue;
  logic beat_issue;
  logic last_sweep;
  logic tag_last_issue;

  // stage 0 requests and tags
  // Reads are planned per layer for the step and issued in the layer's cycle.
  logic [1:0][1:0] read_step;
  logic [1:0][1:0][7:0] read_address_step;
  logic [1:0][1:0] read_next;
  logic [1:0][1:0][7:0] read_address_next;
  logic [1:0] previous_read;
  logic [1:0][7:0] previous_address;
  logic ptrs_read_next;
  logic [7:0] ptrs_read_address_next;
  logic raw_read_next;
  logic filtered_read_next;
  logic valid_next;
  logic chain_next;
  logic first_next;
  logic last_next;
  logic [3:0] symbol_next;
  logic [1:0] tone_next;
  logic [LANES-1:0][1:0] offset_next;
  logic [LANES-1:0][3:0] row_next;
  logic [LANES-1:0] cross_next;
  logic [1:0] cross_step;
  logic filter_load_next;
  logic window_chain_next;

  // joint tones enter at stage 3, since they skip the filter
  logic insert_valid;
  logic insert_first;
  logic insert_last;
  logic [1:0] insert_tone;

  // tag pipeline
  logic [1:0][1:0] dmrs_read;
  logic [1:0][1:0][7:0] dmrs_read_address;
  logic ptrs_read;
  logic [7:0] ptrs_read_address;
  logic [3:0] raw_pipe;
  logic [13:0] tag_valid;
  logic [13:0] tag_chain;
  logic [13:0] tag_first;
  logic [13:0] tag_last;
  logic [13:0][3:0] tag_symbol;
  logic [13:0] tag_layer;
  logic [10:0][1:0] tag_tone;
  logic [3:0][LANES-1:0][1:0] tag_offset;
  logic [3:0][LANES-1:0][3:0] tag_row;
  logic [3:0][LANES-1:0] tag_cross;
  logic [3:0] tag_filter_load;
  logic [3:0] tag_window_chain;
  logic [8:3][1:0] tag_hold;

  // DM-RS symbols whose time weight is zero, by symbol
  logic [15:0][1:0] weight_zero;
  logic [1:0] hold_next;

  // filter-pass writes at stage 6
  logic filter_write;
  logic [7:0] filter_address;

  // neighbours of the second DM-RS symbol
  logic [3:0] neighbor_above;
  logic [3:0] neighbor_below;
  logic above_valid;
  logic below_valid;

  assign neighbor_above = dmrs1 + 4'd1;
  assign neighbor_below = dmrs1 - 4'd1;
  assign above_valid = dmrs1 != 4'(LAST_SYMBOL);
  assign below_valid = neighbor_below != dmrs0;
  assign neighbor_both = above_valid & below_valid;
  assign neighbor_any = above_valid | below_valid;

  assign group_symbol_next = next_ptrs_symbol(group_symbol, dmrs0, dmrs1);

  always_comb begin
    case (phase)
      FILTER: step_end = step_done && step == 7'(FILTER_STEPS - 1);
      JOINT: step_end = step_done && step == 7'(draining ? JOINT_DRAIN_STEPS - 1 : GROUP_STEPS - 1);
      SETUP: step_end = step == 7'(SETUP_STEPS - 1);
      OUTPUT: step_end = draining && step == 7'(OUTPUT_DRAIN_STEPS - 1);
      default: step_end = 1'b0;
    endcase
  end

  // A step of the filter and joint passes, and a beat of the output pass, ends
  // with its layer-1 item at one lane.
  assign step_done = LANES == 2 || layer;

  // phase transitions
  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (intake_done) begin
          phase_next = FILTER;
        end
      end
      FILTER: begin
        if (step_end) begin
          phase_next = START;
        end
      end
      START: begin
        phase_next = JOINT;
      end
      JOINT: begin
        if (step_end && draining) begin
          phase_next = SETUP;
        end
      end
      SETUP: begin
        if (step_end) begin
          phase_next = second_pass ? OUTPUT : JOINT;
        end
      end
      OUTPUT: begin
        if (step_end) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // unit clock
  // The flush count stays at zero through every pass, so it holds the gate
  // open until the tag pipeline has filled with idle values. Only a returned
  // credit changes a register here after that, and intake_done opens the gate
  // for the next slot.
  assign sequencer_enable = intake_done || flush_count != 4'd15 || credit_return;

  chest_clock_gate u_gate_sequencer (
    .clk(clk),
    .enable(sequencer_enable),
    .reset_active(reset),
    .scan_en(scan_en),
    .clk_gated(sequencer_clock)
  );

  // A pass's last items, and whatever was left at reset, take 14 cycles to
  // leave the tag pipeline. The count leaves zero on the pass's last edge, so
  // it stops at 15 after 14 idle edges. It runs up, so that a count of zero at
  // power-up keeps the gate open until the first reset.
  always_ff @(posedge sequencer_clock) begin
    if (reset || phase_next != IDLE) begin
      flush_count <= '0;
    end else if (flush_count != 4'd15) begin
      flush_count <= flush_count + 4'd1;
    end
  end

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      phase <= IDLE;
      second_pass <= 1'b0;
      draining <= 1'b0;
      step <= '0;
    end else begin
      phase <= phase_next;

      if (phase == START) begin
        second_pass <= 1'b0;
      end else if (phase == SETUP && step_end) begin
        second_pass <= 1'b1;
      end

      if (phase != phase_next) begin
        draining <= 1'b0;
      end else if (phase == JOINT && step_end && group_symbol_next >= 4'(SYMBOLS) && group_chain) begin
        draining <= 1'b1;
      end else if (phase == OUTPUT && issue && step_done && tag_last_issue) begin
        draining <= 1'b1;
      end

      if (phase == IDLE || phase != phase_next || step_end || (phase == OUTPUT && !draining)) begin
        step <= '0;
      end else if (step_done || !(phase inside {FILTER, JOINT})) begin
        step <= step + 7'd1;
      end
    end
  end

  // layer of the next item
  always_ff @(posedge sequencer_clock) begin
    if (reset || LANES == 2 || phase != phase_next) begin
      layer <= 1'b0;
    end else if (phase inside {FILTER, JOINT} || issue) begin
      layer <= ~layer;
    end
  end

  // joint-pass groups
  // The first group's symbol follows the slot settings, which change between
  // slots while the gate is closed, so it stays on the free-running clock.
  always_ff @(posedge clk) begin
    if (phase != JOINT) begin
      group_symbol <= next_ptrs_symbol(4'hf, dmrs0, dmrs1);
    end else if (step_end && !draining && group_chain) begin
      group_symbol <= group_symbol_next;
    end
  end

  always_ff @(posedge sequencer_clock) begin
    if (phase != JOINT) begin
      group_chain <= 1'b0;
      group_first <= 1'b1;
    end else if (step_end && !draining) begin
      group_chain <= ~group_chain;
      group_first <= 1'b0;
    end
  end

  always_ff @(posedge sequencer_clock) begin
    if (phase != JOINT) begin
      raw_address <= '0;
    end else if (raw_read_next) begin
      raw_address <= raw_address + 8'd1;
    end
  end

  // filter-pass tones and words
  // The first tone follows the slot's PT-RS offset in the same way.
  always_ff @(posedge clk) begin
    if (phase != FILTER) begin
      tone_position <= 10'(ptrs_offset);
    end else if (step[0] && step_done) begin
      tone_position <= tone_position + 10'd24;
    end
  end

  always_ff @(posedge sequencer_clock) begin
    if (phase != FILTER) begin
      write_word <= '0;
    end else if (filter_write && tag_chain[6]) begin
      write_word <= write_word + 5'd1;
    end
  end

  // output-pass beats and rotation jobs
  assign last_sweep = beat_symbol == 4'(LAST_SYMBOL) && beat_chain;
  assign tag_last_issue = last_sweep && beat_index == 11'(LAST_SUBCARRIER);
  assign issue = phase == OUTPUT && !draining && (layer || credits != '0);
  assign beat_issue = issue && !layer;

  always_ff @(posedge sequencer_clock) begin
    if (phase != OUTPUT) begin
      beat_symbol <= '0;
      beat_chain <= 1'b0;
      beat_index <= '0;
    end else if (issue && step_done) begin
      if (beat_index == 11'(LAST_SUBCARRIER)) begin
        beat_index <= '0;
        beat_chain <= ~beat_chain;
        if (beat_chain) begin
          beat_symbol <= beat_symbol + 4'd1;
        end
      end else begin
        beat_index <= beat_index + 11'd1;
      end
    end
  end

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      credits <= 6'(OUTPUT_DEPTH);
    end else begin
      credits <= credits + 6'(credit_return) - 6'(beat_issue);
    end
  end

  // The rotation for the next sweep is started once the current sweep's has
  // been taken, which leaves a whole sweep for it.
  assign phase_job_next = phase_load && !(phase_symbol == 4'(LAST_SYMBOL) && phase_chain);

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      phase_job <= 1'b0;
    end else begin
      phase_job <= phase_job_next;
    end
  end

  always_ff @(posedge sequencer_clock) begin
    if (phase != OUTPUT) begin
      phase_symbol <= '0;
      phase_chain <= 1'b0;
    end else if (phase_load) begin
      phase_chain <= ~phase_chain;
      if (phase_chain) begin
        phase_symbol <= phase_symbol + 4'd1;
      end
    end
  end

  // filter-pass window of the current tone
  logic [9:0] filter_base;

  assign filter_base = tone_position == '0 ? '0 : tone_position - 10'd1;

  // output-pass window of each layer, at filter position x = k - layer
  logic [1:0][1:0] beat_offset;
  logic [1:0][3:0] beat_row;
  logic [1:0] beat_cross;
  logic [1:0] beat_read;
  logic [1:0][7:0] beat_word;

  for (genvar lane = 0; lane < 2; lane++) begin : g_beat
    logic signed [11:0] position;
    logic signed [11:0] previous;
    logic [3:0] row;
    logic [9:0] base;

    assign position = signed'({1'b0, beat_index}) - 12'(lane);
    assign previous = position - 12'sd1;
    assign base = window_base(position);
    assign row = 4'(position - signed'({1'b0, base, 1'b0}) + 12'sd1);
    assign beat_offset[lane] = base[1:0];
    assign beat_row[lane] = row;

    // A word enters the window at its first beat, and the word after it is
    // read one beat later.
    assign beat_cross[lane] = beat_index == '0
                              || (position >= 12'sd10 && position <= 12'(2 * LAST_WINDOW + 2) && position[2:0] == 3'd2);
    assign beat_read[lane] = beat_index == 11'd1
                             || (previous >= 12'sd10 && previous <= 12'(2 * LAST_WINDOW - 6) && previous[2:0] == 3'd2);
    assign beat_word[lane] = beat_index == 11'd1 ? 8'd1 : 8'((position + 12'sd5) >>> 3);
  end

  // stage 0 requests of each phase
  always_comb begin
    read_step = '0;
    read_address_step = '0;
    ptrs_read_next = 1'b0;
    ptrs_read_address_next = '0;
    raw_read_next = 1'b0;
    filtered_read_next = 1'b0;
    valid_next = 1'b0;
    chain_next = 1'b0;
    first_next = 1'b0;
    last_next = 1'b0;
    symbol_next = '0;
    tone_next = '0;
    offset_next = '0;
    row_next = '0;
    cross_step = '0;
    filter_load_next = 1'b0;
    window_chain_next = 1'b0;
    insert_valid = 1'b0;
    insert_first = 1'b0;
    insert_last = 1'b0;
    insert_tone = '0;

    case (phase)
      FILTER: begin
        // chain 0 reads words A and A + 1 of a tone, chain 1 a step later
        for (int lane = 0; lane < 2; lane++) begin
          read_step[lane][0] = step <= 7'd65;
          read_address_step[lane][0] = 8'(filter_base >> 2) + 8'(step[0]);
          read_step[lane][1] = previous_read[lane];
          read_address_step[lane][1] = previous_address[lane];
        end

        // Chain 0 tags on odd steps and chain 1 repeats them a step later.
        // Tone 33 only completes the word of tone 32.
        if (step[0] && step <= 7'd67) begin
          valid_next = 1'b1;
          chain_next = 1'b0;
          tone_next = step[2:1];
          for (int lane = 0; lane < LANES; lane++) begin
            offset_next[lane] = filter_base[1:0];
            row_next[lane] = tone_position == '0 ? 4'd1 : 4'd3;
          end
        end else if (!step[0] && step >= 7'd2 && step <= 7'd68) begin
          valid_next = 1'b1;
          chain_next = 1'b1;
          tone_next = tag_tone[STEP_BACK];
          offset_next = tag_offset[STEP_BACK];
          row_next = tag_row[STEP_BACK];
        end

        filter_load_next = step <= 7'd65;
        window_chain_next = step[0];
      end

      JOINT: begin
        // Filtered words on even steps. At two lanes raw words come every
        // fourth odd step and the last raw word of a group in the next group's
        // step 1. At one lane a raw word is read in the second cycle of steps
        // 1, 5 .. 33, so that it lands as the first of its eight items needs it.
        filtered_read_next = !draining && !step[0] && step <= 7'd32 && !layer;
        if (LANES == 2) begin
          raw_read_next = (!draining && step[1:0] == 2'b11) || (step == 7'd1 && !group_first);
        end else begin
          raw_read_next = !draining && step[1:0] == 2'b01 && layer;
        end
        ptrs_read_next = filtered_read_next | raw_read_next;
        ptrs_read_address_next = raw_read_next ? raw_address
                                               : 8'(FILTERED_BASE) + (group_chain ? 8'(FILTERED_WORDS_PER_CHAIN) : 8'd0)
                                                 + 8'(step >> 1);

        insert_valid = !draining && step <= 7'd32;
        insert_first = step == 7'd0 && !layer;
        insert_last = step == 7'd32 && step_done;
        insert_tone = step[1:0];
        chain_next = group_chain;
        symbol_next = group_symbol;
      end

      SETUP: begin
        // DM-RS word 0 of chain 0 for the first output sweep
        if (second_pass && step_end) begin
          for (int lane = 0; lane < 2; lane++) begin
            read_step[lane][0] = 1'b1;
          end
        end
      end

      OUTPUT: begin
        valid_next = issue;
        chain_next = beat_chain;
        first_next = beat_index == '0 && !layer;
        last_next = tag_last_issue && step_done;
        symbol_next = beat_symbol;
        window_chain_next = beat_chain;
        for (int lane = 0; lane < LANES; lane++) begin
          offset_next[lane] = beat_offset[LANES == 2 ? lane : int'(layer)];
          row_next[lane] = beat_row[LANES == 2 ? lane : int'(layer)];
        end
        for (int lane = 0; lane < 2; lane++) begin
          cross_step[lane] = issue && beat_cross[lane];
          read_step[lane][beat_chain] = issue && beat_read[lane];
          read_address_step[lane][beat_chain] = beat_word[lane];

          // word 0 of the next sweep's chain
          if (beat_index == '0 && !last_sweep) begin
            read_step[lane][~beat_chain] = issue;
          end
        end
      end

      default: begin
      end
    endcase
  end

  // At one lane a layer's SRAMs are read in that layer's cycle, and only the
  // setup reads both layers at once.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      read_next[lane] = (LANES == 2 || phase == SETUP || lane == int'(layer)) ? read_step[lane] : 2'b00;
      read_address_next[lane] = read_address_step[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      cross_next[lane] = cross_step[LANES == 2 ? lane : int'(layer)];
    end
  end

  // chain 0's filter-pass reads of the step before
  always_ff @(posedge sequencer_clock) begin
    if (phase != FILTER) begin
      previous_read <= '0;
    end else if (step_done) begin
      for (int lane = 0; lane < 2; lane++) begin
        previous_read[lane] <= read_step[lane][0];
        previous_address[lane] <= read_address_step[lane][0];
      end
    end
  end

  // the PT-RS SRAM is never asked for two words in one cycle
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(filtered_read_next && raw_read_next));

  // stage registers
  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      dmrs_read <= '0;
      ptrs_read <= 1'b0;
      raw_pipe <= '0;
      tag_valid <= '0;
      tag_cross <= '0;
      tag_filter_load <= '0;
      tag_hold <= '0;
    end else begin
      dmrs_read <= read_next;
      ptrs_read <= ptrs_read_next;
      raw_pipe <= {raw_pipe[2:0], raw_read_next};
      tag_valid <= {tag_valid[12:3], joint ? insert_valid : tag_valid[2], tag_valid[1:0], valid_next};
      tag_cross <= {tag_cross[2:0], cross_next};
      tag_filter_load <= {tag_filter_load[2:0], filter_load_next};
      tag_hold <= {tag_hold[7:3], hold_next};
    end
  end

  always_ff @(posedge sequencer_clock) begin
    dmrs_read_address <= read_address_next;
    ptrs_read_address <= ptrs_read_address_next;
    tag_chain <= {tag_chain[12:3], joint ? chain_next : tag_chain[2], tag_chain[1:0], chain_next};
    tag_first <= {tag_first[12:3], joint ? insert_first : tag_first[2], tag_first[1:0], first_next};
    tag_last <= {tag_last[12:3], joint ? insert_last : tag_last[2], tag_last[1:0], last_next};
    tag_symbol <= {tag_symbol[12:3], joint ? symbol_next : tag_symbol[2], tag_symbol[1:0], symbol_next};
    tag_layer <= {tag_layer[12:3], joint ? layer : tag_layer[2], tag_layer[1:0], layer};
    tag_tone <= {tag_tone[9:3], joint ? insert_tone : tag_tone[2], tag_tone[1:0], tone_next};
    tag_offset <= {tag_offset[2:0], offset_next};
    tag_row <= {tag_row[2:0], row_next};
    tag_window_chain <= {tag_window_chain[2:0], window_chain_next};
  end

  // held DM-RS symbols
  // An output-pass item whose symbol gives a DM-RS symbol zero weight leaves
  // that symbol's registers, from the Wiener taps to the derotated value, as
  // they are. The flag is found at stage 2 and travels with the item from
  // stage 3 on. The drain's items (symbol 14) hold nothing, so that no held
  // value is in flight when the unit gates close after the pass.
  always_comb begin
    weight_zero = '0;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int dmrs = 0; dmrs < 2; dmrs++) begin
        weight_zero[symbol][dmrs] = time_weights[20 * symbol + 10 * dmrs +: 10] == '0;
      end
    end
  end

  assign hold_next = phase == OUTPUT ? weight_zero[tag_symbol[2]] : 2'b00;

  // SRAM ports
  assign filter_write = phase == FILTER && tag_valid[6] && tag_tone[6][0] && (LANES == 2 || tag_layer[6]);
  assign filter_address = 8'(FILTERED_BASE) + (tag_chain[6] ? 8'(FILTERED_WORDS_PER_CHAIN) : 8'd0) + 8'(write_word);

  for (genvar index = 0; index < 8; index++) begin : g_dmrs
    localparam int LANE = index / 4;
    localparam int CHAIN = (index / 2) % 2;

    assign dmrs_enable[index] = dmrs_write_enable[index] | dmrs_read[LANE][CHAIN];
    assign dmrs_write[index] = dmrs_write_enable[index];
    assign dmrs_address[index] = dmrs_write_enable[index] ? dmrs_write_address : dmrs_read_address[LANE][CHAIN];
  end

  assign ptrs_enable = ptrs_write_enable | filter_write | ptrs_read;
  assign ptrs_write = ptrs_write_enable | filter_write;
  assign ptrs_address = ptrs_write_enable ? ptrs_write_address : filter_write ? filter_address : ptrs_read_address;
  assign ptrs_data = ptrs_write_enable ? ptrs_write_data : filter_write_data;

  // intake writes and passes never share an SRAM
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (dmrs_write_enable == '0 && !ptrs_write_enable) || phase == IDLE);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (phase == IDLE && intake_done) |-> weights_valid);

  // With the gate closed no load condition holds and every register that
  // loads each cycle already holds its next value, which is its idle value.
  sequencer_gate_closed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !sequencer_enable |-> phase == IDLE && phase_next == IDLE && !credit_return && step == '0 && !layer
                          && !group_chain && group_first
                          && raw_address == '0 && write_word == '0 && beat_symbol == '0 && !beat_chain
                          && beat_index == '0 && !beat_issue && !phase_job && phase_symbol == '0 && !phase_chain
                          && previous_read == '0
                          && {dmrs_read, ptrs_read, raw_pipe, tag_valid, tag_cross, tag_filter_load} == '0
                          && {dmrs_read_address, ptrs_read_address} == '0
                          && {tag_chain, tag_first, tag_last, tag_symbol, tag_tone, tag_offset, tag_row, tag_window_chain} == '0
                          && tag_layer == {14{layer}} && tag_hold == '0
                          && {gate_wiener, gate_derotator, gate_time_interp, gate_phase_estimator, gate_rotation} == '0
                          && !trace_product_last && trace_rotation_load == update_written);

  // unit controls by stage
  assign joint = phase == JOINT;
  assign filter_pass = phase == FILTER;
  assign select_offset = tag_offset[3];
  assign select_row = tag_row[3];
  assign select_from_read = tag_cross[3];
  assign window_load = tag_cross[3] | {LANES{tag_filter_load[3]}};
  assign select_chain = tag_chain[3];
  assign window_chain = tag_window_chain[3];
  assign select_layer = tag_layer[3];
  assign hold_taps = tag_hold[3];
  assign hold_sums = tag_hold[4];

  assign tone_odd = tag_tone[6][0];
  assign hold_load = joint && tag_valid[6] && !tag_tone[6][0];
  assign derotate_chain = tag_chain[6];
  assign derotate_layer = tag_layer[6];
  assign weight_symbol = tag_symbol[8];
  assign fixed_weights = joint && !second_pass;
  assign phase_load = phase == OUTPUT && tag_valid[10] && tag_first[10];
  assign hold_derotated = tag_hold[8];

  assign raw_load = raw_pipe[3];
  assign pilot_tone = tag_tone[10];
  assign pilot_layer = tag_layer[10];
  assign product_valid = joint && tag_valid[13];
  assign product_load = phase_next == JOINT && tag_valid[12];
  assign product_first = tag_first[13];
  assign product_last = tag_last[13];
  assign product_chain = tag_chain[13];
  assign product_symbol = tag_symbol[13];

  assign estimate_valid = phase == OUTPUT && tag_valid[13];
  assign estimate_last = phase == OUTPUT && tag_valid[13] && tag_last[13];
  assign estimate_layer = tag_layer[13];

  // setup between passes, chain 0 in steps 0 to 3 and chain 1 in steps 4 to 7
  logic setup;
  logic [1:0] setup_task;

  assign setup = phase == SETUP && step < 7'd8;
  assign setup_task = step[1:0];

  always_comb begin
    table_chain = 1'b0;
    table_symbol = '0;
    if (phase == OUTPUT) begin
      table_chain = phase_chain;
      table_symbol = phase_symbol;
    end else if (setup) begin
      table_chain = step[2];
      case (setup_task)
        2'd0: table_symbol = above_valid ? neighbor_above : dmrs1;
        2'd1: table_symbol = neighbor_below;
        2'd2: table_symbol = below_valid ? neighbor_below : neighbor_above;
        default: table_symbol = dmrs1;
      endcase
    end
  end

  assign angle_clear = phase == START || (phase == SETUP && step == '0);
  assign neighbor_load = setup && setup_task == 2'd0;
  assign neighbor_difference = setup && setup_task == 2'd1;
  assign phase_write = setup && setup_task == 2'd2;
  assign rotation_negate = setup;
  assign rotation_start = (setup && setup_task == 2'd3) || (phase == SETUP && second_pass && step_end) || phase_job;

  // Every pass starts with cs(0) in the rotation registers. Passes after the
  // first load cs(-phi) for DM-RS symbol 1 once each chain's rotation has left
  // the CORDIC.
  always_comb begin
    init_load = '0;
    init_from_cordic = 1'b0;
    if (phase == START) begin
      init_load = 4'b1111;
    end else if (phase == SETUP && step == 7'd0) begin
      init_load = 4'b0101;
    end else if (phase == SETUP && step == 7'd11) begin
      init_load = 4'b0010;
      init_from_cordic = 1'b1;
    end else if (phase == SETUP && step == 7'd15) begin
      init_load = 4'b1000;
      init_from_cordic = 1'b1;
    end
  end

  // the products load one cycle ahead of the phase sum that takes them
  assert property (@(posedge clk) disable iff (reset !== 1'b0) product_load |=> product_valid);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) product_valid |-> $past(product_load));

  // clock-gate enables
  // In the output pass both units only run each sweep's rotation job. Their
  // enables lead its loads by a cycle (phase_job_next for angle_input,
  // rotation_start for angle_pending, a stage load for the next stage), so
  // the estimator stays open until stage_done[5] clears and the rotation unit
  // until cordic_rotation loads. Each phase set stays on a line of its own,
  // because tests/cases/gates/enable_cut.py edits it.
  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      gate_wiener <= 1'b0;
      gate_derotator <= 1'b0;
      gate_time_interp <= 1'b0;
      gate_phase_estimator <= 1'b0;
      gate_rotation <= 1'b0;
    end else begin
      gate_wiener <= phase_next inside {FILTER, OUTPUT};
      gate_derotator <= phase_next inside {START, JOINT, SETUP, OUTPUT};
      gate_time_interp <= phase_next inside {JOINT, OUTPUT};
      if (phase_next == OUTPUT) begin
        gate_phase_estimator <= phase_job_next || rotation_start || stage_load != '0;
        gate_rotation <= rotation_start || stage_load != '0;
      end else begin
        gate_phase_estimator <= phase_next inside {START, JOINT, SETUP};
        gate_rotation <= phase_next inside {JOINT, SETUP};
      end
    end
  end

  // With either gate closed no load condition behind it holds, and the busy
  // flags cover every register that loads each cycle, which then reloads its
  // own zero.
  phase_estimator_gate_closed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !gate_phase_estimator |-> !raw_load && !product_load && !product_valid && !rotation_start && !angle_clear
                              && !neighbor_load && !neighbor_difference && !phase_write && !estimator_busy);

  rotation_gate_closed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !gate_rotation |-> stage_load == '0 && !result_load && !update_busy);

  // phase monitor, one register each, on the free clock with the port reset
  // like every output's flop, so both are known from the edge at which the
  // ports' handshake flops are cleared
  always_ff @(posedge clk) begin
    if (port_reset) begin
      trace_product_last <= 1'b0;
      trace_rotation_load <= 1'b0;
    end else begin
      trace_product_last <= product_valid & product_last;
      trace_rotation_load <= update_written;
    end
  end

endmodule
