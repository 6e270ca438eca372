// Weight stores across a clk reset, checked against tests/cases/weight_reset
`timescale 1ns/1ps

module chest_weight_reset_tb #(
  parameter int LANES = 1
);

  // Case and slot sizes
  localparam int SlotBeats = 3960;
  localparam int SlotEstimates = 44352;
  localparam int CaseSlots = 2;
  localparam int CaseTones = CaseSlots * SlotBeats;
  localparam int CaseEstimates = 3 * SlotEstimates;
  localparam int SlotCycles = (LANES == 1) ? 96240 : 50128;
  localparam int SlotCycleLimit = 132812;
  localparam int RegTimeout = 3000;
  localparam int MismatchLines = 4;

  localparam real ClkPeriodNs = 0.941;
  localparam real ClkHighNs = 0.470;
  localparam real RegPeriodNs = 4.0;
  localparam real RegSkewNs = 0.5;

  // WEIGHT_HIGH writes cut by a clk reset. The pin falls this many clk cycles
  // after reg_req rises and stays low for the hold. The design takes a request
  // on the clk side 11.4 to 12.3 ns after reg_req, so a fall within 10 cycles
  // resets the logic before the write reaches the SRAM. From about 12 cycles
  // on the word is stored before the reset and the write is sometimes
  // acknowledged during it, so neither the old word nor WEIGHT_ERROR could be
  // expected there.
  localparam int FlightTrials = 3;
  localparam int FlightDelay [FlightTrials] = '{2, 6, 10};
  localparam int FlightHold [FlightTrials] = '{10, 15, 20};
  localparam int GapHold = 16;

  // Register map
  localparam logic [11:0] AddrControl = 12'h010;
  localparam logic [11:0] AddrStatus = 12'h011;
  localparam logic [11:0] AddrUnlock = 12'h013;
  localparam logic [11:0] AddrCommit = 12'h014;
  localparam logic [11:0] AddrNextDmrs = 12'h020;
  localparam logic [11:0] AddrNextPtrs = 12'h021;
  localparam logic [11:0] AddrNextScramble = 12'h022;
  localparam logic [11:0] AddrNextWeights = 12'h023;
  localparam logic [11:0] AddrWeightAddr = 12'h040;
  localparam logic [11:0] AddrWeightLow = 12'h041;
  localparam logic [11:0] AddrWeightHigh = 12'h042;

  localparam logic [31:0] WeightError = 32'h02;
  localparam logic [31:0] CommitError = 32'h04;
  localparam logic [31:0] Locked = 32'h08;
  localparam logic [31:0] CommitPending = 32'h10;
  localparam logic [31:0] SlotBusy = 32'h20;
  localparam logic [31:0] ErrorFlags = 32'h07;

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
  logic est_ready = 1'b1;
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
  wire [7:0] scan_out;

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
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #(ClkPeriodNs - ClkHighNs) clk = 1'b1;
      #(ClkHighNs) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(RegPeriodNs / 2.0) reg_clk = ~reg_clk;
    end
  end

  // Case data
  string case_dir = "tests/cases/weight_reset";
  logic [31:0] size_table [0:7];
  logic [39:0] slot_table [0:CaseSlots-1];
  logic [63:0] weight_image [0:255];
  logic [63:0] store_table [0:1];
  logic [64:0] tone_table [0:CaseTones-1];
  logic [48:0] estimate_table [0:CaseEstimates-1];
  logic [7:0] store_address;
  logic [63:0] store_word;
  int target_set;

  // Run state
  longint cycle = 0;
  int error_count = 0;
  logic finished = 1'b0;
  logic stream_on = 1'b0;
  int tone_next = 0;
  int tone_end = 0;
  int est_block = 0;
  int est_index = 0;
  logic est_expected = 1'b0;
  int slot_mismatches = 0;
  longint slot_first_cycle = 0;
  longint slot_last_cycle = 0;
  string slot_label = "";
  string variant = "AB";

  // Reporting
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (error_count == 0) begin
      $display("WEIGHT RESET PASS");
      $finish;
    end else begin
      $display("WEIGHT RESET FAIL, %0d errors", error_count);
      $fatal(1, "weight reset check failed");
    end
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endtask

  task automatic stop(input string message);
    fail(message);
    finish_run();
  endtask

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

  // Only frequency rows 0 to 8 and time rows 16 to 29 are read by the weight bank
  function automatic logic word_is_read(input int word);
    return word <= 8 || (word >= 16 && word <= 29);
  endfunction

  // Case loading
  task automatic load_case(output logic loaded);
    loaded = 1'b0;
    foreach (size_table[index]) size_table[index] = 'x;
    $readmemh({case_dir, "/sizes.hex"}, size_table, 0, 2);
    if (size_table[0] !== CaseSlots || size_table[1] !== CaseTones || size_table[2] !== CaseEstimates) begin
      fail($sformatf("case %s not loaded or of another size: %0d slots, %0d tones, %0d estimates",
                     case_dir, size_table[0], size_table[1], size_table[2]));
      return;
    end
    $readmemh({case_dir, "/slots.hex"}, slot_table);
    $readmemh({case_dir, "/weights.hex"}, weight_image);
    $readmemh({case_dir, "/store.hex"}, store_table);
    $readmemh({case_dir, "/tones.hex"}, tone_table);
    $readmemh({case_dir, "/estimates.hex"}, estimate_table);

    foreach (weight_image[index]) begin
      if ($isunknown(weight_image[index])) begin
        fail($sformatf("weights.hex line %0d unreadable", index + 1));
        return;
      end
    end
    foreach (tone_table[index]) begin
      if ($isunknown(tone_table[index]) || tone_table[index][64] != (index % SlotBeats == SlotBeats - 1)) begin
        fail($sformatf("tones.hex line %0d unreadable or tone_last misplaced", index + 1));
        return;
      end
    end
    foreach (estimate_table[index]) begin
      if ($isunknown(estimate_table[index]) || estimate_table[index][48] != (index % SlotEstimates == SlotEstimates - 1)) begin
        fail($sformatf("estimates.hex line %0d unreadable or est_last misplaced", index + 1));
        return;
      end
    end

    // The store goes to a frequency row of slot 1's set, and slot 0 uses set 0
    store_address = store_table[0][7:0];
    store_word = store_table[1];
    target_set = int'(store_address[7:5]);
    if ($isunknown({store_table[0], store_table[1], slot_table[0], slot_table[1]}) || store_table[0] > 255
        || target_set == 0 || store_address[4:0] > 8 || weight_set(0) != 0 || weight_set(1) != target_set) begin
      fail("store.hex or slots.hex unreadable or not a store into slot 1's set");
      return;
    end
    $display("case %s: store %h at word %0d (set %0d, row %0d), old word %h",
             case_dir, store_word, store_address, target_set, store_address[4:0], weight_image[store_address]);
    loaded = 1'b1;
  endtask

  // Streams
  // Inputs change and beats are booked at the falling edge of clk. A beat
  // passes at the next rising edge when valid and ready are both high there.
  always @(negedge clk) begin
    logic offer;
    cycle = cycle + 1;

    offer = stream_on && tone_next < tone_end;
    tone_valid <= offer;
    if (offer) begin
      tone_data <= tone_table[tone_next][63:0];
      tone_last <= tone_table[tone_next][64];
      if (tone_ready === 1'b1) begin
        if (tone_next % SlotBeats == 0) begin
          slot_first_cycle = cycle + 1;
        end
        tone_next++;
      end
    end

    if (stream_on && $isunknown(est_valid)) begin
      fail("est_valid unknown");
    end
    if (stream_on && est_valid === 1'b1) begin
      book_estimate({est_last, est_data});
    end
  end

  task automatic book_estimate(input logic [48:0] beat);
    int line;
    if (!est_expected) begin
      fail($sformatf("estimate beat %h with no slot running", beat));
      return;
    end
    line = est_block * SlotEstimates + est_index;
    if (beat !== estimate_table[line]) begin
      slot_mismatches++;
      if (slot_mismatches <= MismatchLines) begin
        fail($sformatf("%s: estimate %0d (symbol %0d chain %0d subcarrier %0d) expected last %b layer1 %h layer0 %h, got last %b layer1 %h layer0 %h",
                       slot_label, est_index, est_index / 3168, (est_index / 1584) % 2, est_index % 1584,
                       estimate_table[line][48], estimate_table[line][47:24], estimate_table[line][23:0],
                       beat[48], beat[47:24], beat[23:0]));
      end
    end
    est_index++;
    if (est_index == SlotEstimates) begin
      slot_last_cycle = cycle + 1;
      est_expected = 1'b0;
    end
  endtask

  // Register port master
  real ack_ns = 0.0;

  always @(posedge reg_ack) begin
    ack_ns = $realtime;
  end

  task automatic reg_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    waited = 0;
    while (reg_ack !== 1'b0) begin
      if (waited++ > RegTimeout) begin
        stop($sformatf("register port not idle before address %h", address));
      end
      @(negedge reg_clk);
    end
    #(RegSkewNs);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(negedge reg_clk);
      if (waited++ > RegTimeout) begin
        stop($sformatf("no reg_ack for the %s of address %h", write ? "write" : "read", address));
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    if (write && reg_rdata !== '0) begin
      fail($sformatf("reg_rdata %h after the write of address %h", reg_rdata, address));
    end
    #(RegSkewNs);
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (waited++ > RegTimeout) begin
        stop($sformatf("reg_ack stuck high after address %h", address));
      end
    end
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1'b1, address, data, ignored);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string label);
    logic [31:0] data;
    reg_transfer(1'b0, AddrStatus, '0, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", label, data, value, mask));
    end
  endtask

  task automatic write_weight(input int address, input logic [63:0] value);
    reg_write_word(AddrWeightAddr, 32'(address));
    reg_write_word(AddrWeightLow, value[31:0]);
    reg_write_word(AddrWeightHigh, value[63:32]);
  endtask

  task automatic load_set(input int set);
    for (int word = 0; word < 32; word++) begin
      if (word_is_read(word)) begin
        write_weight(32 * set + word, weight_image[32 * set + word]);
      end
    end
  endtask

  // Resets
  task automatic clk_reset_level(input logic level);
    @(negedge clk);
    #(ClkPeriodNs / 8.0);
    rst_n = level;
  endtask

  task automatic reg_reset_level(input logic level);
    @(negedge reg_clk);
    #(RegSkewNs);
    reg_rst_n = level;
  endtask

  task automatic pulse_clk_reset(input int hold);
    clk_reset_level(1'b0);
    repeat (hold - 1) @(negedge clk);
    clk_reset_level(1'b1);
  endtask

  // Both domains reset with their clocks running, then the values a reset leaves
  task automatic power_on();
    stream_on = 1'b0;
    est_expected = 1'b0;
    tone_next = 0;
    tone_end = 0;
    fork
      begin
        clk_reset_level(1'b0);
        repeat (15) @(negedge clk);
        clk_reset_level(1'b1);
      end
      begin
        reg_reset_level(1'b0);
        repeat (9) @(negedge reg_clk);
        reg_reset_level(1'b1);
      end
    join
    repeat (8) @(negedge clk);
    repeat (6) @(negedge reg_clk);
    stream_on = 1'b1;
    expect_status(ErrorFlags | Locked | CommitPending | SlotBusy, Locked, "after power-on");
  endtask

  // A WEIGHT_HIGH write with rst_n pulsed while it is in flight. The transfer
  // must still be open at the fall, and its acknowledge must come after the rise.
  task automatic high_across_reset(input int delay, input int hold, input string label);
    logic [31:0] ignored;
    logic open_at_fall;
    real request_ns;
    real fall_ns;
    real rise_ns;
    open_at_fall = 1'b0;
    fork
      begin
        @(posedge reg_req);
        request_ns = $realtime;
        repeat (delay) @(negedge clk);
        #(ClkPeriodNs / 8.0);
        open_at_fall = reg_req === 1'b1 && reg_ack === 1'b0;
        rst_n = 1'b0;
        fall_ns = $realtime;
        repeat (hold - 1) @(negedge clk);
        clk_reset_level(1'b1);
        rise_ns = $realtime;
      end
      reg_transfer(1'b1, AddrWeightHigh, store_word[63:32], ignored);
    join
    if (!open_at_fall) begin
      fail($sformatf("%s: the WEIGHT_HIGH transfer was not open when rst_n fell", label));
    end
    if (ack_ns <= rise_ns) begin
      fail($sformatf("%s: WEIGHT_HIGH acknowledged at %0.3f ns, before rst_n rose at %0.3f ns", label, ack_ns, rise_ns));
    end
    $display("%s: rst_n fell %0.3f ns after reg_req for %0d cycles, reg_ack rose %0.3f ns after rst_n",
             label, fall_ns - request_ns, hold, ack_ns - rise_ns);
  endtask

  // The refused store is flagged, and the flag clears
  task automatic expect_refused(input string label);
    expect_status(WeightError | Locked, WeightError | Locked, {label, ": WEIGHT_ERROR after the WEIGHT_HIGH write"});
    reg_write_word(AddrStatus, WeightError);
    expect_status(WeightError, 32'h0, {label, ": WEIGHT_ERROR after its clear"});
  endtask

  // One slot: settings, commit, tones, and its estimates against one block of estimates.hex
  task automatic run_slot(input int slot, input int block, input string label);
    longint deadline;
    reg_write_word(AddrNextDmrs, dmrs_word(slot));
    reg_write_word(AddrNextPtrs, ptrs_word(slot));
    reg_write_word(AddrNextScramble, scramble_word(slot));
    reg_write_word(AddrNextWeights, 32'(weight_set(slot)));
    reg_write_word(AddrCommit, 32'h1);
    reg_write_word(AddrControl, 32'h1);
    expect_status(ErrorFlags | Locked | CommitPending, CommitPending, {label, ": after its commit"});

    slot_label = label;
    slot_mismatches = 0;
    est_block = block;
    est_index = 0;
    est_expected = 1'b1;
    @(negedge clk);
    tone_next = slot * SlotBeats;
    tone_end = tone_next + SlotBeats;
    deadline = cycle + SlotCycleLimit + 10000;
    while (est_expected && cycle < deadline) begin
      @(negedge clk);
    end
    if (est_expected) begin
      stop($sformatf("%s: %0d of %0d tones taken and %0d estimates after %0d cycles", label,
                     tone_next - slot * SlotBeats, SlotBeats, est_index, SlotCycleLimit + 10000));
    end
    if (slot_mismatches > 0) begin
      fail($sformatf("%s: %0d of %0d estimate beats differ from estimates.hex block %0d",
                     label, slot_mismatches, SlotEstimates, block));
    end
    if (slot_last_cycle - slot_first_cycle != SlotCycles) begin
      fail($sformatf("%s: last estimate %0d cycles after the first tone, %0d expected with LANES = %0d",
                     label, slot_last_cycle - slot_first_cycle, SlotCycles, LANES));
    end
    $display("%s: %0d estimate beats, %0d differ, last one %0d cycles after the first tone",
             label, SlotEstimates, slot_mismatches, slot_last_cycle - slot_first_cycle);
    repeat (100) @(negedge clk);
    expect_status(ErrorFlags | SlotBusy | CommitPending, 32'h0, {label, ": after its last estimate"});
  endtask

  // One variant: A cuts the WEIGHT_HIGH transfer, B resets between WEIGHT_LOW and WEIGHT_HIGH
  task automatic run_variant(input string name);
    string label;
    power_on();
    reg_write_word(AddrUnlock, 32'h1);
    load_set(0);
    load_set(target_set);
    expect_status(ErrorFlags | Locked, 32'h0, $sformatf("variant %s: after the weight load", name));

    if (name == "A") begin
      for (int trial = 0; trial < FlightTrials; trial++) begin
        label = $sformatf("variant A, rst_n %0d cycles after reg_req", FlightDelay[trial]);
        reg_write_word(AddrWeightAddr, 32'(store_address));
        reg_write_word(AddrWeightLow, store_word[31:0]);
        high_across_reset(FlightDelay[trial], FlightHold[trial], label);
        expect_refused(label);
      end
    end else begin
      label = "variant B";
      reg_write_word(AddrWeightAddr, 32'(store_address));
      reg_write_word(AddrWeightLow, store_word[31:0]);
      pulse_clk_reset(GapHold);
      reg_write_word(AddrWeightHigh, store_word[63:32]);
      expect_refused(label);
    end

    // Recovery as software does it after a clk reset
    reg_write_word(AddrUnlock, 32'h1);
    run_slot(0, 0, $sformatf("variant %s, set 0 slot", name));
    run_slot(1, 1, $sformatf("variant %s, set %0d slot before the word is written again", name, target_set));

    write_weight(store_address, store_word);
    expect_status(WeightError, 32'h0, $sformatf("variant %s: WEIGHT_ERROR after the word is written again", name));
    run_slot(1, 2, $sformatf("variant %s, set %0d slot with the word stored", name, target_set));
  endtask

  initial begin
    logic loaded;
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("variant=%s", variant));
    $display("weight reset run: variants %s, LANES = %0d, package lanes %0d", variant, LANES, chest_pkg::DEFAULT_LANES);
    if (LANES != chest_pkg::DEFAULT_LANES) begin
      stop($sformatf("LANES = %0d on a design built with %0d", LANES, chest_pkg::DEFAULT_LANES));
    end
    if (variant != "A" && variant != "B" && variant != "AB") begin
      stop($sformatf("variant %s, A, B or AB expected", variant));
    end
    load_case(loaded);
    if (loaded) begin
      if (variant != "B") begin
        run_variant("A");
      end
      if (variant != "A") begin
        run_variant("B");
      end
    end
    finish_run();
  end

endmodule
