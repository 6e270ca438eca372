diff --git a/tb/chest_tb.sv b/tb/chest_tb.sv
index 79ae36a..a706340 100644
--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -30,6 +30,18 @@ module chest_tb #(
   localparam int SweepHoldCycles = 200;
   localparam int SweepLeads [9] = '{30, 31, 32, 33, 34, 35, 36, 0, 1};
 
+  // Saturation phases
+  // A clear of EST_SATURATED is placed this many beats inside a stretch of
+  // beats that each clip a value, clear of the output buffer's 32 beats. The
+  // stalls run holds est_ready EndHoldLead beats before a slot's last estimate,
+  // so that estimate is not yet rounded, and again once est_last is offered.
+  // The reset run cuts a slot once ResetBeat of its estimates were taken.
+  localparam string SaturationCase = "saturation";
+  localparam int StretchMargin = 64;
+  localparam int EndHoldLead = 64;
+  localparam int EndHoldCycles = 200;
+  localparam int ResetBeat = 5000;
+
   // Lane count
   // The planned slot sets the paced run's hold limits, rounded up to a hundred
   // cycles, and the watchdog. With est_ready held high a beat leaves every
@@ -46,6 +58,7 @@ module chest_tb #(
   localparam logic [11:0] AddrSlotCount = 12'h012;
   localparam logic [11:0] AddrUnlock = 12'h013;
   localparam logic [11:0] AddrCommit = 12'h014;
+  localparam logic [11:0] AddrSatCount = 12'h015;
   localparam logic [11:0] AddrNextDmrs = 12'h020;
   localparam logic [11:0] AddrNextPtrs = 12'h021;
   localparam logic [11:0] AddrNextScramble = 12'h022;
@@ -55,14 +68,15 @@ module chest_tb #(
   localparam logic [11:0] AddrWeightHigh = 12'h042;
   localparam logic [11:0] AddrUnlisted = 12'h7f5;
 
-  localparam logic [31:0] IdValue = 32'h4348_0001;
+  localparam logic [31:0] IdValue = 32'h4348_0002;
   localparam logic [31:0] FramingError = 32'h01;
   localparam logic [31:0] WeightError = 32'h02;
   localparam logic [31:0] CommitError = 32'h04;
   localparam logic [31:0] Locked = 32'h08;
   localparam logic [31:0] CommitPending = 32'h10;
   localparam logic [31:0] SlotBusy = 32'h20;
-  localparam logic [31:0] StatusFlags = 32'h1f;
+  localparam logic [31:0] EstSaturated = 32'h40;
+  localparam logic [31:0] StatusFlags = 32'h5f;
 
   // Tone source modes
   localparam int ToneFull = 0;
@@ -164,6 +178,7 @@ module chest_tb #(
   logic [63:0] weight_image [0:255];
   logic [64:0] tone_table [0:MaxTones-1];
   logic [48:0] estimate_table [0:MaxEstimates-1];
+  logic [51:0] saturation_table [0:MaxSlots-1];
   int beat_symbol [0:MaxTones-1];
   int slot_total = 0;
   int tone_total = 0;
@@ -172,6 +187,7 @@ module chest_tb #(
   int hold_beat_limit = 0;
   int slot_first [0:MaxSlots];
   int slot_base [0:MaxSlots-1];
+  int watchdog_slots = 0;
 
   string test_name = "workload";
   string case_name = "workload";
@@ -217,6 +233,9 @@ module chest_tb #(
   int slots_done = 0;
   int slots_abandoned = 0;
   int slot_cycles_worst = 0;
+  int run_slots_started = 0;
+  int run_slots_done = 0;
+  int slots_since_reset = 0;
 
   int expect_queue [$];
   int expect_count = 0;
@@ -243,6 +262,19 @@ module chest_tb #(
   logic reg_ack_seen = 1'b0;
   logic [31:0] reg_rdata_seen = '0;
 
