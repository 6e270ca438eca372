// Top-level testbench of the channel estimator, checked against tests/cases
`timescale 1ns/1ps

module chest_tb #(
  parameter int LANES = chest_pkg::DEFAULT_LANES
);

  // Slot sizes and limits
  localparam int SlotBeats = 3960;
  localparam int SlotEstimates = 44352;
  localparam int SymbolEstimates = 3168;
  localparam int SweepBeats = 1584;
  localparam int SlotSweeps = 28;
  localparam int MaxSlots = 16;
  localparam int MaxTones = 32768;
  localparam int MaxEstimates = 6 * SlotEstimates;
  localparam int SlotCycleLimit = 132812;
  localparam int ResetHold = 12;
  localparam int RegTimeout = 3000;
  localparam real SymbolNs = 125000.0 / 14.0;
  localparam real RegPeriodNs = 4.0;
  localparam real RegSkewNs = 0.5;

  // Holds ahead of sweep boundaries
  // The sweep_stalls run keeps the stalls run's random sources and adds a hold
  // of est_ready once the receiver has taken D beats fewer than a sweep's first
  // beat, for every sweep after the first. Leads near the output buffer's 32
  // beats leave the block waiting for room exactly at that first beat, and leads
  // of 0 and 1 hold the receiver at the boundary itself.
  localparam int SweepHoldCycles = 200;
  localparam int SweepLeads [9] = '{30, 31, 32, 33, 34, 35, 36, 0, 1};

  // Saturation phases
  // A clear of EST_SATURATED is placed this many beats inside a stretch of
  // beats that each clip a value, clear of the output buffer's 32 beats. The
  // stalls run holds est_ready EndHoldLead beats before a slot's last estimate,
  // so that estimate is not yet rounded, and again once est_last is offered.
  // The reset run cuts a slot once ResetBeat of its estimates were taken.
  localparam string SaturationCase = "saturation";
  localparam int StretchMargin = 64;
  localparam int EndHoldLead = 64;
  localparam int EndHoldCycles = 200;
  localparam int ResetBeat = 5000;

  // SAT_COUNT loads
  // SAT_COUNT_NEW is left out of STATUS checks from LoadMargin beats before a
  // slot's last estimate until that estimate is taken, since the load falls
  // somewhere in that time.
  localparam int LoadMargin = 128;

  // Aimed accesses
  // The stalls run meets four SAT_COUNT loads with one register access each.
  // The receiver stops when AimLead beats of the slot are left, so the output
  // buffer's 32 credits are spent and the last beat waits. The bench then
  // raises a request and takes one beat at an edge chosen from the request's
  // time, so the load falls a known number of cycles from the access. The
  // latencies are the design's and not the interface's: a request is seen
  // at the clk side's first edge after the second reg_clk edge that follows
  // reg_req, the access acts AccessEdges clk edges later, and the load follows
  // the taken beat by LoadEdges edges. Offset 0 puts the access in the load's
  // cycle, offset -1 one cycle after it. Reads of SAT_COUNT then return the
  // previous count at offset 0 and the new one at -1, which shows where the
  // load is, and a clear of bit 7 must leave it set at offset 0 and clear it
  // at -1.
  // LoadEdges was measured on the design, 18 edges at one lane and 17 at two.
  // The freed credit lets the sequencer issue the slot's last item, which runs
  // through the datapath to the rounding, and the count loads two edges after
  // that. At one lane the slot ends on the layer-1 item a cycle later. The two
  // reads bracket the load, so a value off by one either way fails the run.
  localparam int AimLead = 33;
  localparam int AimSettle = 100;
  localparam int AccessEdges = 2;
  localparam int LoadEdges = (LANES == 1) ? 18 : 17;
  localparam int AimMarginPs = 100;
  localparam int AimTrials = 4;
  localparam logic AimWrite [AimTrials] = '{1'b1, 1'b1, 1'b0, 1'b0};
  localparam int AimOffset [AimTrials] = '{0, -1, 0, -1};

  // Lane count
  // The planned slot sets the paced run's hold limits, rounded up to a hundred
  // cycles, and the watchdog. With est_ready held high a beat leaves every
  // cycle at two lanes and every other cycle at one.
  localparam int SlotCyclesPlanned = (LANES == 1) ? 96300 : 50100;
  localparam int HoldCycleLimit = (SlotCyclesPlanned - SlotBeats + 99) / 100 * 100;
  localparam int BeatCycles = (LANES == 1) ? 2 : 1;

  // Register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrPortStatus = 12'h001;
  localparam logic [11:0] AddrControl = 12'h010;
  localparam logic [11:0] AddrStatus = 12'h011;
  localparam logic [11:0] AddrSlotCount = 12'h012;
  localparam logic [11:0] AddrUnlock = 12'h013;
  localparam logic [11:0] AddrCommit = 12'h014;
  localparam logic [11:0] AddrSatCount = 12'h015;
  localparam logic [11:0] AddrNextDmrs = 12'h020;
  localparam logic [11:0] AddrNextPtrs = 12'h021;
  localparam logic [11:0] AddrNextScramble = 12'h022;
  localparam logic [11:0] AddrNextWeights = 12'h023;
  localparam logic [11:0] AddrWeightAddr = 12'h040;
  localparam logic [11:0] AddrWeightLow = 12'h041;
  localparam logic [11:0] AddrWeightHigh = 12'h042;
  localparam logic [11:0] AddrUnlisted = 12'h7f5;

  localparam logic [31:0] IdValue = 32'h4348_0003;
  localparam logic [31:0] FramingError = 32'h01;
  localparam logic [31:0] WeightError = 32'h02;
  localparam logic [31:0] CommitError = 32'h04;
  localparam logic [31:0] Locked = 32'h08;
  localparam logic [31:0] CommitPending = 32'h10;
  localparam logic [31:0] SlotBusy = 32'h20;
  localparam logic [31:0] EstSaturated = 32'h40;
  localparam logic [31:0] SatCountNew = 32'h80;
  localparam logic [31:0] StatusFlags = 32'hdf;

  // Tone source modes
  localparam int ToneFull = 0;
  localparam int ToneStalls = 1;
  localparam int TonePaced = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic tone_valid = 1'b0;
  wire tone_ready;
  logic [63:0] tone_data = '0;
  logic tone_last = 1'b0;
  wire est_valid;
  logic est_ready = 1'b0;
  wire [47:0] est_data;
  wire est_last;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire trace_product_last;
  wire trace_rotation_load;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // The design is placed without a parameter override, which sign-off forbids,
  // so it runs at chest_pkg's lane count. A run at another count builds a copy
  // of the package and sets LANES to match, and the beat spacing check catches
  // a bench and design that disagree.
  chest dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .tone_valid          (tone_valid),
    .tone_ready          (tone_ready),
    .tone_data           (tone_data),
    .tone_last           (tone_last),
    .est_valid           (est_valid),
    .est_ready           (est_ready),
    .est_data            (est_data),
    .est_last            (est_last),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .trace_product_last  (trace_product_last),
    .trace_rotation_load (trace_rotation_load),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Clocks
  real clk_period_ns = 0.941;
  logic clk_stopped = 1'b0;

  // clk can be held low, to stand for a core clock that stops
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns);
      wait (!clk_stopped);
      clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Both resets fall just after time zero, so that the synchronizers see an edge
  initial begin
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      #(RegPeriodNs / 2.0) reg_clk = ~reg_clk;
    end
  end

  // Case data
  logic [31:0] size_table [0:7];
  logic [39:0] slot_table [0:MaxSlots-1];
  logic [3:0] kind_table [0:MaxSlots-1];
  logic [63:0] weight_image [0:255];
  logic [64:0] tone_table [0:MaxTones-1];
  logic [48:0] estimate_table [0:MaxEstimates-1];
  logic [52:0] saturation_table [0:MaxSlots-1];
  int beat_symbol [0:MaxTones-1];
  int slot_total = 0;
  int tone_total = 0;
  int estimate_total = 0;
  int turnaround_limit = 16;
  int hold_beat_limit = 0;
  int slot_first [0:MaxSlots];
  int slot_base [0:MaxSlots-1];
  int watchdog_slots = 0;

  string test_name = "workload";
  string case_name = "workload";
  string case_dir = "tests/cases";
  int unsigned random_state = 32'h1234_5678;

  // Run state shared between the drivers and the sequence
  longint cycle = 0;
  int error_count = 0;
  int error_limit = 10;
  logic finished = 1'b0;
  logic case_loaded = 1'b0;
  int tone_mode = ToneFull;
  logic est_random = 1'b0;
  logic est_sweeps = 1'b0;
  logic full_rate = 1'b1;

  int clk_low_edges = 0;
  int clk_high_edges = 0;
  logic clk_reset_seen = 1'b0;
  logic clk_quiet = 1'b0;
  logic clk_checks_on = 1'b0;

  int reg_low_edges = 0;
  int reg_high_edges = 0;
  logic reg_reset_seen = 1'b0;
  logic reg_quiet = 1'b0;
  logic reg_checks_on = 1'b0;

  int tone_allowed = 0;
  int tone_accepted = 0;
  int tone_slot = 0;
  logic tone_offer = 1'b0;
  int tone_stall_left = 0;
  int est_stall_left = 0;
  int sweep_next = 1;
  int sweep_hold_left = 0;
  int sweep_holds = 0;
  logic intake_open = 1'b0;
  int slots_started = 0;
  longint slot_start_cycle [0:MaxSlots-1];
  logic slot_intake_done [0:MaxSlots-1];
  int slots_done = 0;
  int slots_abandoned = 0;
  int slot_cycles_worst = 0;
  int run_slots_started = 0;
  int run_slots_done = 0;
  int slots_since_reset = 0;

  int expect_queue [$];
  int expect_count = 0;
  int est_index = 0;
  int est_accepted = 0;
  logic est_valid_seen = 1'b0;
  logic est_ready_seen = 1'b0;
  logic [48:0] est_beat_seen = '0;
  longint est_cycle_last = 0;
  int est_spacing_least = 0;

  real pace_start_ns = 0.0;
  int paced_available = 0;
  int backlog_worst = 0;
  int ready_low_run = 0;
  int ready_low_worst = 0;

  longint product_queue [$];
  logic product_seen = 1'b0;
  logic rotation_seen = 1'b0;
  int turnaround_worst = -1;
  int turnaround_count = 0;

  logic reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;

  // SAT_COUNT and STATUS.EST_SATURATED as the model has them. The flag is
  // unknown from the end of a clipping slot's intake until one of its clipped
  // values has been taken, and STATUS reads then leave it out.
  int sat_count_expected = 0;
  logic sat_flag = 1'b0;
  logic sat_flag_known = 1'b1;
  int sat_check_queue [$];
  int sat_checks_due = 0;
  int sat_checks_done = 0;
  int clk_resets = 0;
  int end_hold_stage = 0;
  event slot_ended;

  // STATUS.SAT_COUNT_NEW as the model has it, and a hold that keeps the slot
  // check from clearing it
  logic count_new = 1'b0;
  logic count_new_known = 1'b1;
  logic count_loaded = 1'b0;
  logic count_clear_held = 1'b0;
  logic count_check_parked = 1'b0;
  int check_resets [$];

  // Aimed accesses
  logic aim_on = 1'b0;
  int aim_stage = 0;
  longint aim_release = -1;
  int aim_done = 0;
  logic [1:0][63:0] clk_rise;
  longint period_ps;
  longint reg_fall_ps;

  chest_tb_edges edges (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .cycle        (cycle),
    .rise         (clk_rise),
    .period_ps    (period_ps),
    .reg_fall_ps  (reg_fall_ps)
  );

  // Reporting
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (turnaround_count > 0) begin
      $display("FIGURE turnaround_cycles %0d", turnaround_worst);
    end
    $display("run %s: %0d slots started, %0d done, %0d estimate beats, %0d turn-arounds, %0d SAT_COUNT checks, %0d errors",
             test_name, run_slots_started, run_slots_done, est_accepted, turnaround_count, sat_checks_done, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR cycle %0d (%0t ps): %s", cycle, $time, message);
  endtask

  initial begin
    wait (error_count >= error_limit);
    finish_run();
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Slot settings from slots.hex
  function automatic logic [31:0] dmrs_word(input int slot);
    return {20'b0, slot_table[slot][7:4], 4'b0, slot_table[slot][3:0]};
  endfunction

  function automatic logic [31:0] ptrs_word(input int slot);
    return {29'b0, slot_table[slot][10:8]};
  endfunction

  function automatic logic [31:0] scramble_word(input int slot);
    return {9'b0, slot_table[slot][22:16], slot_table[slot][39:24]};
  endfunction

  function automatic int weight_set(input int slot);
    return int'(slot_table[slot][14:12]);
  endfunction

  // Clipped values of a slot and its longest stretch of beats that each clip one
  function automatic int slot_clips(input int slot);
    return int'(saturation_table[slot][51:32]);
  endfunction

  function automatic int stretch_first(input int slot);
    return int'(saturation_table[slot][31:16]);
  endfunction

  function automatic int stretch_beats(input int slot);
    return int'(saturation_table[slot][15:0]);
  endfunction

  function automatic logic slot_loads(input int slot);
    return saturation_table[slot][52];
  endfunction

  // Case loading
  task automatic load_case();
    string folder;
    int lasts;
    int normal_slots;
    int symbol_first;
    int beat;
    int d0;
    int d1;

    folder = {case_dir, "/", case_name, "/"};
    foreach (size_table[i]) size_table[i] = '0;
    $readmemh({folder, "sizes.hex"}, size_table);
    slot_total = int'(size_table[0]);
    tone_total = int'(size_table[1]);
    estimate_total = int'(size_table[2]);
    turnaround_limit = int'(size_table[3]);
    if (slot_total < 1 || slot_total > MaxSlots || tone_total < SlotBeats || tone_total > MaxTones
        || estimate_total < SlotEstimates || estimate_total > MaxEstimates
        || estimate_total % SlotEstimates != 0 || turnaround_limit < 1) begin
      fail($sformatf("case %s not loaded or out of range: sizes %0d %0d %0d %0d",
                     folder, slot_total, tone_total, estimate_total, turnaround_limit));
      return;
    end
    $readmemh({folder, "slots.hex"}, slot_table, 0, slot_total - 1);
    $readmemh({folder, "slot_kind.hex"}, kind_table, 0, slot_total - 1);
    $readmemh({folder, "weights.hex"}, weight_image);
    $readmemh({folder, "tones.hex"}, tone_table, 0, tone_total - 1);
    $readmemh({folder, "estimates.hex"}, estimate_table, 0, estimate_total - 1);
    foreach (saturation_table[i]) saturation_table[i] = 'x;
    $readmemh({folder, "saturation.hex"}, saturation_table, 0, slot_total - 1);

    // Slot boundaries follow tone_last
    lasts = 0;
    slot_first[0] = 0;
    for (int index = 0; index < tone_total; index++) begin
      if ($isunknown(tone_table[index])) begin
        fail($sformatf("tones.hex line %0d unreadable", index));
        return;
      end
      if (tone_table[index][64] && lasts < MaxSlots) begin
        lasts++;
        slot_first[lasts] = index + 1;
      end
    end
    if (lasts != slot_total || slot_first[slot_total] != tone_total) begin
      fail($sformatf("tones.hex holds %0d tone_last beats for %0d slots", lasts, slot_total));
      return;
    end

    // Expected estimates of each normal slot
    normal_slots = 0;
    for (int slot = 0; slot < slot_total; slot++) begin
      if ($isunknown(slot_table[slot]) || kind_table[slot] > 2) begin
        fail($sformatf("slot %0d settings unreadable", slot));
        return;
      end
      if ($isunknown(saturation_table[slot]) || slot_clips(slot) > 4 * SlotEstimates
          || stretch_first(slot) + stretch_beats(slot) > SlotEstimates
          || (kind_table[slot] != 0 && saturation_table[slot] != '0)
          || slot_loads(slot) != (kind_table[slot] == 0)) begin
        fail($sformatf("saturation.hex line %0d unreadable or out of range", slot + 1));
        return;
      end
      slot_base[slot] = (normal_slots * SlotEstimates) % estimate_total;
      if (kind_table[slot] == 0) begin
        normal_slots++;
      end
    end
    if (estimate_total > normal_slots * SlotEstimates) begin
      fail($sformatf("estimates.hex lists %0d beats for %0d normal slots", estimate_total, normal_slots));
      return;
    end
    for (int index = 0; index < estimate_total; index++) begin
      if ($isunknown(estimate_table[index]) || estimate_table[index][48] != (index % SlotEstimates == SlotEstimates - 1)) begin
        fail($sformatf("estimates.hex line %0d unreadable or est_last misplaced", index));
        return;
      end
    end

    // Symbol of every beat, for the paced source
    for (int slot = 0; slot < slot_total; slot++) begin
      d0 = int'(slot_table[slot][3:0]);
      d1 = int'(slot_table[slot][7:4]);
      beat = slot_first[slot];
      for (int symbol = 0; symbol < 14; symbol++) begin
        symbol_first = beat;
        while (beat < slot_first[slot + 1] && beat - symbol_first < ((symbol == d0 || symbol == d1) ? 1584 : 66)) begin
          beat_symbol[beat] = 14 * slot + symbol;
          beat++;
        end
      end
      while (beat < slot_first[slot + 1]) begin
        beat_symbol[beat] = 14 * slot + 13;
        beat++;
      end
    end

    $display("case %s: %0d slots, %0d tone beats, %0d estimate beats, turn-around limit %0d",
             case_name, slot_total, tone_total, estimate_total, turnaround_limit);
    watchdog_slots += slot_total;
    case_loaded = 1'b1;
  endtask

  // Bookkeeping of one accepted tone beat
  task automatic book_tone(input int index);
    longint accept_cycle;
    accept_cycle = cycle + 1;
    if (expect_count > 0 && slot_intake_done[expect_queue[0]]) begin
      fail($sformatf("tone beat %0d taken before slot %0d sent its last estimate", index, expect_queue[0]));
    end
    while (tone_slot < slot_total - 1 && index >= slot_first[tone_slot + 1]) begin
      tone_slot++;
    end
    if (index == slot_first[tone_slot]) begin
      slots_started = tone_slot + 1;
      run_slots_started++;
      slots_since_reset++;
      slot_start_cycle[tone_slot] = accept_cycle;
      if (kind_table[tone_slot] == 0) begin
        expect_queue.push_back(tone_slot);
        expect_count = expect_queue.size();
        intake_open = 1'b1;
      end
    end
    if (index == slot_first[tone_slot + 1] - 1) begin
      slot_intake_done[tone_slot] = 1'b1;
      intake_open = 1'b0;
      if (kind_table[tone_slot] == 0 && slot_clips(tone_slot) > 0 && !sat_flag) begin
        sat_flag_known = 1'b0;
      end
    end
  endtask

  // Comparison of one accepted estimate beat
  task automatic book_estimate(input logic [48:0] beat);
    int slot;
    int line;
    int symbol;
    int chain;
    int carrier;
    longint span;
    int spacing;
    est_accepted++;
    if (expect_count == 0) begin
      fail($sformatf("estimate beat %h with no slot in progress", beat));
      return;
    end

    // Beat spacing of the output pass
    if (!est_random && est_index > 0) begin
      spacing = int'(cycle - est_cycle_last);
      if (spacing < BeatCycles) begin
        fail($sformatf("estimate beats %0d cycle apart, at least %0d with LANES = %0d", spacing, BeatCycles, LANES));
      end
      if (est_spacing_least == 0 || spacing < est_spacing_least) begin
        est_spacing_least = spacing;
      end
    end
    est_cycle_last = cycle;

    slot = expect_queue[0];
    if (!slot_intake_done[slot]) begin
      fail($sformatf("estimate beat of slot %0d before its last tone", slot));
    end
    line = (slot_base[slot] + est_index) % estimate_total;
    if (est_index == SlotEstimates - LoadMargin && slot_loads(slot)) begin
      count_new_known = 1'b0;
    end
    if (est_index >= stretch_first(slot) && est_index < stretch_first(slot) + stretch_beats(slot)) begin
      sat_flag = 1'b1;
      sat_flag_known = 1'b1;
    end
    if (beat !== estimate_table[line]) begin
      symbol = est_index / SymbolEstimates;
      chain = (est_index / 1584) % 2;
      carrier = est_index % 1584;
      fail($sformatf("slot %0d estimate %0d (symbol %0d chain %0d subcarrier %0d, estimates.hex line %0d): got last %b layer1 %h layer0 %h, expected last %b layer1 %h layer0 %h",
                     slot, est_index, symbol, chain, carrier, line + 1,
                     beat[48], beat[47:24], beat[23:0],
                     estimate_table[line][48], estimate_table[line][47:24], estimate_table[line][23:0]));
    end
    if (est_index == SlotEstimates - 1) begin
      span = cycle + 1 - slot_start_cycle[slot];
      if (span > longint'(slot_cycles_worst)) begin
        slot_cycles_worst = int'(span);
      end
      $display("slot %0d: last estimate %0d cycles after its first tone", slot, span);
      if (full_rate && span > longint'(SlotCycleLimit)) begin
        fail($sformatf("slot %0d took %0d cycles, limit %0d", slot, span, SlotCycleLimit));
      end
      void'(expect_queue.pop_front());
      expect_count = expect_queue.size();
      est_index = 0;
      sweep_next = 1;
      slots_done++;
      run_slots_done++;

      // SAT_COUNT was loaded before est_last was offered. An aimed access
      // has already booked the load and what its clear left.
      sat_count_expected = slot_clips(slot);
      if (slot_clips(slot) > 0) begin
        sat_flag = 1'b1;
        sat_flag_known = 1'b1;
      end
      if (slot_loads(slot) && !count_loaded) begin
        count_new = 1'b1;
      end
      count_new_known = 1'b1;
      count_loaded = 1'b0;
      if (aim_stage == 3) begin
        aim_stage = 0;
      end
      sat_check_queue.push_back(slot);
      check_resets.push_back(clk_resets);
      sat_checks_due++;
      -> slot_ended;
    end else begin
      est_index++;
    end
  endtask

  // A clk reset abandons every slot in flight
  task automatic flush_after_reset();
    if (expect_count > 0) begin
      $display("clk reset at cycle %0d: slot %0d abandoned after %0d estimate beats, %0d slots queued",
               cycle, expect_queue[0], est_index, expect_count);
      slots_abandoned += expect_count;
    end
    expect_queue.delete();
    expect_count = 0;
    est_index = 0;
    sweep_next = 1;
    intake_open = 1'b0;
    product_queue.delete();
    slots_since_reset = 0;
    clk_resets++;
    sat_count_expected = 0;
    sat_flag = 1'b0;
    sat_flag_known = 1'b1;
    count_new = 1'b0;
    count_new_known = 1'b1;
    count_loaded = 1'b0;
  endtask

  // clk side: reset window, checkers and both stream drivers
  always @(negedge clk) begin
    logic offer;
    logic take;
    logic ready_next;
    logic running;
    int distance;
    int unsigned draw;

    cycle = cycle + 1;

    // Reset window: outputs hold their reset state from the third edge after
    // the pin falls through the fourth edge after it rises.
    if (rst_n !== 1'b1) begin
      clk_low_edges++;
      clk_high_edges = 0;
      if (clk_low_edges == 3) begin
        clk_reset_seen = 1'b1;
        clk_checks_on = 1'b1;
        flush_after_reset();
      end
    end else begin
      clk_low_edges = 0;
      if (clk_high_edges < 1000000) begin
        clk_high_edges++;
      end
    end
    clk_quiet = (rst_n !== 1'b1) ? (clk_low_edges >= 3) : (clk_reset_seen && clk_high_edges <= 4);
    running = clk_checks_on && !clk_quiet && rst_n === 1'b1;

    // Port checks
    if (clk_quiet) begin
      if (tone_ready !== 1'b0) begin
        fail($sformatf("tone_ready is %b during clk reset", tone_ready));
      end
      if (est_valid !== 1'b0) begin
        fail($sformatf("est_valid is %b during clk reset", est_valid));
      end
    end
    if (clk_checks_on && (clk_quiet || rst_n === 1'b1)) begin
      if ($isunknown({tone_ready, est_valid, trace_product_last, trace_rotation_load})) begin
        fail($sformatf("unknown control output: tone_ready %b est_valid %b trace %b%b",
                       tone_ready, est_valid, trace_product_last, trace_rotation_load));
      end
      if (est_valid === 1'b1 && $isunknown({est_last, est_data})) begin
        fail($sformatf("unknown estimate beat %b %h", est_last, est_data));
      end
    end
    if (running && est_valid_seen && !est_ready_seen) begin
      if (est_valid !== 1'b1 || {est_last, est_data} !== est_beat_seen) begin
        fail($sformatf("estimate beat %h withdrawn or changed to %b %h before it was taken",
                       est_beat_seen, est_valid, {est_last, est_data}));
      end
    end
    if (running && intake_open && tone_ready !== 1'b1) begin
      fail($sformatf("tone_ready dropped inside the intake of slot %0d", tone_slot));
    end

    // Phase turn-around
    if (running) begin
      if (trace_rotation_load === 1'b1) begin
        if (rotation_seen) begin
          fail("trace_rotation_load high for more than one cycle");
        end
        if (product_queue.size() == 0) begin
          fail("trace_rotation_load without a trace_product_last before it");
        end else begin
          distance = int'(cycle - product_queue.pop_front());
          turnaround_count++;
          if (distance > turnaround_worst) begin
            turnaround_worst = distance;
          end
          if (distance > turnaround_limit) begin
            fail($sformatf("turn-around of %0d cycles, limit %0d", distance, turnaround_limit));
          end
        end
      end
      if (trace_product_last === 1'b1) begin
        if (product_seen) begin
          fail("trace_product_last high for more than one cycle");
        end
        product_queue.push_back(cycle);
      end
      if (product_queue.size() > 0 && cycle - product_queue[0] > longint'(turnaround_limit)) begin
        fail($sformatf("no trace_rotation_load within %0d cycles of trace_product_last", turnaround_limit));
        void'(product_queue.pop_front());
      end
    end
    product_seen = running && trace_product_last === 1'b1;
    rotation_seen = running && trace_rotation_load === 1'b1;

    // Hold obligation figures of the paced source
    if (tone_mode == TonePaced) begin
      while (paced_available < tone_allowed
             && $realtime >= pace_start_ns + beat_symbol[paced_available] * SymbolNs) begin
        paced_available++;
      end
      if (paced_available - tone_accepted > backlog_worst) begin
        backlog_worst = paced_available - tone_accepted;
      end
      if (running && slots_started > 0 && tone_accepted < tone_total && tone_ready === 1'b0) begin
        ready_low_run++;
        if (ready_low_run > ready_low_worst) begin
          ready_low_worst = ready_low_run;
        end
      end else begin
        ready_low_run = 0;
      end
    end

    // Tone source: an offer stays until it is taken
    if (tone_offer) begin
      offer = 1'b1;
    end else begin
      case (tone_mode)
        ToneStalls: begin
          draw = next_random();
          if (tone_stall_left > 0) begin
            tone_stall_left--;
            offer = 1'b0;
          end else if (draw % 3000 == 0) begin
            tone_stall_left = 40 + int'(draw % 400);
            offer = 1'b0;
          end else begin
            offer = (draw[9:8] != 2'b00);
          end
        end
        TonePaced: begin
          offer = tone_accepted < paced_available;
        end
        default: begin
          offer = 1'b1;
        end
      endcase
      offer = offer && tone_accepted < tone_allowed && tone_accepted < tone_total;
    end
    tone_offer = offer;
    tone_valid <= offer;
    if (offer) begin
      tone_data <= tone_table[tone_accepted][63:0];
      tone_last <= tone_table[tone_accepted][64];
    end
    take = offer && tone_ready === 1'b1 && clk_checks_on;
    if (take) begin
      book_tone(tone_accepted);
      tone_accepted++;
      tone_offer = 1'b0;
    end

    // Estimate sink
    if (!clk_checks_on) begin
      ready_next = 1'b0;
    end else if (est_random) begin
      draw = next_random();
      if (est_stall_left > 0) begin
        est_stall_left--;
        ready_next = 1'b0;
      end else if (draw % 2500 == 0) begin
        est_stall_left = 40 + int'(draw % 500);
        ready_next = 1'b0;
      end else begin
        ready_next = (draw[5:4] != 2'b00);
      end
    end else begin
      ready_next = 1'b1;
    end

    // Holds ahead of sweep boundaries
    if (est_sweeps && clk_checks_on) begin
      if (sweep_hold_left > 0) begin
        sweep_hold_left--;
        ready_next = 1'b0;
      end else if (expect_count > 0 && sweep_next < SlotSweeps
                   && est_index == SweepBeats * sweep_next - SweepLeads[(sweep_next - 1) % $size(SweepLeads)]) begin
        sweep_hold_left = SweepHoldCycles - 1;
        sweep_next++;
        sweep_holds++;
        ready_next = 1'b0;
      end
    end

    // Holds around the last estimate of a slot
    if (clk_checks_on && expect_count > 0) begin
      if (end_hold_stage == 1 && est_index >= SlotEstimates - EndHoldLead) begin
        end_hold_stage = 2;
      end
      if (end_hold_stage == 3 && est_valid === 1'b1 && est_last === 1'b1) begin
        end_hold_stage = 4;
      end
    end
    if (end_hold_stage == 2 || end_hold_stage == 4) begin
      ready_next = 1'b0;
    end

    // Aimed accesses: stop with AimLead beats left, then take one beat at the chosen edge
    if (aim_on && clk_checks_on && expect_count > 0 && aim_stage == 0 && aim_done < AimTrials
        && est_index == SlotEstimates - AimLead) begin
      aim_stage = 1;
    end
    if (aim_stage == 1 || aim_stage == 2) begin
      ready_next = aim_stage == 2 && cycle == aim_release;
      if (ready_next && est_valid !== 1'b1) begin
        fail("no estimate beat offered at the aimed edge");
      end
    end

    // SAT_COUNT has loaded once est_last is offered
    if (running && est_valid === 1'b1 && est_last === 1'b1 && expect_count > 0 && !count_loaded
        && slot_loads(expect_queue[0])) begin
      count_new = 1'b1;
      count_new_known = 1'b1;
      count_loaded = 1'b1;
    end
    est_ready <= ready_next;
    if (running && est_valid === 1'b1 && ready_next) begin
      book_estimate({est_last, est_data});
    end
    est_valid_seen = running && est_valid === 1'b1;
    est_ready_seen = ready_next;
    est_beat_seen = {est_last, est_data};
  end

  // reg_clk side: reset window and handshake checks
  always @(negedge reg_clk) begin
    logic running;

    if (reg_rst_n !== 1'b1) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges == 3) begin
        reg_reset_seen = 1'b1;
        reg_checks_on = 1'b1;
      end
    end else begin
      reg_low_edges = 0;
      if (reg_high_edges < 1000000) begin
        reg_high_edges++;
      end
    end
    reg_quiet = (reg_rst_n !== 1'b1) ? (reg_low_edges >= 3) : (reg_reset_seen && reg_high_edges <= 4);
    running = reg_checks_on && !reg_quiet && reg_rst_n === 1'b1;

    if (reg_quiet && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b during reg_clk reset", reg_ack));
    end
    if (running) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (reg_ack === 1'b1 && !reg_ack_seen && reg_req !== 1'b1) begin
        fail("reg_ack rose without reg_req");
      end
      if (reg_ack === 1'b0 && reg_ack_seen && reg_req !== 1'b0) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack === 1'b1 && reg_ack_seen && reg_rdata !== reg_rdata_seen) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_seen, reg_rdata));
      end
      if (reg_ack === 1'b1 && reg_write && reg_rdata !== '0) begin
        fail($sformatf("reg_rdata %h after a write", reg_rdata));
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        fail($sformatf("reg_rdata %h unknown", reg_rdata));
      end
    end
    reg_ack_seen = running && reg_ack === 1'b1;
    reg_rdata_seen = reg_rdata;
  end

  // Register port master. One process carries out the transfers that the
  // sequence posts, and a transfer stops without completing when the master's
  // own reset (reg_rst_n) is asserted, as software would. The port's inputs
  // change half a nanosecond after the falling edge, because the sequence runs
  // in initial blocks where a nonblocking assignment may act as a blocking one.
  logic command_write = 1'b0;
  logic [11:0] command_address = '0;
  logic [31:0] command_data = '0;
  logic [31:0] command_read = '0;
  logic command_completed = 1'b0;
  int command_posted = 0;
  int command_finished = 0;

  initial begin
    int waited;
    forever begin
      wait (command_posted != command_finished);
      command_completed = 1'b0;
      command_read = '0;

      // Idle port
      @(negedge reg_clk);
      waited = 0;
      while ((reg_ack !== 1'b0 || reg_rst_n !== 1'b1) && waited <= RegTimeout) begin
        @(negedge reg_clk);
        waited++;
      end
      if (waited > RegTimeout) begin
        fail("register port never idle");
      end else begin
        #(RegSkewNs);
        reg_write = command_write;
        reg_addr = command_address;
        reg_wdata = command_data;
        reg_req = 1'b1;

        // Acknowledge
        waited = 0;
        forever begin
          @(negedge reg_clk);
          if (reg_rst_n !== 1'b1 || reg_ack === 1'b1 || waited > RegTimeout) begin
            break;
          end
          waited++;
        end
        if (reg_rst_n === 1'b1 && reg_ack === 1'b1) begin
          command_read = reg_rdata;
          command_completed = 1'b1;
        end else if (reg_rst_n === 1'b1) begin
          fail($sformatf("no reg_ack for %s of address %h", command_write ? "write" : "read", command_address));
        end
        #(RegSkewNs);
        reg_req = 1'b0;

        // Release
        waited = 0;
        while (command_completed && reg_rst_n === 1'b1 && reg_ack !== 1'b0 && waited <= RegTimeout) begin
          @(negedge reg_clk);
          waited++;
        end
        if (waited > RegTimeout) begin
          fail($sformatf("reg_ack stuck high after address %h", command_address));
        end
      end
      command_finished = command_posted;
    end
  end

  // The sequence and the slot checks share the master, in the order they ask for it
  int port_next = 0;
  int port_serving = 0;

  task automatic port_lock();
    int ticket;
    ticket = port_next;
    port_next++;
    while (port_serving != ticket) begin
      @(port_serving);
    end
  endtask

  task automatic port_unlock();
    port_serving++;
  endtask

  task automatic reg_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic completed);
    command_write = write;
    command_address = address;
    command_data = data;
    command_posted++;
    wait (command_finished == command_posted);
    read_data = command_read;
    completed = command_completed;
  endtask

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic completed);
    port_lock();
    reg_transfer(write, address, data, read_data, completed);
    port_unlock();
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic completed;
    reg_access(1'b1, address, data, ignored, completed);
    if (!completed) begin
      fail($sformatf("write of %h to address %h not completed", data, address));
    end
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] data);
    logic completed;
    reg_access(1'b0, address, '0, data, completed);
    if (!completed) begin
      fail($sformatf("read of address %h not completed", address));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string label);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: address %h reads %h, expected %h under mask %h", label, address, data, value, mask));
    end
  endtask

  // Software steps
  task automatic write_settings(input int slot);
    reg_write_word(AddrNextDmrs, dmrs_word(slot));
    reg_write_word(AddrNextPtrs, ptrs_word(slot));
    reg_write_word(AddrNextScramble, scramble_word(slot));
    reg_write_word(AddrNextWeights, 32'(weight_set(slot)));
  endtask

  task automatic expect_settings(input int slot);
    reg_expect(AddrNextDmrs, '1, dmrs_word(slot), "NEXT_DMRS");
    reg_expect(AddrNextPtrs, '1, ptrs_word(slot), "NEXT_PTRS");
    reg_expect(AddrNextScramble, '1, scramble_word(slot), "NEXT_SCRAMBLE");
    reg_expect(AddrNextWeights, '1, 32'(weight_set(slot)), "NEXT_WEIGHTS");
  endtask

  task automatic write_weight(input int address, input logic [63:0] value);
    reg_write_word(AddrWeightAddr, 32'(address));
    reg_write_word(AddrWeightLow, value[31:0]);
    reg_write_word(AddrWeightHigh, value[63:32]);
  endtask

  // Only the words the weight bank reads: frequency rows 0 to 8, time rows 16 to 29
  function automatic logic word_is_read(input int word);
    return word <= 8 || (word >= 16 && word <= 29);
  endfunction

  task automatic load_weight_set(input int target, input int source);
    for (int word = 0; word < 32; word++) begin
      if (word_is_read(word)) begin
        write_weight(32 * target + word, weight_image[32 * source + word]);
      end
    end
  endtask

  task automatic load_slot_sets(input int first_slot);
    logic [7:0] loaded;
    loaded = '0;
    for (int slot = first_slot; slot < slot_total; slot++) begin
      if (!loaded[weight_set(slot)]) begin
        load_weight_set(weight_set(slot), weight_set(slot));
        loaded[weight_set(slot)] = 1'b1;
      end
    end
  endtask

  task automatic commit_settings();
    reg_write_word(AddrCommit, 32'h1);
  endtask

  task automatic clear_status(input logic [31:0] bits);
    reg_write_word(AddrStatus, bits);
  endtask

  // A clipping slot between its intake and its last estimate
  function automatic logic clipping_in_flight();
    return expect_count > 0 && slot_intake_done[expect_queue[0]] && slot_clips(expect_queue[0]) > 0;
  endfunction

  task automatic clear_saturated();
    reg_write_word(AddrStatus, EstSaturated);
    if (clipping_in_flight()) begin
      sat_flag_known = 1'b0;
    end else begin
      sat_flag = 1'b0;
      sat_flag_known = 1'b1;
    end
  endtask

  // A load of SAT_COUNT may meet the clear near a slot's end, and the bit is
  // then unknown until est_last is offered.
  task automatic clear_count_new();
    reg_write_word(AddrStatus, SatCountNew);
    if (!count_new_known) begin
      return;
    end
    count_new = 1'b0;
  endtask

  // Bits 6 and 7 are expected as the model has them when the read is issued,
  // or left out while they are unknown. Bit 7 is checked in every read, and
  // bit 6 where the mask holds it. A held read keeps the caller's bit 6.
  task automatic read_status(input logic [31:0] mask, input logic [31:0] value, input logic held,
                             input string label);
    logic [31:0] data;
    logic completed;
    logic [31:0] check_mask;
    logic [31:0] check_value;
    port_lock();
    check_mask = mask | SatCountNew;
    check_value = value & ~SatCountNew;
    if (!held) begin
      check_value &= ~EstSaturated;
      if (sat_flag_known && sat_flag) begin
        check_value |= EstSaturated;
      end
      if (!sat_flag_known) begin
        check_mask &= ~EstSaturated;
      end
    end
    if (count_new_known && count_new) begin
      check_value |= SatCountNew;
    end
    if (!count_new_known) begin
      check_mask &= ~SatCountNew;
    end
    reg_transfer(1'b0, AddrStatus, '0, data, completed);
    port_unlock();
    if (!completed) begin
      fail($sformatf("%s: read of STATUS not completed", label));
    end else if ((data & check_mask) !== (check_value & check_mask)) begin
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", label, data, check_value, check_mask));
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string label);
    read_status(mask, value, 1'b0, label);
  endtask

  task automatic expect_status_held(input logic [31:0] mask, input logic [31:0] value, input string label);
    read_status(mask, value, 1'b1, label);
  endtask

  // No SAT_COUNT load may be near: the sequence reads it between slots, or
  // while the stream is held.
  task automatic expect_sat_count(input string label);
    logic [31:0] data;
    logic completed;
    int expected;
    port_lock();
    expected = sat_count_expected;
    reg_transfer(1'b0, AddrSatCount, '0, data, completed);
    port_unlock();
    if (!completed) begin
      fail($sformatf("%s: read of SAT_COUNT not completed", label));
    end else if (data !== 32'(expected)) begin
      fail($sformatf("%s: SAT_COUNT reads %0d (%h), expected %0d", label, data, data, expected));
    end
  endtask

  task automatic drive_clk_reset(input logic level);
    @(negedge clk);
    #(clk_period_ns / 8.0);
    rst_n = level;
  endtask

  task automatic drive_reg_reset(input logic level);
    @(negedge reg_clk);
    #(RegSkewNs);
    reg_rst_n = level;
  endtask

  task automatic pulse_clk_reset(input int hold);
    drive_clk_reset(1'b0);
    repeat (hold - 1) @(negedge clk);
    drive_clk_reset(1'b1);
  endtask

  task automatic pulse_reg_reset(input int hold);
    drive_reg_reset(1'b0);
    repeat (hold - 1) @(negedge reg_clk);
    drive_reg_reset(1'b1);
  endtask

  // Resets timed from the rise of reg_req
  int clk_pulses_done = 0;
  int reg_pulses_done = 0;

  task automatic clk_reset_after_request(input int delay);
    fork
      begin
        automatic int cycles_left = delay;
        @(posedge reg_req);
        repeat (cycles_left) @(negedge clk);
        pulse_clk_reset(ResetHold);
        clk_pulses_done++;
      end
    join_none
  endtask

  task automatic reg_reset_after_request(input int delay);
    fork
      begin
        automatic int cycles_left = delay;
        @(posedge reg_req);
        repeat (cycles_left) @(negedge reg_clk);
        pulse_reg_reset(10);
        reg_pulses_done++;
      end
    join_none
  endtask

  task automatic wait_clk_running();
    wait (rst_n === 1'b1);
    repeat (5) @(negedge clk);
  endtask

  // Waits on the stream poll at the falling edge of clk. The simulator serves
  // that far more cheaply than a wait on an expression that stays pending for
  // a whole slot.
  task automatic wait_slot_started(input int slot);
    while (slots_started <= slot) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_intake_done(input int slot);
    while (slot_intake_done[slot] !== 1'b1) begin
      @(negedge clk);
    end
    repeat (16) @(negedge clk);
  endtask

  task automatic wait_estimates(input int beats);
    while (expect_count == 0 || est_index < beats) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_stream_empty();
    while (tone_accepted < tone_allowed || expect_count != 0) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
  endtask

  task automatic allow_tones(input int beats);
    if (tone_mode == TonePaced && tone_allowed == 0) begin
      pace_start_ns = $realtime;
    end
    tone_allowed = beats;
  endtask

  // Power-on reset of both domains, then the values every reset leaves
  task automatic power_on();
    fork
      begin
        repeat (15) @(negedge clk);
        drive_clk_reset(1'b1);
      end
      begin
        repeat (9) @(negedge reg_clk);
        drive_reg_reset(1'b1);
      end
    join
    repeat (6) @(negedge clk);
    repeat (5) @(negedge reg_clk);
    reg_expect(AddrId, '1, IdValue, "ID");
    reg_expect(AddrPortStatus, '1, 32'h0, "PORT_STATUS after reset");
    expect_status(StatusFlags, Locked, "STATUS after reset");
    reg_expect(AddrSlotCount, '1, 32'h0, "SLOT_COUNT after reset");
    reg_expect(AddrSatCount, '1, 32'h0, "SAT_COUNT after reset");
  endtask

  task automatic open_stream();
    reg_write_word(AddrControl, 32'h1);
    reg_expect(AddrControl, '1, 32'h1, "CONTROL");
    reg_write_word(AddrUnlock, 32'h1);
    expect_status(StatusFlags, 32'h0, "STATUS after UNLOCK");
  endtask

  task automatic expect_slot_count(input int count);
    reg_expect(AddrSlotCount, 32'hffff, 32'(count), "SLOT_COUNT");
  endtask

  // A parked check counts as done until it is released.
  task automatic wait_slot_checks();
    while (sat_checks_done != sat_checks_due && !count_check_parked) begin
      @(negedge clk);
    end
  endtask

  task automatic release_count_check();
    count_clear_held = 1'b0;
    @(negedge clk);
    wait_slot_checks();
  endtask

  task automatic expect_done(input int count);
    wait_stream_empty();
    wait_slot_checks();
    if (slots_done != count) begin
      fail($sformatf("%0d slots sent their estimates, expected %0d", slots_done, count));
    end
    expect_status(StatusFlags | SlotBusy, 32'h0, "STATUS at the end");
  endtask

  // Runs
  task automatic run_plain();
    int normal;
    power_on();
    open_stream();
    load_slot_sets(0);
    normal = 0;
    for (int slot = 0; slot < slot_total; slot++) begin
      write_settings(slot);
      commit_settings();
      if (slot == 0) begin
        allow_tones(tone_total);
      end
      wait_slot_started(slot);
      if (kind_table[slot] == 0) begin
        normal++;
      end
    end
    expect_slot_count(slot_total);
    expect_done(normal);
    if (test_name == "workload") begin
      $display("FIGURE slot_cycles %0d", slot_cycles_worst);
    end
    if (est_sweeps) begin
      $display("receiver held %0d times for %0d cycles ahead of a sweep boundary", sweep_holds, SweepHoldCycles);
      if (sweep_holds != (SlotSweeps - 1) * normal) begin
        fail($sformatf("%0d holds ahead of sweep boundaries, expected %0d", sweep_holds, (SlotSweeps - 1) * normal));
      end
    end
    if (tone_mode == TonePaced) begin
      $display("paced source: largest backlog %0d beats (limit %0d), tone_ready low for at most %0d cycles (limit %0d)",
               backlog_worst, hold_beat_limit, ready_low_worst, HoldCycleLimit);
      if (backlog_worst > hold_beat_limit) begin
        fail($sformatf("demapper had to hold %0d beats, limit %0d", backlog_worst, hold_beat_limit));
      end
      if (ready_low_worst > HoldCycleLimit) begin
        fail($sformatf("tone_ready low for %0d cycles, limit %0d", ready_low_worst, HoldCycleLimit));
      end
      if (ready_low_worst == 0) begin
        fail("paced source never met a low tone_ready");
      end
    end
  endtask

  task automatic run_framing();
    int normal;
    power_on();
    open_stream();
    load_slot_sets(0);
    normal = 0;
    for (int slot = 0; slot < slot_total; slot++) begin
      write_settings(slot);
      commit_settings();
      if (slot == 0) begin
        allow_tones(tone_total);
        wait_slot_started(0);
        reg_write_word(AddrControl, 32'h0);
      end
      if (slot > 0 && kind_table[slot - 1] != 0) begin
        wait_intake_done(slot - 1);
        expect_status(FramingError, FramingError, $sformatf("FRAMING_ERROR after slot %0d", slot - 1));
        expect_sat_count($sformatf("SAT_COUNT after dropped slot %0d", slot - 1));
        clear_status(FramingError);
        expect_status(FramingError, 32'h0, "FRAMING_ERROR cleared");
      end
      wait_slot_started(slot);
      if (kind_table[slot] == 0) begin
        normal++;
      end
    end
    if (kind_table[slot_total - 1] != 0) begin
      wait_intake_done(slot_total - 1);
      expect_status(FramingError, FramingError, "FRAMING_ERROR after the last slot");
      clear_status(FramingError);
    end
    expect_slot_count(slot_total);
    expect_done(normal);
  endtask

  task automatic run_settings();
    logic [7:0] loaded;
    logic [31:0] data;
    int running_set;

    power_on();

    // Commit while locked
    write_settings(0);
    commit_settings();
    expect_status(StatusFlags, Locked | CommitError, "commit while LOCKED");
    clear_status(32'h0);
    expect_status(StatusFlags, Locked | CommitError, "STATUS write of zero");
    clear_status(CommitError);
    expect_status(StatusFlags, Locked, "COMMIT_ERROR cleared");
    reg_write_word(AddrSlotCount, 32'hffff);
    reg_write_word(AddrId, 32'h0);
    reg_expect(AddrId, '1, IdValue, "ID after a write");
    expect_slot_count(0);
    reg_write_word(AddrSatCount, 32'hffff_ffff);
    expect_sat_count("SAT_COUNT after a write");
    clear_saturated();
    expect_status(StatusFlags, Locked, "STATUS after a clear of EST_SATURATED while it is clear");
    open_stream();

    // Register fields and unlisted addresses
    reg_write_word(AddrNextDmrs, 32'hffff_ffff);
    reg_expect(AddrNextDmrs, '1, 32'h0000_0f0f, "NEXT_DMRS fields");
    reg_write_word(AddrNextPtrs, 32'hffff_ffff);
    reg_expect(AddrNextPtrs, '1, 32'h0000_0007, "NEXT_PTRS fields");
    reg_write_word(AddrNextScramble, 32'hffff_ffff);
    reg_expect(AddrNextScramble, '1, 32'h007f_ffff, "NEXT_SCRAMBLE fields");
    reg_write_word(AddrNextWeights, 32'hffff_ffff);
    reg_expect(AddrNextWeights, '1, 32'h0000_0007, "NEXT_WEIGHTS fields");
    reg_write_word(AddrWeightAddr, 32'hffff_ffff);
    reg_expect(AddrWeightAddr, '1, 32'h0000_00ff, "WEIGHT_ADDR fields");
    reg_write_word(AddrWeightLow, 32'h89ab_cdef);
    reg_expect(AddrWeightLow, '1, 32'h89ab_cdef, "WEIGHT_LOW");
    reg_write_word(AddrUnlisted, 32'hffff_ffff);
    reg_expect(AddrUnlisted, '1, 32'h0, "unlisted address");
    reg_expect(AddrUnlock, '1, 32'h0, "UNLOCK reads zero");

    // Out-of-range settings, nothing pending
    write_settings(0);
    reg_write_word(AddrNextDmrs, 32'h0000_0505);
    commit_settings();
    expect_status(StatusFlags, CommitError, "commit with d0 = d1");
    clear_status(CommitError);
    reg_write_word(AddrNextDmrs, 32'h0000_0e02);
    commit_settings();
    expect_status(StatusFlags, CommitError, "commit with d1 = 14");
    clear_status(CommitError);
    reg_write_word(AddrNextDmrs, dmrs_word(0));
    reg_write_word(AddrNextPtrs, 32'h6);
    commit_settings();
    expect_status(StatusFlags, CommitError, "commit with offset 6");
    clear_status(CommitError);
    reg_write_word(AddrNextPtrs, ptrs_word(0));
    reg_write_word(AddrNextScramble, {9'b0, 7'd80, 16'h0});
    commit_settings();
    expect_status(StatusFlags, CommitError, "commit with ns = 80");
    clear_status(CommitError);
    expect_status(StatusFlags, 32'h0, "STATUS after the refused commits");

    // Weight set of the first slot now, the others during slots
    loaded = '0;
    load_weight_set(weight_set(0), weight_set(0));
    loaded[weight_set(0)] = 1'b1;

    // A later commit replaces a pending one
    write_settings(slot_total - 1);
    commit_settings();
    expect_status(StatusFlags, CommitPending, "first commit pending");
    write_settings(0);
    commit_settings();
    expect_status(StatusFlags, CommitPending, "second commit pending");

    // Next settings written across the slot start
    reg_write_word(AddrNextDmrs, dmrs_word(1));
    allow_tones(slot_first[1]);
    reg_write_word(AddrNextPtrs, ptrs_word(1));
    reg_write_word(AddrNextScramble, scramble_word(1));
    reg_write_word(AddrNextWeights, 32'(weight_set(1)));
    wait_slot_started(0);
    expect_slot_count(1);
    expect_status(StatusFlags | SlotBusy, SlotBusy, "STATUS in slot 0");

    // Weights into unused sets during the slot
    running_set = weight_set(0);
    for (int slot = 1; slot < slot_total; slot++) begin
      if (!loaded[weight_set(slot)]) begin
        load_weight_set(weight_set(slot), weight_set(slot));
        loaded[weight_set(slot)] = 1'b1;
      end
    end
    expect_status(WeightError, 32'h0, "weights into unused sets");

    // Weight write into the running set is dropped
    write_weight(32 * running_set + 3, ~weight_image[32 * running_set + 3]);
    expect_status(WeightError, WeightError, "weight write into the running set");
    clear_status(WeightError);
    expect_status(WeightError, 32'h0, "WEIGHT_ERROR cleared");

    // Later slots
    for (int slot = 1; slot < slot_total; slot++) begin
      if (slot > 1) begin
        write_settings(slot);
      end
      commit_settings();
      expect_status(CommitPending | CommitError, CommitPending, $sformatf("commit for slot %0d", slot));
      expect_settings(slot);
      if (slot + 1 < slot_total) begin
        write_settings(slot + 1);
      end

      // Dropped weight write timed against the weight bank load of the new slot
      reg_write_word(AddrWeightAddr, 32'(32 * weight_set(slot) + 16));
      reg_write_word(AddrWeightLow, ~weight_image[32 * weight_set(slot) + 16][31:0]);
      allow_tones(slot_first[slot + 1]);
      wait_slot_started(slot);
      reg_write_word(AddrWeightHigh, ~weight_image[32 * weight_set(slot) + 16][63:32]);
      expect_status(WeightError, WeightError, $sformatf("weight write at the start of slot %0d", slot));
      clear_status(WeightError);
      expect_slot_count(slot + 1);
      expect_status(CommitPending, 32'h0, $sformatf("commit taken by slot %0d", slot));
    end
    expect_done(slot_total);
    expect_slot_count(slot_total);
  endtask

  task automatic run_reset_intake();
    logic [31:0] data;
    logic completed;
    int delays [4] = '{1, 4, 8, 14};
    int pulses;

    power_on();

    // Reads in flight across clk resets
    foreach (delays[index]) begin
      pulses = clk_pulses_done + 1;
      clk_reset_after_request(delays[index]);
      reg_read_word(AddrStatus, data);
      if ((data & StatusFlags) !== Locked) begin
        fail($sformatf("STATUS read across a clk reset %0d cycles after the request returned %h",
                       delays[index], data));
      end
      wait (clk_pulses_done == pulses);
      wait_clk_running();
    end

    // Core reset seen from the port, and a request that waits for it
    drive_clk_reset(1'b0);
    repeat (6) @(negedge reg_clk);
    reg_expect(AddrPortStatus, '1, 32'h1, "PORT_STATUS during clk reset");
    fork
      begin
        repeat (ResetHold) @(negedge clk);
        drive_clk_reset(1'b1);
      end
    join_none
    reg_expect(AddrSlotCount, '1, 32'h0, "SLOT_COUNT read waiting for clk reset");
    repeat (4) @(negedge reg_clk);
    reg_expect(AddrPortStatus, '1, 32'h0, "PORT_STATUS after clk reset");

    // First slot, cut in its intake with a commit in flight
    open_stream();
    load_slot_sets(0);
    write_settings(0);
    commit_settings();
    allow_tones(tone_total);
    wait_slot_started(0);
    write_settings(1);
    wait (tone_accepted >= slot_first[0] + 1200);
    clk_reset_after_request(2);
    commit_settings();
    expect_status(StatusFlags, Locked | CommitError, "commit across a clk reset");
    expect_slot_count(0);
    clear_status(CommitError);

    // Second slot after UNLOCK and a reload
    reg_write_word(AddrUnlock, 32'h1);
    write_settings(1);
    commit_settings();
    wait_slot_started(1);
    expect_slot_count(1);
    expect_done(1);
    if (slots_abandoned != 1) begin
      fail($sformatf("%0d slots abandoned by the reset, expected 1", slots_abandoned));
    end
  endtask

  task automatic run_reset_output();
    power_on();
    open_stream();
    load_slot_sets(0);
    write_settings(0);
    commit_settings();
    allow_tones(slot_first[1]);
    wait_slot_started(0);
    wait_estimates(5000);

    // Reset in the output pass, with an ALIGNED write waiting for its end
    fork
      pulse_clk_reset(ResetHold);
    join_none
    wait (rst_n === 1'b0);
    repeat (4) @(negedge clk);
    reg_write_word(AddrControl, 32'h1);
    if (slots_abandoned != 1) begin
      fail("output of slot 0 not cut by the reset");
    end
    expect_status(StatusFlags, Locked, "STATUS after clk reset");
    expect_slot_count(0);
    reg_expect(AddrControl, '1, 32'h1, "CONTROL after clk reset");

    reg_write_word(AddrUnlock, 32'h1);
    write_settings(1);
    commit_settings();
    allow_tones(tone_total);
    wait_slot_started(1);
    expect_slot_count(1);
    expect_done(1);
  endtask

  // One reg_clk reset cut into a transfer, then an access in the first cycle after it
  task automatic cut_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input int delay);
    logic [31:0] read_data;
    logic completed;
    int pulses;
    pulses = reg_pulses_done + 1;
    reg_reset_after_request(delay);
    reg_access(write, address, data, read_data, completed);
    wait (reg_pulses_done == pulses);
    repeat (3) @(negedge reg_clk);
    reg_expect(AddrPortStatus, '1, 32'h0, "PORT_STATUS in the first cycle after reg_clk reset");
  endtask

  // A reg_clk reset while clk stands still with the acknowledge level high. The
  // reset must clear the port's copy of that level, so an ID read raised as the
  // reset ends is answered on the reg_clk side before clk runs again. The read
  // is raised before the port leaves reset, because once the port has synchronized
  // the stale level again every access waits for clk.
  task automatic cut_stopped_acknowledge(input int slots);
    logic [31:0] data;
    logic completed;
    int waited;

    fork
      begin
        @(posedge reg_ack);
        clk_stopped = 1'b1;
      end
    join_none
    reg_read_word(AddrSlotCount, data);
    if (!clk_stopped || data[15:0] !== 16'(slots)) begin
      fail($sformatf("SLOT_COUNT read before the clk stop returned %h", data));
    end
    pulse_reg_reset(10);

    fork
      begin
        reg_access(1'b0, AddrId, '0, data, completed);
      end
      begin
        waited = 0;
        while (reg_ack !== 1'b1 && waited < 12) begin
          @(negedge reg_clk);
          waited++;
        end
        if (reg_ack !== 1'b1) begin
          fail("ID read after a reg_clk reset waits for the stopped clk");
        end
        clk_stopped = 1'b0;
      end
    join
    if (!completed || data !== IdValue) begin
      fail($sformatf("ID read after a reg_clk reset with clk stopped returned %h", data));
    end
    reg_expect(AddrPortStatus, '1, 32'h0, "PORT_STATUS after the clk stop");
    expect_slot_count(slots);
  endtask

  task automatic run_reset_reg();
    int source;
    int target;
    int word;
    int cuts;
    logic [63:0] value;

    power_on();
    open_stream();
    load_slot_sets(0);
    write_settings(0);
    commit_settings();
    allow_tones(tone_total);
    wait_slot_started(0);

    // Copy the first slot's set into another set for the second slot
    source = weight_set(0);
    target = (source == 0) ? 1 : 0;
    write_settings(1);
    reg_write_word(AddrNextWeights, 32'(target));
    cuts = 0;
    for (word = 0; word < 32; word++) begin
      if (word_is_read(word)) begin
        value = weight_image[32 * source + word];
        if (word == 5 || word == 20 || word == 29) begin
          reg_write_word(AddrWeightAddr, 32'(32 * target + word));
          reg_write_word(AddrWeightLow, value[31:0]);
          cut_transfer(1'b1, AddrWeightHigh, value[63:32], 1 + 2 * cuts);
          cuts++;
        end
        write_weight(32 * target + word, value);
      end
    end

    // Cut reads and settings writes
    cut_transfer(1'b0, AddrNextDmrs, '0, 1);
    cut_transfer(1'b1, AddrNextScramble, scramble_word(1), 3);
    cut_transfer(1'b0, AddrStatus, '0, 5);
    cut_stopped_acknowledge(1);
    reg_write_word(AddrNextScramble, scramble_word(1));
    reg_expect(AddrNextDmrs, '1, dmrs_word(1), "NEXT_DMRS after reg_clk resets");
    reg_expect(AddrNextScramble, '1, scramble_word(1), "NEXT_SCRAMBLE after reg_clk resets");
    reg_expect(AddrNextWeights, '1, 32'(target), "NEXT_WEIGHTS after reg_clk resets");
    expect_status(StatusFlags, 32'h0, "STATUS after reg_clk resets");
    if (slots_abandoned != 0 || expect_count == 0) begin
      fail("slot 0 did not survive the reg_clk resets");
    end
    commit_settings();
    wait_slot_started(1);
    expect_slot_count(2);
    expect_done(2);
  endtask

  // Further phases on another case
  // The stream must be empty. The case's weight sets are loaded, and its slots
  // from the first one named are then sent one at a time.
  task automatic switch_case(input string name, input int first, output logic loaded);
    int errors;
    wait_stream_empty();
    wait_slot_checks();
    errors = error_count;
    case_name = name;
    load_case();
    loaded = error_count == errors && first < slot_total;
    if (!loaded) begin
      fail($sformatf("case %s not taken up from slot %0d", name, first));
      return;
    end
    foreach (slot_intake_done[index]) slot_intake_done[index] = 1'b0;
    tone_slot = first;
    tone_accepted = slot_first[first];
    tone_allowed = slot_first[first];
    slots_started = first;
    slots_done = 0;
    load_slot_sets(first);
  endtask

  task automatic send_slot(input int slot);
    write_settings(slot);
    commit_settings();
    allow_tones(slot_first[slot + 1]);
    wait_slot_started(slot);
  endtask

  task automatic expect_dropped(input int slot);
    wait_intake_done(slot);
    expect_status(FramingError | EstSaturated, FramingError, $sformatf("STATUS after dropped slot %0d", slot));
    expect_sat_count($sformatf("SAT_COUNT after dropped slot %0d", slot));
    clear_status(FramingError);
  endtask

  // A clear inside a stretch of beats that each clip a value meets further
  // clipped values, so EST_SATURATED must read 1 after it.
  task automatic clear_in_stretch(input int slot);
    int first;
    int last;
    int cleared;
    first = stretch_first(slot) + StretchMargin;
    last = stretch_first(slot) + stretch_beats(slot) - StretchMargin;
    if (last - first < 2 * StretchMargin) begin
      fail($sformatf("slot %0d clips a value in only %0d beats in a row", slot, stretch_beats(slot)));
      return;
    end
    while (expect_count == 0 || est_index < first) begin
      @(negedge clk);
    end
    cleared = est_index;
    reg_write_word(AddrStatus, EstSaturated);
    expect_status_held(EstSaturated, EstSaturated,
                       $sformatf("EST_SATURATED after a clear among the clipped values of slot %0d", slot));
    if (expect_count == 0 || est_index >= last) begin
      fail($sformatf("clear of EST_SATURATED and its read not inside beats %0d to %0d of slot %0d", first, last, slot));
    end
    $display("slot %0d: EST_SATURATED cleared at beat %0d reads 1 at beat %0d", slot, cleared, est_index);
  endtask

  // fullscale, then slots 0, 1, 2 and 4 of the saturation case. SAT_COUNT
  // ignores writes, and neither it nor the two flags see a reg_clk reset,
  // which meets SAT_COUNT_NEW set by the fullscale slot. Slot 0 holds values
  // at both limits and the ties around them, slot 1 is dropped with bit 7 set
  // by slot 0, a clear in slot 2 meets clipped values, and slot 4 clips the
  // most values of any slot, above 2^17.
  task automatic saturation_limits();
    logic loaded;
    reg_write_word(AddrSatCount, 32'h0);
    expect_sat_count("SAT_COUNT after a write");
    pulse_reg_reset(10);
    repeat (5) @(negedge reg_clk);
    expect_sat_count("SAT_COUNT after a reg_clk reset");
    expect_status(StatusFlags, 32'h0, "STATUS after a reg_clk reset");
    release_count_check();
    clear_saturated();
    expect_status(StatusFlags, 32'h0, "STATUS after EST_SATURATED is cleared");

    switch_case(SaturationCase, 0, loaded);
    if (!loaded) begin
      return;
    end
    count_clear_held = 1'b1;
    send_slot(0);
    wait_stream_empty();
    wait_slot_checks();
    clear_saturated();
    expect_status(StatusFlags | SlotBusy, 32'h0, "STATUS after slot 0 and a clear");

    send_slot(1);
    expect_dropped(1);
    release_count_check();

    send_slot(2);
    clear_in_stretch(2);
    expect_done(2);
    clear_saturated();
    expect_status(StatusFlags | SlotBusy, 32'h0, "STATUS after slot 2 and a clear");

    // slot 3 is left out, so slot 4's tones follow slot 2's
    switch_case(SaturationCase, 4, loaded);
    if (!loaded) begin
      return;
    end
    send_slot(4);
    expect_done(1);
    expect_sat_count("SAT_COUNT after slot 4");
    expect_slot_count(slots_since_reset);
  endtask

  // The resets case, then the saturation case. Slot 0 loads SAT_COUNT, slot 1
  // is dropped, a clk reset cuts slot 2 in its output, and slot 3 must then
  // give its own count. Slot 3 clips only Q values of layer 1, and after the
  // reset nothing else sets EST_SATURATED. Slot 0's check is parked, so
  // SAT_COUNT_NEW stays set through the dropped slot until the reset.
  task automatic saturation_reset();
    logic loaded;
    switch_case(SaturationCase, 0, loaded);
    if (!loaded) begin
      return;
    end
    count_clear_held = 1'b1;
    send_slot(0);
    wait_stream_empty();
    wait_slot_checks();
    send_slot(1);
    expect_dropped(1);

    send_slot(2);
    wait_estimates(ResetBeat);
    fork
      pulse_clk_reset(ResetHold);
    join_none
    wait (rst_n === 1'b0);
    repeat (4) @(negedge clk);
    reg_write_word(AddrControl, 32'h1);
    if (slots_abandoned != 2) begin
      fail("output of slot 2 not cut by the reset");
    end
    expect_sat_count("SAT_COUNT after a clk reset in a clipping slot");
    expect_status(StatusFlags, Locked, "STATUS after a clk reset in a clipping slot");
    expect_slot_count(0);
    release_count_check();

    reg_write_word(AddrUnlock, 32'h1);
    send_slot(3);
    expect_slot_count(1);
    expect_done(2);
  endtask

  // Slots 2 and 3 of the saturation case, with est_ready held before each
  // last estimate is rounded and again while est_last is offered.
  task automatic saturation_stalls();
    logic loaded;
    int previous;
    switch_case(SaturationCase, 2, loaded);
    if (!loaded) begin
      return;
    end
    for (int slot = 2; slot < 4; slot++) begin
      end_hold_stage = 1;
      send_slot(slot);
      while (end_hold_stage != 2) begin
        @(negedge clk);
      end
      repeat (EndHoldCycles) @(negedge clk);
      previous = sat_count_expected;
      expect_sat_count($sformatf("SAT_COUNT with slot %0d held %0d beats before its end", slot, EndHoldLead));
      end_hold_stage = 3;
      while (end_hold_stage != 4) begin
        @(negedge clk);
      end
      repeat (EndHoldCycles) @(negedge clk);
      reg_expect(AddrSatCount, '1, 32'(slot_clips(slot)), $sformatf("SAT_COUNT with est_last of slot %0d held", slot));
      expect_status_held(EstSaturated, EstSaturated, $sformatf("EST_SATURATED with est_last of slot %0d held", slot));
      $display("slot %0d: SAT_COUNT %0d while %0d beats were left, %0d with est_last held", slot,
               previous, EndHoldLead, slot_clips(slot));
      end_hold_stage = 0;
      wait_stream_empty();
    end
    expect_done(2);
  endtask

  // Watchdog, extended by every case a run loads
  initial begin
    longint limit;
    wait (case_loaded);
    forever begin
      limit = (tone_mode == TonePaced) ? 150000 * watchdog_slots + 150000
                                       : 2 * longint'(SlotCyclesPlanned) * watchdog_slots + 120000;
      if (cycle >= limit) begin
        break;
      end
      repeat (limit - cycle) @(negedge clk);
    end
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
    finish_run();
  end

  // After every slot, once est_last is taken, software's order: STATUS, a
  // clear of bit 7, SAT_COUNT, and STATUS again. The first read finds bit 7
  // set by the load and the last one finds it clear. A check parked by the
  // sequence stops after its first read, so that bit 7 stays set for a
  // dropped slot or a reset, and then expects the count that is left.
  initial begin
    int slot;
    int resets;
    int expected;
    logic parked;
    logic loaded;
    logic [31:0] data;
    logic completed;
    forever begin
      while (sat_checks_due == sat_checks_done) begin
        @(slot_ended);
      end
      slot = sat_check_queue.pop_front();
      resets = check_resets.pop_front();
      loaded = count_new;
      expect_status(EstSaturated, 32'h0, $sformatf("EST_SATURATED and SAT_COUNT_NEW after slot %0d", slot));

      parked = count_clear_held;
      if (parked) begin
        count_check_parked = 1'b1;
        wait (!count_clear_held);
        count_check_parked = 1'b0;
      end
      clear_count_new();
      expected = (parked && clk_resets != resets) ? 0 : slot_clips(slot);
      port_lock();
      reg_transfer(1'b0, AddrSatCount, '0, data, completed);
      port_unlock();
      if (!completed || (!parked && clk_resets != resets)) begin
        fail($sformatf("SAT_COUNT after slot %0d not read before the next clk reset", slot));
      end else if (data !== 32'(expected)) begin
        fail($sformatf("SAT_COUNT after slot %0d reads %0d (%h), the model counts %0d clipped values%s",
                       slot, data, data, expected, expected != slot_clips(slot) ? " after a clk reset" : ""));
      end
      if (!sat_flag_known) begin
        fail($sformatf("EST_SATURATED after slot %0d not read before the next slot's intake ended", slot));
      end
      expect_status(EstSaturated, 32'h0, $sformatf("SAT_COUNT_NEW cleared after slot %0d", slot));
      $display("slot %0d: SAT_COUNT %0d, EST_SATURATED %b, SAT_COUNT_NEW %b before its clear%s", slot, data,
               sat_flag, loaded, parked ? ", check parked" : "");
      sat_checks_done++;
    end
  end

  // Aimed accesses of the stalls run, once the receiver has stopped. A post
  // after a reg_clk falling edge raises reg_req RegSkewNs after the next one, the
  // port registers it at the rising edge after that and passes it on a reg_clk
  // period later. Later posts are tried until that edge keeps AimMarginPs from
  // every clk edge and the beat's edge still lies ahead.
  initial begin
    int trial;
    int slot;
    int previous;
    int delay;
    int expected;
    longint start_ps;
    longint pass_ps;
    longint request_ps;
    longint after_ps;
    longint remainder_ps;
    longint access;
    longint posedge_cycle;
    longint posedge_ps;
    logic [31:0] data;
    logic completed;
    forever begin
      wait (aim_stage == 1);
      trial = aim_done;
      slot = expect_queue[0];
      previous = sat_count_expected;
      repeat (AimSettle) @(negedge clk);
      port_lock();
      repeat (4) @(negedge reg_clk);

      @(negedge reg_clk);
      #(RegSkewNs / 2.0);
      start_ps = reg_fall_ps;
      posedge_cycle = longint'(clk_rise[1]);
      posedge_ps = longint'(clk_rise[0]);
      delay = 0;
      forever begin
        pass_ps = start_ps + longint'(RegPeriodNs * 1000.0) * (delay + 2) + longint'(RegPeriodNs * 500.0);
        after_ps = pass_ps - posedge_ps;
        remainder_ps = after_ps % period_ps;
        access = posedge_cycle + after_ps / period_ps + 1 + AccessEdges;
        aim_release = access - LoadEdges + AimOffset[trial];
        if (remainder_ps >= AimMarginPs && period_ps - remainder_ps >= AimMarginPs && aim_release > cycle + 2) begin
          break;
        end
        delay++;
      end
      aim_stage = 2;
      repeat (delay) @(negedge reg_clk);
      fork
        begin
          @(posedge reg_req);
          request_ps = reg_fall_ps;
        end
      join_none
      if (AimWrite[trial]) begin
        reg_transfer(1'b1, AddrStatus, SatCountNew, data, completed);
        reg_transfer(1'b0, AddrStatus, '0, data, completed);
        expected = (AimOffset[trial] == 0) ? 1 : 0;
      end else begin
        reg_transfer(1'b0, AddrSatCount, '0, data, completed);
        expected = (AimOffset[trial] == 0) ? previous : slot_clips(slot);
      end
      port_unlock();

      if (request_ps != start_ps + longint'(RegPeriodNs * 1000.0) * (delay + 1)) begin
        fail($sformatf("aimed request of slot %0d raised after the reg_clk edge at %0d ps, not as planned", slot, request_ps));
      end
      if (cycle <= aim_release || !completed) begin
        fail($sformatf("aimed access of slot %0d not completed after its beat", slot));
      end else if (AimWrite[trial] && data[7] !== 1'(expected)) begin
        fail($sformatf("slot %0d: SAT_COUNT_NEW reads %b after a clear %0d cycles %s the load, expected %0d",
                       slot, data[7], -AimOffset[trial], AimOffset[trial] == 0 ? "from" : "after", expected));
      end else if (!AimWrite[trial] && data !== 32'(expected)) begin
        fail($sformatf("slot %0d: SAT_COUNT read %0d cycles %s the load returns %0d, expected %0d, so the aim is off",
                       slot, -AimOffset[trial], AimOffset[trial] == 0 ? "from" : "after", data, expected));
      end
      $display("slot %0d: %s served %0d cycle%s after the load's cycle, beat taken at cycle %0d, reads %0d",
               slot, AimWrite[trial] ? "clear of SAT_COUNT_NEW" : "SAT_COUNT read", -AimOffset[trial],
               AimOffset[trial] == -1 ? "" : "s", aim_release, AimWrite[trial] ? data[7] : data);

      count_new = AimWrite[trial] ? 1'(expected) : 1'b1;
      count_new_known = 1'b1;
      count_loaded = 1'b1;
      aim_done++;
      aim_stage = 3;
    end
  end

  // Sequence
  initial begin
    int unsigned seed;
    int hold_symbols;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("errors=%d", error_limit));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    foreach (slot_intake_done[index]) slot_intake_done[index] = 1'b0;
    foreach (slot_start_cycle[index]) slot_start_cycle[index] = 0;

    case (test_name)
      "workload", "stalls", "sweep_stalls", "paced": case_name = "workload";
      "reset_intake", "reset_output", "reset_reg": case_name = "resets";
      default: case_name = test_name;
    endcase
    if (test_name == "stalls" || test_name == "sweep_stalls") begin
      tone_mode = ToneStalls;
      est_random = 1'b1;
      full_rate = 1'b0;
    end
    est_sweeps = test_name == "sweep_stalls";
    if (test_name == "paced") begin
      tone_mode = TonePaced;
      full_rate = 1'b0;
    end
    $display("run %s, seed %0d, clk period %0.3f ns, LANES = %0d", test_name, seed, clk_period_ns, LANES);
    if (LANES != 1 && LANES != 2) begin
      fail($sformatf("LANES is %0d, the design builds at one or two", LANES));
      finish_run();
    end

    // Every symbol that starts while tone_ready is low may have to be held,
    // both DM-RS symbols among them.
    hold_symbols = int'($ceil(HoldCycleLimit * clk_period_ns / SymbolNs));
    hold_beat_limit = 2 * 1584 + (hold_symbols - 2) * 66;

    load_case();
    if (case_loaded) begin
      case (test_name)
        "workload", "sweep_stalls", "paced", "pilots", "phase_ramps": run_plain();
        "stalls": begin
          aim_on = 1'b1;
          run_plain();
          saturation_stalls();
        end
        "fullscale": begin
          count_clear_held = 1'b1;
          run_plain();
          saturation_limits();
        end
        "framing": run_framing();
        "settings": run_settings();
        "reset_intake": run_reset_intake();
        "reset_output": begin
          run_reset_output();
          saturation_reset();
        end
        "reset_reg": run_reset_reg();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
      wait_slot_checks();
      if (sat_checks_done != run_slots_done) begin
        fail($sformatf("SAT_COUNT checked after %0d of %0d slots", sat_checks_done, run_slots_done));
      end
      if (aim_on && aim_done != AimTrials) begin
        fail($sformatf("%0d of %0d aimed accesses made", aim_done, AimTrials));
      end
      if (turnaround_count == 0) begin
        fail("no phase turn-around measured");
      end
      if (!est_random && slots_done > 0 && est_spacing_least != BeatCycles) begin
        fail($sformatf("estimate beats at least %0d cycles apart, expected %0d with LANES = %0d",
                       est_spacing_least, BeatCycles, LANES));
      end
    end
    finish_run();
  end

endmodule

// Edge times in picoseconds for the aimed accesses. The bench's unit is the
// nanosecond, and a simulator may round $realtime to it. The last rising clk
// edge is given as its number and time in one vector, so that a read at that
// edge gets both old or both new. The edge after the bench's falling edge N is
// numbered N.
module chest_tb_edges (
  input  logic             clk,
  input  logic             reg_clk,
  input  longint           cycle,
  output logic [1:0][63:0] rise,
  output longint           period_ps,
  output longint           reg_fall_ps
);
  timeunit 1ps;
  timeprecision 1ps;

  initial begin
    rise = '0;
    period_ps = 0;
    reg_fall_ps = 0;
  end

  always @(posedge clk) begin
    if (rise[0] > 0) begin
      period_ps = longint'($time - rise[0]);
    end
    rise = {64'(cycle), 64'($time)};
  end

  always @(negedge reg_clk) begin
    reg_fall_ps = $time;
  end

endmodule
