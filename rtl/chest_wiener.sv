// Wiener filter, a real four-tap filter along the comb, one per lane and DM-RS
// symbol. The taps come from an eight-point window made of one stored SRAM word
// and the SRAM's read register, so a sliding window needs one read per word. In
// the filter pass the outputs at the PT-RS tones are paired, two tones to a word,
// for the PT-RS SRAM. At one lane the lane serves the layer of each item and
// keeps a window for each layer.
module chest_wiener
  import chest_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic filter_pass,

  // DM-RS SRAM requests and read data, index layer * 4 + chain * 2 + DM-RS symbol
  input  logic [7:0] dmrs_enable,
  input  logic [7:0][127:0] dmrs_read_data,
  input  logic [359:0] frequency_weights,

  // window and taps
  input  logic [LANES-1:0][1:0] select_offset,
  input  logic [LANES-1:0][3:0] select_row,
  input  logic [LANES-1:0] select_from_read,
  input  logic [LANES-1:0] window_load,
  input  logic select_chain,
  input  logic window_chain,
  input  logic select_layer,

  // held DM-RS symbols of the items at stages 3 and 4
  input  logic [1:0] hold_taps,
  input  logic [1:0] hold_sums,

  output logic [LANES-1:0][1:0][31:0] filtered,
  output logic [255:0] filter_write_data
);

  // rows past the ninth read as zero
  logic [15:0][3:0][9:0] frequency_rows;

  assign frequency_rows = 640'(frequency_weights);

  localparam int WINDOWS = 2 / LANES;

  // read data loaded on the last edge, by layer
  // A request's data enters the wrapper's read register on the third edge
  // after it, so a three-stage copy of the requests marks each edge that may
  // have changed a layer's read data (a write only adds a needless load). The
  // copy runs on the unit clock, which is open through the filter and output
  // passes and so for the three edges after every read.
  logic [1:0][2:0] read_stage;
  logic [1:0] read_landed;

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 2; layer++) begin
      read_stage[layer] <= {read_stage[layer][1:0], |dmrs_enable[4 * layer +: 4]};
    end
  end

  for (genvar layer = 0; layer < 2; layer++) begin : g_landed
    assign read_landed[layer] = read_stage[layer][2];
  end

  // selection of the last edge
  logic last_chain;
  logic last_window_chain;
  logic last_layer;
  logic [1:0] last_hold;

  always_ff @(posedge clk) begin
    last_chain <= select_chain;
    last_window_chain <= window_chain;
    last_layer <= select_layer;
    last_hold <= hold_taps;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [9:0] tap_weight [4];
    logic layer;
    logic window_index;

    assign layer = LANES == 2 ? 1'(lane) : select_layer;
    assign window_index = LANES == 2 ? 1'b0 : select_layer;

    always_ff @(posedge clk) begin
      for (int tap = 0; tap < 4; tap++) begin
        tap_weight[tap] <= frequency_rows[select_row[lane]][tap];
      end
    end

    // tap load enable
    // The taps load only on edges where the points they see may have changed,
    // so they hold the same values in every cycle as when they loaded on each
    // edge. The low half of the points changes with a window load, a switch
    // between window and read word, or new read data while it shows the read
    // word, but not on the switch back after a crossing item, whose window
    // load took the word it showed. The high half, always the read word, is
    // seen at offsets 1 to 3.
    logic [1:0] last_offset;
    logic last_from_read;
    logic last_window_load;
    logic read_changed;
    logic low_changed;
    logic tap_load;

    always_ff @(posedge clk) begin
      last_offset <= select_offset[lane];
      last_from_read <= select_from_read[lane];
      last_window_load <= window_load[lane];
    end

    assign read_changed = select_chain != last_chain || read_landed[layer];

    always_comb begin
      if (select_from_read[lane]) begin
        low_changed = !last_from_read || read_changed;
      end else if (last_from_read) begin
        low_changed = !last_window_load || last_window_chain != last_chain;
      end else begin
        low_changed = last_window_load;
      end
    end

    assign tap_load = (LANES == 1 && select_layer != last_layer) || select_offset[lane] != last_offset || low_changed
                      || (select_offset[lane] != '0 && read_changed);

    for (genvar dmrs = 0; dmrs < 2; dmrs++) begin : g_dmrs
      logic [127:0] read_select;
      logic [127:0] read_window;
      logic [127:0] window [WINDOWS];
      logic [255:0] points;
      logic signed [15:0] tap_next [4][2];
      logic signed [15:0] tap_value [4][2];
      logic signed [26:0] pair_sum [2][2];
      logic load_taps;
      logic load_sums;

      // window
      assign read_select = dmrs_read_data[4 * int'(layer) + 2 * int'(select_chain) + dmrs];
      assign read_window = dmrs_read_data[4 * int'(layer) + 2 * int'(window_chain) + dmrs];

      always_ff @(posedge clk) begin
        if (window_load[lane]) begin
          window[window_index] <= read_window;
        end
      end

      assign points = {read_select, select_from_read[lane] ? read_select : window[window_index]};

      // taps, [tap][part]
      always_comb begin
        for (int tap = 0; tap < 4; tap++) begin
          for (int part = 0; part < 2; part++) begin
            tap_next[tap][part] = points[32 * (int'(select_offset[lane]) + tap) + 16 * part +: 16];
          end
        end
      end

      // An item that holds this symbol leaves the taps as they are. The item
      // after it loads whatever tap_load says, because the points may have
      // changed while the taps held.
      assign load_taps = !hold_taps[dmrs] && (tap_load || last_hold[dmrs]);
      assign load_sums = !hold_sums[dmrs];

      // tap clock
      // The taps only save power by holding, so they get a kit clock gate of
      // their own, where the load-count bench sees the edges they take.
      logic clock_taps;

      chest_clock_gate u_gate_taps (
        .clk(clk),
        .enable(load_taps),
        .reset_active(reset),
        .scan_en(scan_en),
        .clk_gated(clock_taps)
      );

      always_ff @(posedge clock_taps) begin
        tap_value <= tap_next;
      end

      for (genvar tap = 0; tap < 4; tap++) begin : g_held
        for (genvar part = 0; part < 2; part++) begin : g_part
          taps_held: assert property (@(posedge clk) !load_taps && !hold_taps[dmrs] |-> tap_next[tap][part] === tap_value[tap][part]);
        end
      end

      // Held taps go only into a held pair sum. A held sum then moves down
      // the chain with its item, whose time weight is zero (held_weight_zero
      // in the time interpolator). The antecedent names the stage flag, as
      // sign-off's simulator misread the same condition written from the
      // load enable.
      taps_unread: assert property (@(posedge clk) disable iff (reset !== 1'b0) hold_taps[dmrs] |=> !load_sums);

      // taps 0 and 1, taps 2 and 3, [pair][part]
      always_ff @(posedge clk) begin
        if (load_sums) begin
          for (int pair = 0; pair < 2; pair++) begin
            for (int part = 0; part < 2; part++) begin
              pair_sum[pair][part] <= 27'(tap_value[2 * pair][part] * tap_weight[2 * pair])
                                    + 27'(tap_value[2 * pair + 1][part] * tap_weight[2 * pair + 1]);
            end
          end
        end
      end

      // both pairs and rounding
      always_ff @(posedge clk) begin
        for (int part = 0; part < 2; part++) begin
          filtered[lane][dmrs][16 * part +: 16] <= 16'(round_saturate(64'(28'(pair_sum[0][part]) + 28'(pair_sum[1][part])), 8, 16));
        end
      end
    end
  end

  // filter-pass words
  // A chain's even tone leaves the filter two steps before its odd tone,
  // because the chains take turns, so it waits to be paired. At one lane the
  // word is complete with the odd tone's layer-1 item, five items after the even
  // tone's layer-0 item.
  if (LANES == 2) begin : g_pair
    logic [127:0] held_first;
    logic [127:0] held_second;

    always_ff @(posedge clk) begin
      if (filter_pass) begin
        held_first <= filtered;
        held_second <= held_first;
      end
    end

    assign filter_write_data = {filtered, held_second};
  end else begin : g_pair
    logic [4:0][63:0] history;

    always_ff @(posedge clk) begin
      if (filter_pass) begin
        history <= {history[3:0], filtered};
      end
    end

    assign filter_write_data = {filtered, history[0], history[3], history[4]};
  end

endmodule