+  // SAT_COUNT and STATUS.EST_SATURATED as the model has them. The flag is
+  // unknown from the end of a clipping slot's intake until one of its clipped
+  // values has been taken, and STATUS reads then leave it out.
+  int sat_count_expected = 0;
+  logic sat_flag = 1'b0;
+  logic sat_flag_known = 1'b1;
+  int sat_check_queue [$];
+  int sat_checks_due = 0;
+  int sat_checks_done = 0;
+  int clk_resets = 0;
+  int end_hold_stage = 0;
+  event slot_ended;
+
   // Reporting
   task automatic finish_run();
     if (finished) begin
@@ -252,8 +284,8 @@ module chest_tb #(
     if (turnaround_count > 0) begin
       $display("FIGURE turnaround_cycles %0d", turnaround_worst);
     end
-    $display("run %s: %0d slots started, %0d done, %0d estimate beats, %0d turn-arounds, %0d errors",
-             test_name, slots_started, slots_done, est_accepted, turnaround_count, error_count);
+    $display("run %s: %0d slots started, %0d done, %0d estimate beats, %0d turn-arounds, %0d SAT_COUNT checks, %0d errors",
+             test_name, run_slots_started, run_slots_done, est_accepted, turnaround_count, sat_checks_done, error_count);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -296,6 +328,19 @@ module chest_tb #(
     return int'(slot_table[slot][14:12]);
   endfunction
 
+  // Clipped values of a slot and its longest stretch of beats that each clip one
+  function automatic int slot_clips(input int slot);
+    return int'(saturation_table[slot][51:32]);
+  endfunction
+
+  function automatic int stretch_first(input int slot);
+    return int'(saturation_table[slot][31:16]);
+  endfunction
+
+  function automatic int stretch_beats(input int slot);
+    return int'(saturation_table[slot][15:0]);
+  endfunction
+
   // Case loading
   task automatic load_case();
     string folder;
@@ -325,6 +370,8 @@ module chest_tb #(
     $readmemh({folder, "weights.hex"}, weight_image);
     $readmemh({folder, "tones.hex"}, tone_table, 0, tone_total - 1);
     $readmemh({folder, "estimates.hex"}, estimate_table, 0, estimate_total - 1);
+    foreach (saturation_table[i]) saturation_table[i] = 'x;
+    $readmemh({folder, "saturation.hex"}, saturation_table, 0, slot_total - 1);
 
     // Slot boundaries follow tone_last
     lasts = 0;
@@ -351,6 +398,12 @@ module chest_tb #(
         fail($sformatf("slot %0d settings unreadable", slot));
         return;
       end
+      if ($isunknown(saturation_table[slot]) || slot_clips(slot) > 4 * SlotEstimates
+          || stretch_first(slot) + stretch_beats(slot) > SlotEstimates
+          || (kind_table[slot] != 0 && saturation_table[slot] != '0)) begin
+        fail($sformatf("saturation.hex line %0d unreadable or out of range", slot + 1));
+        return;
+      end
       slot_base[slot] = (normal_slots * SlotEstimates) % estimate_total;
       if (kind_table[slot] == 0) begin
         normal_slots++;
@@ -387,6 +440,7 @@ module chest_tb #(
 
     $display("case %s: %0d slots, %0d tone beats, %0d estimate beats, turn-around limit %0d",
              case_name, slot_total, tone_total, estimate_total, turnaround_limit);
+    watchdog_slots += slot_total;
     case_loaded = 1'b1;
   endtask
 
@@ -402,6 +456,8 @@ module chest_tb #(
     end
     if (index == slot_first[tone_slot]) begin
       slots_started = tone_slot + 1;
+      run_slots_started++;
+      slots_since_reset++;
       slot_start_cycle[tone_slot] = accept_cycle;
       if (kind_table[tone_slot] == 0) begin
         expect_queue.push_back(tone_slot);
@@ -412,6 +468,9 @@ module chest_tb #(
     if (index == slot_first[tone_slot + 1] - 1) begin
       slot_intake_done[tone_slot] = 1'b1;
       intake_open = 1'b0;
+      if (kind_table[tone_slot] == 0 && slot_clips(tone_slot) > 0 && !sat_flag) begin
+        sat_flag_known = 1'b0;
+      end
     end
   endtask
 
@@ -447,6 +506,10 @@ module chest_tb #(
       fail($sformatf("estimate beat of slot %0d before its last tone", slot));
     end
     line = (slot_base[slot] + est_index) % estimate_total;
+    if (est_index >= stretch_first(slot) && est_index < stretch_first(slot) + stretch_beats(slot)) begin
+      sat_flag = 1'b1;
+      sat_flag_known = 1'b1;
+    end
     if (beat !== estimate_table[line]) begin
       symbol = est_index / SymbolEstimates;
       chain = (est_index / 1584) % 2;
@@ -470,6 +533,17 @@ module chest_tb #(
       est_index = 0;
       sweep_next = 1;
       slots_done++;
+      run_slots_done++;
+
+      // SAT_COUNT was loaded before est_last was offered
+      sat_count_expected = slot_clips(slot);
+      if (slot_clips(slot) > 0) begin
+        sat_flag = 1'b1;
+        sat_flag_known = 1'b1;
+      end
+      sat_check_queue.push_back(slot);
+      sat_checks_due++;
+      -> slot_ended;
     end else begin
       est_index++;
     end
@@ -488,6 +562,11 @@ module chest_tb #(
     sweep_next = 1;
     intake_open = 1'b0;
     product_queue.delete();
+    slots_since_reset = 0;
+    clk_resets++;
+    sat_count_expected = 0;
+    sat_flag = 1'b0;
+    sat_flag_known = 1'b1;
   endtask
 
   // clk side: reset window, checkers and both stream drivers
@@ -670,6 +749,19 @@ module chest_tb #(
         ready_next = 1'b0;
       end
     end
+
+    // Holds around the last estimate of a slot
+    if (clk_checks_on && expect_count > 0) begin
+      if (end_hold_stage == 1 && est_index >= SlotEstimates - EndHoldLead) begin
+        end_hold_stage = 2;
+      end
+      if (end_hold_stage == 3 && est_valid === 1'b1 && est_last === 1'b1) begin
+        end_hold_stage = 4;
+      end
+    end
+    if (end_hold_stage == 2 || end_hold_stage == 4) begin
+      ready_next = 1'b0;
+    end
     est_ready <= ready_next;
     if (running && est_valid === 1'b1 && ready_next) begin
       book_estimate({est_last, est_data});
@@ -794,8 +886,25 @@ module chest_tb #(
     end
   end
 
-  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
-                            output logic [31:0] read_data, output logic completed);
+  // The sequence and the slot checks share the master, in the order they ask for it
+  int port_next = 0;
+  int port_serving = 0;
+
+  task automatic port_lock();
+    int ticket;
+    ticket = port_next;
+    port_next++;
+    while (port_serving != ticket) begin
+      @(port_serving);
+    end
+  endtask
+
+  task automatic port_unlock();
+    port_serving++;
+  endtask
+
+  task automatic reg_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
+                              output logic [31:0] read_data, output logic completed);
     command_write = write;
     command_address = address;
     command_data = data;
@@ -805,6 +914,13 @@ module chest_tb #(
     completed = command_completed;
   endtask
 
+  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
+                            output logic [31:0] read_data, output logic completed);
+    port_lock();
+    reg_transfer(write, address, data, read_data, completed);
+    port_unlock();
+  endtask
+
   task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] ignored;
     logic completed;
@@ -884,8 +1000,61 @@ module chest_tb #(
     reg_write_word(AddrStatus, bits);
   endtask
 
+  // A clipping slot between its intake and its last estimate
+  function automatic logic clipping_in_flight();
+    return expect_count > 0 && slot_intake_done[expect_queue[0]] && slot_clips(expect_queue[0]) > 0;
+  endfunction
+
+  task automatic clear_saturated();
+    reg_write_word(AddrStatus, EstSaturated);
+    if (clipping_in_flight()) begin
+      sat_flag_known = 1'b0;
+    end else begin
+      sat_flag = 1'b0;
+      sat_flag_known = 1'b1;
+    end
+  endtask
+
+  // Bit 6 is expected as the model has it when the read is issued, or left
+  // out while it is unknown.
   task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string label);
-    reg_expect(AddrStatus, mask, value, label);
+    logic [31:0] data;
+    logic completed;
+    logic [31:0] check_mask;
+    logic [31:0] check_value;
+    port_lock();
+    check_mask = mask;
+    check_value = value & ~EstSaturated;
+    if (sat_flag_known && sat_flag) begin
+      check_value |= EstSaturated;
+    end
+    if (!sat_flag_known) begin
+      check_mask &= ~EstSaturated;
+    end
+    reg_transfer(1'b0, AddrStatus, '0, data, completed);
+    port_unlock();
+    if (!completed) begin
+      fail($sformatf("%s: read of STATUS not completed", label));
+    end else if ((data & check_mask) !== (check_value & check_mask)) begin
+      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", label, data, check_value, check_mask));
+    end
+  endtask
+
+  // No SAT_COUNT load may be near: the sequence reads it between slots, or
+  // while the stream is held.
+  task automatic expect_sat_count(input string label);
+    logic [31:0] data;
+    logic completed;
+    int expected;
+    port_lock();
+    expected = sat_count_expected;
+    reg_transfer(1'b0, AddrSatCount, '0, data, completed);
+    port_unlock();
+    if (!completed) begin
+      fail($sformatf("%s: read of SAT_COUNT not completed", label));
+    end else if (data !== 32'(expected)) begin
+      fail($sformatf("%s: SAT_COUNT reads %0d (%h), expected %0d", label, data, data, expected));
+    end
   endtask
 
   task automatic drive_clk_reset(input logic level);
@@ -945,21 +1114,32 @@ module chest_tb #(
     repeat (5) @(negedge clk);
   endtask
 
+  // Waits on the stream poll at the falling edge of clk. The simulator serves
+  // that far more cheaply than a wait on an expression that stays pending for
+  // a whole slot.
   task automatic wait_slot_started(input int slot);
-    wait (slots_started > slot);
+    while (slots_started <= slot) begin
+      @(negedge clk);
+    end
   endtask
 
   task automatic wait_intake_done(input int slot);
-    wait (slot_intake_done[slot] === 1'b1);
+    while (slot_intake_done[slot] !== 1'b1) begin
+      @(negedge clk);
+    end
     repeat (16) @(negedge clk);
   endtask
 
   task automatic wait_estimates(input int beats);
-    wait (expect_count > 0 && est_index >= beats);
+    while (expect_count == 0 || est_index < beats) begin
+      @(negedge clk);
+    end
   endtask
 
   task automatic wait_stream_empty();
-    wait (tone_accepted >= tone_allowed && expect_count == 0);
+    while (tone_accepted < tone_allowed || expect_count != 0) begin
+      @(negedge clk);
+    end
     repeat (200) @(negedge clk);
   endtask
 
@@ -988,6 +1168,7 @@ module chest_tb #(
     reg_expect(AddrPortStatus, '1, 32'h0, "PORT_STATUS after reset");
     expect_status(StatusFlags, Locked, "STATUS after reset");
     reg_expect(AddrSlotCount, '1, 32'h0, "SLOT_COUNT after reset");
+    reg_expect(AddrSatCount, '1, 32'h0, "SAT_COUNT after reset");
   endtask
 
   task automatic open_stream();
@@ -1001,8 +1182,15 @@ module chest_tb #(
     reg_expect(AddrSlotCount, 32'hffff, 32'(count), "SLOT_COUNT");
   endtask
 
+  task automatic wait_slot_checks();
+    while (sat_checks_done != sat_checks_due) begin
+      @(negedge clk);
+    end
+  endtask
+
   task automatic expect_done(input int count);
     wait_stream_empty();
+    wait_slot_checks();
     if (slots_done != count) begin
       fail($sformatf("%0d slots sent their estimates, expected %0d", slots_done, count));
     end
@@ -1070,6 +1258,7 @@ module chest_tb #(
       if (slot > 0 && kind_table[slot - 1] != 0) begin
         wait_intake_done(slot - 1);
         expect_status(FramingError, FramingError, $sformatf("FRAMING_ERROR after slot %0d", slot - 1));
+        expect_sat_count($sformatf("SAT_COUNT after dropped slot %0d", slot - 1));
         clear_status(FramingError);
         expect_status(FramingError, 32'h0, "FRAMING_ERROR cleared");
       end
@@ -1106,6 +1295,10 @@ module chest_tb #(
     reg_write_word(AddrId, 32'h0);
     reg_expect(AddrId, '1, IdValue, "ID after a write");
     expect_slot_count(0);
+    reg_write_word(AddrSatCount, 32'hffff_ffff);
+    expect_sat_count("SAT_COUNT after a write");
+    clear_saturated();
+    expect_status(StatusFlags, Locked, "STATUS after a clear of EST_SATURATED while it is clear");
     open_stream();
 
     // Register fields and unlisted addresses
@@ -1420,16 +1613,221 @@ module chest_tb #(
     expect_done(2);
   endtask
 
-  // Watchdog
+  // Further phases on another case
+  // The stream must be empty. The case's weight sets are loaded, and its slots
+  // from the first one named are then sent one at a time.
+  task automatic switch_case(input string name, input int first, output logic loaded);
+    int errors;
+    wait_stream_empty();
+    wait_slot_checks();
+    errors = error_count;
+    case_name = name;
+    load_case();
+    loaded = error_count == errors && first < slot_total;
+    if (!loaded) begin
+      fail($sformatf("case %s not taken up from slot %0d", name, first));
+      return;
+    end
+    foreach (slot_intake_done[index]) slot_intake_done[index] = 1'b0;
+    tone_slot = first;
+    tone_accepted = slot_first[first];
+    tone_allowed = slot_first[first];
+    slots_started = first;
+    slots_done = 0;
+    load_slot_sets(first);
+  endtask
+
+  task automatic send_slot(input int slot);
+    write_settings(slot);
+    commit_settings();
+    allow_tones(slot_first[slot + 1]);
+    wait_slot_started(slot);
+  endtask
+
+  task automatic expect_dropped(input int slot);
+    wait_intake_done(slot);
+    expect_status(FramingError | EstSaturated, FramingError, $sformatf("STATUS after dropped slot %0d", slot));
+    expect_sat_count($sformatf("SAT_COUNT after dropped slot %0d", slot));
+    clear_status(FramingError);
+  endtask
+
+  // A clear inside a stretch of beats that each clip a value meets further
+  // clipped values, so EST_SATURATED must read 1 after it.
+  task automatic clear_in_stretch(input int slot);
+    int first;
+    int last;
+    int cleared;
+    first = stretch_first(slot) + StretchMargin;
+    last = stretch_first(slot) + stretch_beats(slot) - StretchMargin;
+    if (last - first < 2 * StretchMargin) begin
+      fail($sformatf("slot %0d clips a value in only %0d beats in a row", slot, stretch_beats(slot)));
+      return;
+    end
+    while (expect_count == 0 || est_index < first) begin
+      @(negedge clk);
+    end
+    cleared = est_index;
+    reg_write_word(AddrStatus, EstSaturated);
+    reg_expect(AddrStatus, EstSaturated, EstSaturated,
+               $sformatf("EST_SATURATED after a clear among the clipped values of slot %0d", slot));
+    if (expect_count == 0 || est_index >= last) begin
+      fail($sformatf("clear of EST_SATURATED and its read not inside beats %0d to %0d of slot %0d", first, last, slot));
+    end
+    $display("slot %0d: EST_SATURATED cleared at beat %0d reads 1 at beat %0d", slot, cleared, est_index);
+  endtask
+
+  // fullscale, then slots 0 to 2 of the saturation case. SAT_COUNT ignores
+  // writes, and neither it nor EST_SATURATED sees a reg_clk reset. Slot 0
+  // holds values at both limits and the ties around them, slot 1 is dropped,
+  // and a clear in slot 2 meets clipped values.
+  task automatic saturation_limits();
+    logic loaded;
+    reg_write_word(AddrSatCount, 32'h0);
+    expect_sat_count("SAT_COUNT after a write");
+    pulse_reg_reset(10);
+    repeat (5) @(negedge reg_clk);
+    expect_sat_count("SAT_COUNT after a reg_clk reset");
+    expect_status(StatusFlags, 32'h0, "STATUS after a reg_clk reset");
+    clear_saturated();
+    expect_status(StatusFlags, 32'h0, "STATUS after EST_SATURATED is cleared");
+
+    switch_case(SaturationCase, 0, loaded);
+    if (!loaded) begin
+      return;
+    end
+    send_slot(0);
+    wait_stream_empty();
+    wait_slot_checks();
+    clear_saturated();
+    expect_status(StatusFlags | SlotBusy, 32'h0, "STATUS after slot 0 and a clear");
+
+    send_slot(1);
+    expect_dropped(1);
+
+    send_slot(2);
+    clear_in_stretch(2);
+    expect_done(2);
+    clear_saturated();
+    expect_status(StatusFlags | SlotBusy, 32'h0, "STATUS after slot 2 and a clear");
+    expect_slot_count(slots_since_reset);
+  endtask
+
+  // The resets case, then the saturation case. Slot 0 loads SAT_COUNT, slot 1
+  // is dropped, a clk reset cuts slot 2 in its output, and slot 3 must then
+  // give its own count. Slot 3 clips only Q values of layer 1, and after the
+  // reset nothing else sets EST_SATURATED.
+  task automatic saturation_reset();
+    logic loaded;
+    switch_case(SaturationCase, 0, loaded);
+    if (!loaded) begin
+      return;
+    end
+    send_slot(0);
+    wait_stream_empty();
+    wait_slot_checks();
+    send_slot(1);
+    expect_dropped(1);
+
+    send_slot(2);
+    wait_estimates(ResetBeat);
+    fork
+      pulse_clk_reset(ResetHold);
+    join_none
+    wait (rst_n === 1'b0);
+    repeat (4) @(negedge clk);
+    reg_write_word(AddrControl, 32'h1);
+    if (slots_abandoned != 2) begin
+      fail("output of slot 2 not cut by the reset");
+    end
+    expect_sat_count("SAT_COUNT after a clk reset in a clipping slot");
+    expect_status(StatusFlags, Locked, "STATUS after a clk reset in a clipping slot");
+    expect_slot_count(0);
+
+    reg_write_word(AddrUnlock, 32'h1);
+    send_slot(3);
+    expect_slot_count(1);
+    expect_done(2);
+  endtask
+
+  // Slots 2 and 3 of the saturation case, with est_ready held before each
+  // last estimate is rounded and again while est_last is offered.
+  task automatic saturation_stalls();
+    logic loaded;
+    int previous;
+    switch_case(SaturationCase, 2, loaded);
+    if (!loaded) begin
+      return;
+    end
+    for (int slot = 2; slot < 4; slot++) begin
+      end_hold_stage = 1;
+      send_slot(slot);
+      while (end_hold_stage != 2) begin
+        @(negedge clk);
+      end
+      repeat (EndHoldCycles) @(negedge clk);
+      previous = sat_count_expected;
+      expect_sat_count($sformatf("SAT_COUNT with slot %0d held %0d beats before its end", slot, EndHoldLead));
+      end_hold_stage = 3;
+      while (end_hold_stage != 4) begin
+        @(negedge clk);
+      end
+      repeat (EndHoldCycles) @(negedge clk);
+      reg_expect(AddrSatCount, '1, 32'(slot_clips(slot)), $sformatf("SAT_COUNT with est_last of slot %0d held", slot));
+      reg_expect(AddrStatus, EstSaturated, EstSaturated, $sformatf("EST_SATURATED with est_last of slot %0d held", slot));
+      $display("slot %0d: SAT_COUNT %0d while %0d beats were left, %0d with est_last held", slot,
+               previous, EndHoldLead, slot_clips(slot));
+      end_hold_stage = 0;
+      wait_stream_empty();
+    end
+    expect_done(2);
+  endtask
+
+  // Watchdog, extended by every case a run loads
   initial begin
-    int limit;
+    longint limit;
     wait (case_loaded);
-    limit = (tone_mode == TonePaced) ? 150000 * slot_total + 150000 : 2 * SlotCyclesPlanned * slot_total + 120000;
-    repeat (limit) @(negedge clk);
+    forever begin
+      limit = (tone_mode == TonePaced) ? 150000 * watchdog_slots + 150000
+                                       : 2 * longint'(SlotCyclesPlanned) * watchdog_slots + 120000;
+      if (cycle >= limit) begin
+        break;
+      end
+      repeat (limit - cycle) @(negedge clk);
+    end
     fail($sformatf("watchdog: run still going after %0d cycles", limit));
     finish_run();
   end
 
+  // SAT_COUNT and EST_SATURATED after every slot, read once est_last is taken
+  initial begin
+    int slot;
+    int resets;
+    logic [31:0] data;
+    logic completed;
+    forever begin
+      while (sat_checks_due == sat_checks_done) begin
+        @(slot_ended);
+      end
+      slot = sat_check_queue.pop_front();
+      resets = clk_resets;
+      port_lock();
+      reg_transfer(1'b0, AddrSatCount, '0, data, completed);
+      port_unlock();
+      if (!completed || clk_resets != resets) begin
+        fail($sformatf("SAT_COUNT after slot %0d not read before the next clk reset", slot));
+      end else if (data !== 32'(slot_clips(slot))) begin
+        fail($sformatf("SAT_COUNT after slot %0d reads %0d (%h), the model counts %0d clipped values",
+                       slot, data, data, slot_clips(slot)));
+      end
+      if (!sat_flag_known) begin
+        fail($sformatf("EST_SATURATED after slot %0d not read before the next slot's intake ended", slot));
+      end
+      expect_status(EstSaturated, 32'h0, $sformatf("EST_SATURATED after slot %0d", slot));
+      $display("slot %0d: SAT_COUNT %0d, EST_SATURATED %b", slot, data, sat_flag);
+      sat_checks_done++;
+    end
+  end
+
   // Sequence
   initial begin
     int unsigned seed;
@@ -1477,14 +1875,29 @@ module chest_tb #(
     load_case();
     if (case_loaded) begin
       case (test_name)
-        "workload", "stalls", "sweep_stalls", "paced", "fullscale", "pilots", "phase_ramps": run_plain();
+        "workload", "sweep_stalls", "paced", "pilots", "phase_ramps": run_plain();
+        "stalls": begin
+          run_plain();
+          saturation_stalls();
+        end
+        "fullscale": begin
+          run_plain();
+          saturation_limits();
+        end
         "framing": run_framing();
         "settings": run_settings();
         "reset_intake": run_reset_intake();
-        "reset_output": run_reset_output();
+        "reset_output": begin
+          run_reset_output();
+          saturation_reset();
+        end
         "reset_reg": run_reset_reg();
         default: fail($sformatf("unknown run %s", test_name));
       endcase
+      wait_slot_checks();
+      if (sat_checks_done != run_slots_done) begin
+        fail($sformatf("SAT_COUNT checked after %0d of %0d slots", sat_checks_done, run_slots_done));
+      end
       if (turnaround_count == 0) begin
         fail("no phase turn-around measured");
       end
